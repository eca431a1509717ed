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
route-01, final SPEF         110.2 ps                106.3 ps
===========================  ======================  ======================

The balanced tree met the limit on the placement estimate, but not after
routing: on the final SPEF the skew is 110.2 ps at SS (496.8 to 607.0 ps,
earliest ``outstanding.fill[83]_reg``, latest
``g_tlb_way[1].channel.data[47]_reg``) and 106.3 ps at FF. The finding's
west-to-east spine is gone, since both trees now run an unloaded trunk to
the centre, but the tree builder gives the clock gates and the registers a
trunk each from the pin, and the gated branches are deeper than the free
ones, so the routed arrivals spread more than the estimate showed. The miss
stands in ``signoff/pending`` as ``core_skew``; the next attempt is one
shared trunk (cts-03 record).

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
final (route-01)               77,361       55.47%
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

::

    S1  g_tlb_way*.channel.*_ram.macro     setup at SS    -4.4 ps   hold at FF    +5.3 ps   592 pins
    S5  g_gpc_way*.channel.*_ram.macro     setup at SS  +202.2 ps   hold at FF    +1.9 ps   232 pins

The worst S1 path runs from ``data_port.entry_valid[0]_reg`` through twelve
cells to ``g_tlb_way[3].channel.tag_ram.macro/addr_in[3]``. Its logic takes
868.7 ps from the clock pin, far above the plan's 430 ps, and it still came
out at -4.4 ps only because the launch flop's clock arrives 88.8 ps after the
macro's, which the 33.2 ps reconvergence credit partly returns:

::

                          573.4  573.4   clock network delay (propagated)
         4   21.7  282.6  175.5  748.8 ^ data_port.entry_valid[0]_reg/QN (SDFHx1_ASAP7_75t_L)
         ...
                   61.7   24.9 1442.1 ^ g_tlb_way[3].channel.tag_ram.macro/addr_in[3] (fakeram_256x64)
                          484.6 1484.6   clock network delay (propagated)
                           33.2 1487.8   clock reconvergence pessimism
                          -50.0 1437.8   library setup time
                                 -4.4   slack (VIOLATED)

S5 keeps 202.2 ps. So the finding stands for S1: the address broadcast with
its buffer tree (``place7326``, ``place7325``, two ``BUFx24`` across the row)
and the macro setup leave no room. The registered grant did not bring S1 to
430 ps of logic. The SRAM timing views are typical only, so both figures are
estimates. The S1 miss is one of the setup misses in ``signoff/pending``
(``slack``); the next step is to register the per-way address copy one stage
earlier or to move the valid decode ahead of S1, an RTL change that this
report now gives a reason for.
