route-07: release 1.3, power recovery
=====================================

route-07 is one ``make signoff`` on a clean checkout of commit 8acb631 with
an empty build folder, at eight threads, in 6,438 s (1 h 47 min), beside
trials, CI and a second release attempt for most of its time. ``make
handoff`` then built every view on the same build folder with no failed
check. The lock sat beside the checkout, so the lock check ran and passed.
This run is release 1.3.

.. image:: route_07.png

The clk tree of route-07, each edge drawn from its driver's place to its
load's in the colour of the driver's level (black trunk, purple arms, red
regions, orange sub-regions, blue branches, yellow balancing buffers, green
leaf buffers, teal clock gates):

.. image:: route_07_clock_tree.png

The verdict was ``SIGNOFF FAIL`` on the ``record`` check alone, and every
own check passed::

    SIGNOFF FAIL smiltene_tlb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed: check-floorplan check-slvt check-skew check-gds-layers scan-shift four-state

``record`` holds the run's main figures to ``runs/signoff.csv``, which at
8acb631 still carried release 1.2's (route-06). Three figures moved by more
than the 2% that it allows, each as this release meant them to::

    fail cell_area_um2: 9049.9, recorded as 9475.8 (within 190)
    fail excepted_endpoints: 600, recorded as 616 (within 0.02)
    fail power_mw: 68.396, recorded as 72.833 (within 1.46)

