route-10: the core skew traced, and an ECO round that does not route
======================================================================

route-10 was meant to close the one miss of release 1.4, the core clock
skew of 83.9 ps at SS against 80 ps (route-08, ``make check-skew``), and to
become release 1.5. It did neither. The skew was traced to the routed upper
tree, and a balance on the routed wires was written into the ECO rounds,
but the first ECO round stops in its detailed route on this build with
every ECO script tried, route-08's own among them. Release 1.4 stands.

What ran
--------

``make`` on a clean checkout of 7879867 with an empty build folder, at
eight threads. Every flow input equals route-08's (10db3c2), and every stage
up to the tree equals route-08's figure for figure::

    clk_skew_slow_ps           42.7
    setup_wns_slow_ps          2.7
    hold_wns_fast_ps           3.5
    cells                      62256

Global route also repeated route-08 (setup -151.7 ps, TNS -8,004 ps after
the incremental route, 62,545 cells). Detailed route took 1,826 s and left
no violation. It does not repeat exactly: the ECO round's first view read
-163.7 ps of setup where route-08's read -165.2 ps.

=====================  =========
stage                  time
=====================  =========
synthesis              85 s
floorplan, scan, grid  87 s
global placement       591 s
stitch, repair         220 s
tree, cts              389 s
global route           846 s
detailed route         1,826 s
=====================  =========

Where the skew comes from
-------------------------

``make check-skew`` on the routed database with its own extraction
(``10_route.spef``), before any ECO move, already fails::

    FAIL slow  min 359.7 ps, max 441.8 ps, skew 82.1 ps (limit 80 ps)
               earliest tlb_flags.g_group[3].g_set[7].set_valid[3]_reg/CLK
               latest   outstanding.g_entry[1].stored_request[62]_reg/CLK
    pass fast  min 241.4 ps, max 299.1 ps, skew 57.7 ps (limit 80 ps)

So the ECO rounds added about 2 ps in route-08 (83.9 ps), and routing added
the rest. The clock path to those two pins, as late arrivals at SS with the
global-route estimate and with the routed extraction
(``report_checks -format full_clock_expanded``):

===================  ==========  ==========  ===================  ==========  ==========
latest pin (west)    estimate    routed      earliest pin (east)  estimate    routed
===================  ==========  ==========  ===================  ==========  ==========
``clk_centre``       154.9 ps    158.4 ps    ``clk_centre``       154.9 ps    158.4 ps
``clk_arm_west``     229.0       239.7       ``clk_arm_east``     228.5       230.1
``clk_region_1``     288.3       301.2       ``clk_region_3``     277.8       274.3
``clk_sub_1_6``      360.7       375.0       ``clk_sub_3_1``      345.4       333.2
branch               398.1       411.7       branch               379.5       364.3
clock pin            461.3       474.4       clock pin            403.2       386.5
===================  ==========  ==========  ===================  ==========  ==========

The routed wires of the west arm and its regions are slower than the
estimate, which puts every clock wire on M5, and those of the east arm's
regions faster: 13 ps later at the one pin and 17 ps earlier at the other.
Leaf drivers and leaf wires changed by a few picoseconds at most. The
leaves themselves are balanced on the estimate at the tree stage, so a
spread that arises above the branches after routing is left uncorrected.

The skew figures of the tree stage and of an estimated session are not
comparable with the routed one pin for pin. There the early arrival at a
clock pin lies much further below the late one than the derates explain
(at the latest pin above, a mean of 393.0 ps against a late arrival of
461.3 ps), so the mean arrivals that the skew is taken from read low. That
was seen and not traced.

The balance on the routed wires
-------------------------------

Each ECO round now groups the clock pins by the cell that drives them (a
gated group by its clock gate) on the routed extraction. A group whose
earliest pin lies more than 64 ps before the latest pin gets its driver in
RVT, about 10 ps slower, unless the driver's output slew at SS would pass
75 ps. A group whose latest pin then lies more than 64 ps after the earliest
gets its driver in SLVT. The kit's LVT, RVT and SLVT LEFs differ only in
their implant layers, so such a swap keeps every pin shape, and the ECO now
keeps the place and wires of a cell that only changed its threshold voltage.
On this build's routed database::

    [INFO FLW-0088] clock pins 359.7 to 441.8 ps (skew 82.1 ps) on the routed wires
    [INFO FLW-0089] 93 clock drivers in RVT and 7 in SLVT; clock pins 366.0 to 432.7 ps (skew 66.7 ps)

The first version put delay buffers in front of the early groups' drivers
(76e62bf): 158 BUFx4f in three rounds, 82.1 to 65.5 ps with the new nets
unrouted. Five groups were left out of the RVT swap by the slew limit. In a
trial without it the worst leaf slew rose from 78.7 to 85.6 ps at SS.

