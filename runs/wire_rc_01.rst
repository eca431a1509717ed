wire-rc-01: the estimated signal wire against global route
===========================================================

route-03 left the tree stage at +1.4 ps of setup on placement estimates and
started its repair at global route at -120.9 ps, with 1,277 failing
endpoints. The repair there is slow (2 to 6 s a move) and stalled at -39.8
ps, and the incremental route after it gave -76.7 ps::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -120.912 |   -17188.0 |   -34247.6 |   1277 | data_queue.g_slot\[10\].stored_word\[6\]_reg/D
         68* |       0 |      64 |        0 |      0 |     3 |    +0.0% |  -39.797 |    -7888.2 |    -8364.1 |   1277 | outstanding.ptw_req_va\[29\]_reg/D

So every repair before routing had worked on slack that routing then took
away. To measure the gap on one netlist, we loaded route-03's global-routed
database in a side session, took the 400 worst register endpoints on
global-route parasitics, and read the same endpoints again on placement
estimates with the signal wire scaled from the kit's values (0.0323 kohm/um
and 0.1733 fF/um). The clocks were propagated on the built tree, whose wires
keep their own M5 values.

=======================  ==========  =====================================
wire R and C, x kit      WNS (ps)    estimate minus global route (ps)
                                     p10 / median / p90
=======================  ==========  =====================================
1.0 and 1.0              -2.5        +42.6 / +75.2 / +113.3
1.15 and 1.1             -72.7       -11.7 / +30.0 / +73.4
1.2 and 1.15             -106.1      -38.0 / +10.8 / +53.9
1.25 and 1.15            -119.8      -46.2 / +5.9 / +46.0
1.3 and 1.2              -155.0      -73.7 / -13.5 / +26.2
global route             -76.7
=======================  ==========  =====================================

On the worst path (``tlb_flags.s2_index[4]_reg`` to
``g_tlb_way[0].channel.hit_data[18]_reg``, from the valid flops at the east
end to way 0's channel at the west end) the estimate reads +74.7 ps and
global route -63.0 ps. Most of the difference lies in its last net, a BUFx6f
to one D pin: 21.6 fF and 117 ps of slew on the estimate, 37.2 fF and 278 ps
once routed, since long nets run on M2 and M3 (46 and 36 ohm/um) with their
vias. The spread in the table shows that one scale cannot match every net,
because long nets that reach M4 to M7 see less resistance. We took 1.2 and
1.15 (``SIGNAL_WIRE_RC`` in ``flow/config.mk``), which leaves the median 11
ps on the optimistic side of global route. How global route compares with
the final extraction was not measured on this netlist. Every stage reads the
new values, so placement, the tree stage and the ECO round's new nets are
repaired against them.

The same commit makes hold repair at the tree and at global route leave 10
ps of setup slack on each path that it buffers (``HOLD_SETUP_MARGIN_PS``). The
ECO round, which works on extracted wires, keeps none.

route-04 is the first run with both changes. Its repair at placement ended
at -3.3 ps on the new estimate (route-03: +2.0 ps on the old), its global
route began at -93.4 ps with 590 failing endpoints (route-03: -120.9 ps and
1,277), and sign-off read -1.3 ps after the ECO round.

==========================================  ===========  ===========
figure                                      route-03     route-04
==========================================  ===========  ===========
setup after placement repair (estimate)     +2.0 ps      -3.3 ps
setup at the start of global-route repair   -120.9 ps    -93.4 ps
failing endpoints there                     1,277        590
setup after global route                    -76.7 ps     -69.8 ps
setup at sign-off                           not reached  -1.3 ps
==========================================  ===========  ===========