``runs/signoff.csv`` was then written from this build folder by ``signoff
run --record``, a whole run on the same database and commit, whose verdict
was::

    SIGNOFF PASS smiltene_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` has nothing to compare in a run that writes the figures. So the
release database passed every sign-off check in a whole run, while the
``make signoff`` of the release failed the comparison with the old figures. A whole ``signoff run`` on the same build folder, from a checkout of
42a1715 (the recorded figures; every flow input as at 8acb631), then gave::

    SIGNOFF PASS smiltene_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks were not run again there; they passed in the release run.

Flow
----

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis              76 s       57,594 cells, 11,063 flops, 101 clock gates
floorplan, scan, grid  83 s       starting utilization 50.2%
global placement       526 s
stitch, repair         243 s      setup -2.9 ps, hold +9.8 ps, 60,338 cells, 0.78%
                                  SLVT; chains of 1,568 to 1,569 flops and 78
tree, cts              453 s      955 leaf drivers for 2,862 free registers and
                                  101 gates with 700 clones; 274 balancing
                                  buffers; skew 44.7 ps SS and 37.4 ps FF,
                                  insertion 352.3 to 397.0 ps (mean 370.4 ps) SS;
                                  setup -5.8 ps, hold +0.8 ps; 62,439 cells
global route           505 s      no overflow after 9 extra iterations; setup
                                  -33.2 ps, hold -4.1 ps after the incremental
                                  route; 62,592 cells
detailed route         1,305 s    0 violations after the last round
first ECO round        965 s      setup -78.4 ps and 29 slew pins on the routed
                                  extraction; one sizing pass from -66.3 to
                                  +3.3 ps; 114 cells changed, 1,880 nets routed
                                  again, 0 violations
second ECO round       736 s      setup +1.6 ps, hold -1.2 ps on the first round's
                                  extraction; 2 cells changed, 28 nets routed
                                  again
final, GDS             163 s      62,683 cells, 9,049.9 um2; setup -1.0 ps, hold
                                  -1.2 ps on the flow's extraction
=====================  =========  ====================================================

That is 84 minutes of stage time to the GDS, against 93 minutes for the
clean run of release 1.2 (clean-12) on the same machine.

At the tree stage the port registers lay within 15.6 ps (SS) and 13.2 ps
(FF) of the mean arrival, against the budget of about 40 ps, and ``make
enable-slack`` gave the enable slack of the gates added for power::

    gate                                      cells   worst ps
    *fill_gate*                                  27      268.6
    *replay_gate*                                15       71.9
    *walk_gate*                                   6      321.5
    *fetch_gate*                                  4      592.5
    [ERROR FLW-0097] 1 gate groups have less than 80 ps of enable slack

The replay gates miss the 80 ps that a gate added for power must keep,
because ``replay_load`` comes through the arbiter's grant. That stands open
in ``signoff/pending`` (route-07b below tried the other way).

Sign-off
--------

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           pass    setup +7.7 ps at SS in func (``inv_req_asid[1]`` to
                        ``purge_engine.queue[0][19]_reg``), +122.4 ps at TT,
                        +176.9 ps at FF; hold +2.3 ps at FF, +9.5 ps at TT,
                        +14.0 ps at SS; shift passes with 5.4 ns
electrical      pass    0 pins over; worst slew 281.1 ps at SS against 320 ps
clocks          pass    clock slew 58.5 ps at TT (limit 60), port skew 24.7 ps
                        (limit 50), core skew 50.8 ps, mean arrival 390.4 ps SS,
                        306.3 ps TT, 258.4 ps FF
power           pass    68.40 mW on the workload at TT, clock network 5.95 mW,
                        macros 50.82 mW
ir              pass    VDD 1.91% (13.4 mV at ``clk_macro_10``, 176.6, 61.8 um),
                        VSS 1.74% (12.2 mV at a GPC tag macro, 170.1, 41.1 um)
drc             pass    0 violations on the 76 of 378 windows drawn
lvs, routing    pass    0 opens, 0 shorts, 0 router violations, 683,137 um of
                        wire, 790,384 vias
rtl, equiv      pass    280 outputs and 11,294 registers' next states equal to
                        the RTL; 11,063 registers equal to the synthesized netlist
gatesim         pass    the 12 bench runs on both netlists, four starts each
record          fail    cell area, excepted endpoints and power, above
lock, design,   pass
bench,
coverage,
mutants, size,
structure,
placement,
grid, macros,
crossings,
parasitics,
corners, sdc,
constrained,
exceptions,
goals
==============  ======  ==============================================================

Own checks: floorplan and chains pass (chains of 1,568 to 1,569 flops and
78), SLVT 0.92%, core skew 54.7 ps at SS (371.4 to 426.1 ps) and 45.1 ps at
FF, no shape on M8, M9, V7, V8 or V9, scan shift through 8 chains in 3,201
cycles, and the four-state run on the synthesized netlist.

``make hold-classes`` counted 792 hold buffers: 198 ending on scan inputs,
593 on data and 4 on macros (route-06: 2,179, with 1,460, 724 and 1). The
S1 and S5 paths into the macros have +107.1 and +261.7 ps of setup and +3.5
and +5.0 ps of hold on the final extraction.

The worst path of each mode at SS and FF::

    setup/func/SS   0.007715 ns, inv_req_asid[1] to purge_engine.queue[0][19]_reg/D
    setup/func/FF   0.17687 ns, inv_req_valid to purge_engine.queue[1][21]_reg/D
    hold/func/SS    0.013988 ns, tlb_flags.g_group[15].g_set[14].set_valid[1]_reg/QN to tlb_flags.g_group[15].g_set[14].set_valid[2]_reg/SI
    hold/func/FF    0.002254 ns, outstanding.g_entry[2].stored_translation[21]_reg/QN to g_tlb_way[0].channel.hit_data[25]_reg/SI
    setup/shift/SS  5.4174 ns, dtlb_req_valid to data_port.entry[1][69]_reg/D
    setup/shift/FF  5.6772 ns, dtlb_req_valid to data_port.entry[1][69]_reg/D
    hold/shift/SS   0.013988 ns, as in func
    hold/shift/FF   0.002254 ns, as in func

Paths through a macro rest on its typical-only Liberty and are estimates,
as do power and drop.

Power by class
--------------

``make power-classes`` on sign-off's per-instance table, before (clean-12,
the clean run of release 1.2) and after (route-07), in mW at TT on the
workload:

==========================================  =====  ======  =====  ======
class                                       cells  before  cells  after
==========================================  =====  ======  =====  ======
tree: root, trunk, centre, arms, regions    9      0.276   9      0.244
tree: sub-regions                           50     0.850   33     0.544
tree: branches                              228    2.873   140    1.883
tree: free-register leaves                  387    1.317   142    1.192
tree: macro clock pins, clk_reg tree        21     0.136   18     0.194
balancing buffers                           807    3.006   274    1.005
clock gates and clones                      1,142  1.119   801    0.891
clock network                               2,644  9.577   1,417  5.952
registers, gated                            7,639  2.222   8,119  2.324
registers, free                             3,412  4.860   2,932  4.315
placement buffers                           6,415  2.978   6,010  2.790
hold buffers                                2,024  0.045   792    0.028
repair, port and tie cells, synchronizers,         2.237          2.165
other logic
macros (Liberty, and the fixed figures)     12     50.854  12     50.821
total                                              72.774         68.396
==========================================  =====  ======  =====  ======

Standard cells take 17.58 mW (21.92 mW before), the clock network 5.95 mW.
The balancing buffers fell to a third, and the branches and clones with the
larger leaves. The 480 flops behind the new gates saved 0.55 mW on the free
registers while adding 0.10 mW to the gated ones.

DRC on more windows
-------------------

The ``drc`` group was run alone on the release database with four more
seeds (``--seed 1`` to ``4``, each with its own ``--out``). Each drew 76
windows and passed, with 51,000 to 54,000 markers in the 15 or 16 rules
that stock blocks break too. Counted by the position of their shapes, the
five draws covered 208 of the die's 378 windows, and no window in any draw
had a judged violation. The other 170 windows were not checked.

route-07b: the replay gates taken out
-------------------------------------

Commit f31919a put the replay request back on its free clock, for its
enable slack, and ``make signoff`` ran on a clean checkout of it. Up to
detailed route it went as route-07 did (tree stage skew 43.7 ps, mean 383.3
ps, port registers within 21.9 ps, 178 balancing buffers; the fill, walk
and fetch gates kept 245.6, 286.0 and 526.8 ps). The first ECO round then
stopped::

    [ERROR DRT-1231] Pin outstanding.g_entry\[5\].stored_request\[42\]_reg/D does not have access point
    [INFO FLW-0074] route attempt 1 left faults, 4 nets are routed again
    [INFO FLW-0074] route attempt 2 left faults, 141 nets are routed again
    [ERROR FLW-0075] the ECO route still fails after 3 attempts, see build/smiltene_tlb/reports/11_eco_drc.rpt

The router stopped inside its third iteration with 132 shorts left, and
the two later attempts, which rerouted the nets that the faults named,
ended at the same 132. The retry had never run before this. Its cause was
not traced. Since the flow at f31919a could not finish, the release stays
at 8acb631 with the replay gates, and the main branch went back to them
(055e3bb).

Not run or not checked
----------------------

- No second ``make signoff``: the pass with the recorded figures is a
  ``signoff run`` at 42a1715 on the release run's build folder, not one
  command from an empty folder.
- 170 of the 378 DRC windows.
- The cause of route-07b's ECO routing failure.
- After the release run, a ``make macro-paths`` started from another
  checkout with this build folder as ``RESULTS`` ran the early stages again
  into it (the kit path differs between checkouts), up to the tree, and was
  stopped there. The databases and reports from the clock tree's repair on,
  the final database, GDS, SPEF and the sign-off folders are the release
  run's own; the figures above for earlier stages come from the run's log.