Neither version reached the end of the round, so the balance has not been
seen on a routed and extracted database, nor through sign-off.

The ECO round that does not route
---------------------------------

Every first ECO round on this build stopped in its detailed route::

    [INFO FLW-0071] 138 cells new, resized or moved, 707 with other nets on their pins; 2266 nets to route again
    [ERROR DRT-1231] Pin outstanding.g_entry\[7\].stored_request\[58\]_reg/SE does not have access point
    [INFO FLW-0074] route attempt 1 left faults, 4 nets are routed again
    [ERROR DRT-1231] Pin outstanding.walk_answer_id\[0\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_tlb_way\[2\].channel.va\[19\]_reg/SE does not have access point
    [INFO FLW-0074] route attempt 2 left faults, 9 nets are routed again
    [INFO DRT-0199]   Number of violations = 7330.
    [ERROR FLW-0075] the ECO route still fails after 3 attempts, see build/smiltene_tlb/reports/11_eco_drc.rpt

The third attempt starts at about 20,000 violations, almost all corner
spacing between nets that the round did not touch, and ends at 7,330 to
7,783.

==============================================  =========  ==========================================
ECO script                                      commit     first ECO round
==============================================  =========  ==========================================
delay buffers in front of early clock groups    76e62bf    DRT-1231 twice, 7,783 faults after three
                                                           attempts
threshold swaps                                 aa36c20    the same pins, 7,330 faults
threshold swaps, ``pin_access`` before routing  af084b5    the same first pin
one site of padding on new cells                trial      the same first pin
one and two sites on new and resized cells      2d31c4c    the same first pin, both
route-08's ECO stage                            7879867    the same first pin
detailed route in a fresh session on the        trial      the same first pin
placed database of 2d31c4c's round
registers dont_touch                            bba65b8    stopped earlier, in repair_design (RSZ-3006,
                                                           no buffer before a dont_touch pin)
flop and clock-gate masters barred              d4fc5b8    the same first pin
fresh session on 2d31c4c's placed database,     trial      no stop, 11,839 violations in the first
the three flops' 13 nets cleared first                     iteration (stopped there)
no ECO at all: the routed database reloaded     trial      the same first pin
and routed again in a fresh session
==============================================  =========  ==========================================

The last trial settles it: ``detailed_route`` on ``10_route.odb`` as
saved, with nothing changed, stops on the same pin. Any route on the
reloaded routed database stops there, whatever the round does. On a
round's placed database, once the three flops' nets are cleared, the router
starts from over 10,000 faults, mostly corner spacing between nets that
nobody touched. The database as saved
does not let the router resume what it finished in its own session, and
it does not hold what the router finished either. ``drt::check_drc`` on
``10_route.odb`` reloaded finds 373 violations (236 end-of-line keep-out,
53 metal spacing, 44 end-of-line spacing, 40 corner spacing), where the
stage's own last iteration reported none::

    [INFO DRT-0199]   Number of violations = 0.    (last iteration of 10_route)
    violation type: Corner Spacing
        srcs: net:net6017 net:_038111_
        bbox = (13.0610, 41.8800) - (13.0930, 41.9040) on Layer M4

The router's fixes of its last iterations seem to be lost on save or
reload. That is a lead for the next attempt, not a finding.
route-08's rounds passed on their database, with the same tool and
scripts, and why this one differs was not traced. On the round's placed database the flop
``outstanding.g_entry[7].stored_request[58]_reg`` stays where it was, and
its scan-enable net keeps its wires and its access point, while its clock
leaf net (``outstanding.g_entry[7].request_clk_clone9``) is routed again.
The third flop that stops has the same pattern. That no register keeps its
size did not change it, so a resized flop on the leaf is not the cause. A
flop also keeps its access point when a buffer goes onto its scan-enable
net (checked on the routed database). Why the router finds no access point
on the scan-enable pin was not traced. Each trial change was taken out
again, and the ECO stage is that of 63e422f: the clock balance by threshold
voltage and the kept wires of threshold swaps.

Not run or not checked
----------------------

- Both ECO rounds, the final stage, the GDS, sign-off, the own checks and
  ``make handoff`` on this build. Route-10 has no final database.

``make enable-slack`` on this build's tree database, which equals
route-08's, is the one figure of release 1.4 that this run measured::

    gate                                      cells   worst ps
    *fill_gate*                                  26      222.8
    *replay_gate*                                13      105.2
    *walk_gate*                                   6      326.0
    *fetch_gate*                                  5      627.2
