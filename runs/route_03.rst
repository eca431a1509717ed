route-03: the changed RTL from an empty build folder
=====================================================

route-03 is ``make gds picture final-picture`` from an empty build folder on
commit 316b57e (the S1 and bridge changes, the own clock tree, placement at
0.50) with the M7 pitch of a38147c, at eight threads beside two side runs.
Detailed route was stopped in its fourth round, after about 70 minutes, to
free the machine for the CI run of this commit (29,211, 6,382 and 5,814
violations after the first three rounds), so the figures below are from its
reports up to global route.

==========================  ========  =================================================
stage                       time      result
==========================  ========  =================================================
synthesis                   236 s     57,965 cells, 11,063 flops
floorplan, scan, grid       246 s     starting utilization 50.0% (``check_floorplan``)
global placement            1,080 s   congestion figure 1.079 after four rounds, above
                                      the target of 1.04 (the M7 straps now take 40%)
stitch, repair              497 s     setup +2.0 ps, hold +9.8 ps, 59,704 cells, 139 hold
                                      buffers, widest signal net 24 loads
tree                        44 s      1,528 leaf drivers, 96 gates with 1,045 clones
cts                         1,487 s   skew 40.3 ps SS, 41.4 ps FF; insertion 376.5 to
                                      416.9 ps SS; macros 382.9 to 416.9 ps; 1,338 delay
                                      and 1,497 hold buffers; setup +1.4 ps, hold -3.4 ps
global route                2,430 s   no overflow; setup -76.7 ps (TNS -6.89 ns), hold
                                      -1.9 ps; 64,949 cells, 208 hold buffers
==========================  ========  =================================================

The repair at global route ended at +0.1 ps in the resizer's view, and the
figures after the incremental route that follows it are the ones above::

    final |       4 |     441 |        5 |      0 |     6 |    +0.0% |    0.127 |    -4212.3 |        0.0 |      0 | data_queue.g_slot\[0\].stored_entry\[1\]_reg/D
    tlb_flags.s2_index[4]_reg  ->  g_tlb_way[0].channel.hit_data[18]_reg  -76.73 (VIOLATED)
    g_gpc_way[0].channel.wanted_tag[18]_reg  ->  data_queue.rsp_attr[0]_reg  -71.55 (VIOLATED)

Both worst paths cross the strip: the valid flops (``tlb_flags``) lie at the
north-east and feed the compare in way 0's channel at the west end, and the
protection check at the centre feeds the response queues, which the placer
put north-west rather than under the lookup pins over the centre
(place-04). The routed extraction and the ECO round decide how much of this
remains; they did not run. Placement that holds the
units to their bands is the open cause.
