Runs for the design review's findings DR-7, DR-8 and DR-11
===========================================================

The design review names three findings that only a run can settle. Each is
measured here on the runs of the first full pass: cts-03 for the tree and
route-01 for the routed, filled and extracted database
(``build/smiltene_tlb/final.odb`` and ``final.spef``), all from the frozen
RTL.

DR-7: skew on the tree
----------------------

The finding: a clock spine fed from the west edge gives about 168 ps of
west-to-east skew. The fix: an unloaded trunk to the centre, then balanced
east and west arms.

``scripts/clock_skew.tcl`` (``make check-skew``) measures the core skew over
every register clock pin and the twelve SRAM clock pins of ``clk``, at SS and
at FF, against 80 ps.

===========================  ======================  ======================
run and parasitics           SS                      FF
===========================  ======================  ======================
cts-01, stock tree           126.5 ps                75.4 ps
cts-03, placement estimate   56.8 ps                 42.6 ps
route-01, final SPEF         @@SKEW_SS@@             @@SKEW_FF@@
===========================  ======================  ======================

@@SKEW_TEXT@@

DR-8: utilization
-----------------

The finding: an outline fixed at first synthesis starts at 52 to 55% once
scan flops and a larger table are added. The fix: ``WALK_DEPTH`` first, and
the outline fixed at RTL freeze from the scan netlist's area.

The outline was fixed at RTL freeze from the scan netlist of the frozen RTL
(8,232.5 um2 of cells, 7,724.6 um2 of macros). The floorplan check
(``make check-floorplan``, which recomputes the starting utilization from
the synthesized netlist with every flop as its scan twin) reads:

=============================  ===========  ========================
stage                          cells        utilization of the core
=============================  ===========  ========================
floorplan (scan netlist)       57,108       50.00%
placed (7_placed.odb)          58,336       50.91%
after the clock tree (cts-03)  71,358       not read
after global route             77,361       not read
final (route-01)               @@CELLS@@    @@UTIL@@
=============================  ===========  ========================

The starting utilization is on target. The growth after placement comes from
the clock tree, about 11,900 hold buffers and 1,588 clock delay buffers, and
the 573 buffers of the scan enable tree (cts-03 and route-01 records).

DR-11: S1 and S5 paths
----------------------

The finding: S1 and S5 cannot hold 600 ps of logic beside the address
broadcast, hold buffers and macro setup. The fix: about 430 ps of logic in
each, the grant from registered state, the fill victim chosen a cycle ahead.

``scripts/macro_paths.tcl`` (``make macro-paths``) reports the worst setup
path at SS and the worst hold path at FF into the inputs of the eight TLB
macros (S1) and the four GPC macros (S5), on the final extraction:

@@PATHS@@
