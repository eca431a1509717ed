route-06: release 1.2, signed off
=================================

route-06 is ``make droute`` on a clean checkout of commit 06a63b9 with an
empty build folder, then ``make signoff`` on the same build folder from
commit 66b5bac, at eight threads. The commits between changed only the ECO
stage (setup repaired by sizing on the routed wires, eco-09), the open
items and run records, so the log of ``make signoff`` starts at the ECO
stage's extraction and no earlier stage ran again. The first ``make
signoff`` was started at 06a63b9 and stopped during global route, so that
the ECO fix then on trial (eco-09) could join the run before its ECO stage;
``make droute`` then ran global route again from the clock tree's
database. ``make handoff``, ``make macro-paths``, ``make
hold-classes`` and ``make final-picture`` ran afterwards on the same build
folder. This run is release 1.2.

.. image:: route_06.png

The verdict was ``SIGNOFF PASS`` and every own check passed::

    SIGNOFF PASS smiltene_tlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Flow
----

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis              163 s      57,474 cells, 11,063 flops (as route-05)
floorplan, scan, grid  179 s      starting utilization 50.0%
global placement       1,052 s    as route-05
stitch, repair         492 s      setup -3.3 ps, hold +10.1 ps, 60,665 cells, 1.6%
                                  SLVT (as route-05)
tree, cts              1,294 s    skew 53.7 ps SS and 35.9 ps FF on estimates,
                                  insertion 354.6 to 408.3 ps SS; setup -18.9 ps,
                                  hold -6.9 ps (as route-05)
global route           2,196 s    no overflow, 803,356 um; setup -69.8 ps, hold
                                  -2.6 ps after the incremental route
detailed route         3,228 s    0 violations after the last round
first ECO round        2,316 s    setup -104.1 ps and 138 slew pins on the routed
                                  extraction; six drivers sized; one sizing pass to
                                  +0.7 ps in its own view; 194 cells changed, 1,015
                                  with other nets on their pins, 2,621 nets routed
                                  again, 0 violations
second ECO round       2,191 s    setup -20.2 ps on the first round's extraction;
                                  one sizing pass to +0.3 ps; 9 cells changed, 24
                                  nets routed again; the first route attempt left
                                  faults and the retry routed 5 nets again, then 0
                                  violations
final, GDS             276 s      65,750 cells, 9,475.8 um2, 53.9% of the core;
                                  setup -6.9 ps, hold +3.0 ps on the flow's
                                  extraction
=====================  =========  ====================================================

Up to the clock tree every report equals route-05's. Global route parted:
its overflow loop ran two more iterations than in route-05 on the same
database and settings (``GRT-0102``, iterations 11 and 12), and setup after
the incremental route came out at -69.8 ps, as in route-04, against
-42.8 ps in route-05. So global route does not repeat exactly at eight
threads, and the earlier guess (renamed port buffers) was wrong. The cause
inside the router was not traced.

The first round began 53 ps further from closure than route-05's, and its
own view (+0.7 ps) was 21 ps better than the next extraction (-20.2 ps),
against 5 ps in eco-09. Most of that round's new nets come from the 91
slew and fanout buffers of ``repair_design``, which the read-back
extraction cannot describe. The second round added one buffer and sized ten
cells, and its view (+0.3 ps) then stood 7 ps above the flow's final
extraction and 11 ps below sign-off's.

Sign-off
--------

``make signoff`` ran ``signoff run`` (2,100 s beside the record run below)
and then the own checks.

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           pass    setup +11.4 ps at SS in func (``ptw_rsp_valid`` to
                        ``outstanding.walk_answer_pa[6]_reg``), +142.1 ps at TT,
                        +206.1 ps at FF; hold +2.9 ps at FF, +7.0 ps at TT,
                        +14.0 ps at SS; shift passes with 5.4 ns
electrical      pass    0 pins over the slew or capacitance limit at any corner;
                        worst slew 292.8 ps at SS against 320 ps
clocks          pass    clock slew 34.8 ps at TT (limit 60), port skew 47.5 ps at
                        SS (limit 50), mean arrival 387.5 ps SS, 304.6 ps TT,
                        257.6 ps FF
rtl             pass    280 outputs and 11,294 registers' next states proved
                        equal to the RTL (with ``scan_en`` at 0)
equiv           pass    280 outputs, 11,063 registers and 836 macro inputs proved
                        equal to the synthesized netlist
gatesim         pass    the 12 bench runs on the synthesized and the final
                        netlist, from four initial states each
crossings       pass    two synchronizers, two qualified groups (852 and 32
                        crossings), four crossings of each reset
parasitics      pass    every one of 66,829 loaded nets annotated at SS, TT, FF
power           pass    72.83 mW on the workload at TT, 50.85 mW of it in the
                        macros (their Liberty and the per-macro figures)
ir              pass    VSS 1.92% (13.4 mV at ``clk_macro_5``, 146.8, 62.1 um),
                        VDD 1.79% (12.6 mV at ``clkdelay_22510344``, 176.6,
                        61.3 um)
drc             pass    0 violations on the 76 of 378 windows drawn; 53,865
                        markers in the 15 rules that stock blocks break too
lvs, routing    pass    0 opens, 0 shorts, 0 router violations, 686,472 um of
                        wire, 808,798 vias
record          pass    every figure within 2% of ``runs/signoff.csv``
                        (route-05's figures at the time)
design, bench,  pass
coverage,
mutants, size,
structure,
placement,
grid, macros,
corners, sdc,
constrained,
exceptions,
goals
==============  ======  ==============================================================

The lock check has nothing to compare against outside the working copy.

Own checks, all passed:

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
check-floorplan    pass    die 411.91 x 82.62 um, 50.0% at the start, chains of
                           1,568 to 1,569 flops and 78
check-slvt         pass    1.88% of 65,750 cells
check-skew         pass    77.9 ps at SS (366.2 to 444.1 ps), 64.7 ps at FF,
                           limit 80 ps
check-gds-layers   pass    no shape on M8, M9, V7, V8 or V9
scan-shift         pass    8 chains, 3,201 cycles, 128 s
four-state         pass    on the synthesized netlist: no unknown handshake
                           output in 2,000 cycles
=================  ======  ====================================================

``make handoff`` built every view in 10 minutes with no failed check
(``doc/integration.rst`` gives the report). ``runs/signoff.csv`` was
written from this build folder by ``signoff run --record --only
size,placement,design,bench,slack,routing,exceptions,constrained,sdc,goals,power,record``
(34 minutes, beside ``make signoff``), since the ``record`` row above
compared the run with route-05's figures.

``make macro-paths`` gave S1 +73.6 ps and S5 +264.7 ps of setup and +4.7
and +9.3 ps of hold. ``make hold-classes`` counted 2,179 hold buffers:
1,460 ending on scan inputs, 724 on data and one on a macro (route-05:
2,023, with 1,428, 598 and one).

Clock skew and port skew
------------------------

Both clock figures pass with less margin than in route-05: core skew
77.9 ps at SS against 56.4 ps, and clock port skew 47.5 ps against 20.7 ps,
each against its limit of 80 and 50 ps. The tree is the same up to the
clock tree stage, and the latest register is now
``outstanding.g_entry[5].stored_request[6]_reg`` at 444.1 ps (431.8 ps at
most in route-05), so the rise comes from routing or from the ECO rounds,
which route again every net on a resized register's pins, its clock leaf
net among them. That was not traced.

Report excerpts
---------------

The worst setup and hold path of each mode at SS and FF::

    setup/func/SS   0.011398 ns, ptw_rsp_valid to outstanding.walk_answer_pa[6]_reg/D
    setup/func/FF   0.20614 ns, inv_req_addr[33] to purge_engine.queue[0][67]_reg/D
    hold/func/SS    0.014046 ns, tlb_flags.g_group[8].g_set[10].set_valid[3]_reg/QN to tlb_flags.g_group[12].g_set[13].set_valid[2]_reg/SI
    hold/func/FF    0.002921 ns, merge.s4[96]_reg/QN to outstanding.g_entry[7].stored_descriptor[6]_reg/SI
    setup/shift/SS  5.4197 ns, dtlb_req_valid to data_port.entry[0][54]_reg/D
    setup/shift/FF  5.6519 ns, dtlb_rsp_ready to data_queue.rsp_attr[6]_reg/D
    hold/shift/SS   0.014046 ns, as in func
    hold/shift/FF   0.002921 ns, as in func

Paths through a macro rest on its typical-only Liberty and are estimates.

The IR summary per net, with the worst node::

    drop/VDD  1.7947 % (at most 3), 12.6 mV at clkdelay_22510344 (176.58, 61.29)
    drop/VSS  1.9154 % (at most 3), 13.4 mV at clk_macro_5 (146.772, 62.1)
    power     72.83 mW on the run test=workload, mode func, corner TT

The power rests on the SRAMs' Liberty and the per-macro figures of the
requirements, so drop and power are estimates.

The layers of the release GDS, from the own check::

    smiltene_tlb and 200 cells under it have shapes on V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    pass no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)

Before and after
----------------

===========================  ===========  ===========
                             route-05     route-06
===========================  ===========  ===========
verdict                      FAIL         PASS
setup at SS                  -2.8 ps      +11.4 ps
hold at FF                   +2.2 ps      +2.9 ps
worst slew at SS             296.5 ps     292.8 ps
core skew at SS (own check)  56.4 ps      77.9 ps
clock port skew at SS        20.7 ps      47.5 ps
mean clock arrival at SS     396.0 ps     387.5 ps
IR drop VSS, VDD             1.91, 1.79%  1.92, 1.79%
power                        72.77 mW     72.83 mW
cells                        65,605       65,750
===========================  ===========  ===========

Not run or not checked
----------------------

The DRC deck ran on a sample of 76 of the 378 windows. The cause of the
higher clock skew and of global route's changed iterations was not traced.
``signoff run --release`` was not run, since two own items stay open in
``signoff/pending`` (clock insertion and placement bands).
