route-05: release 1.1
=====================

route-05 is ``make droute`` on a clean checkout of commit a1d6cb6 with an
empty build folder, then ``make signoff`` and ``make handoff`` on the same
build folder from commit f4a1192, at eight threads. The commits between
changed only the ECO stage (driver sizing for slew, a second round on the
first round's extraction), the final stage's input, ``signoff/pending`` and
run records, so the log of ``make signoff`` starts at the ECO stage's
extraction and no earlier stage ran again. It is the first run from an
empty build folder with the fixed port buffer names, and it is release 1.1.
Side trials ran on the machine at the same time, so the stage times below
are longer than on an idle machine: 3 h 36 min from synthesis to the GDS.

.. image:: route_05.png

Flow
----

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis              178 s      57,474 cells, 11,063 flops
floorplan, scan, grid  169 s      starting utilization 50.0%
global placement       849 s      as route-04
stitch, repair         440 s      setup -3.3 ps, hold +10.1 ps, 60,665 cells, 1.6%
                                  SLVT (as route-04)
tree, cts              1,354 s    skew 53.7 ps SS and 35.9 ps FF on estimates,
                                  insertion 354.6 to 408.3 ps SS, 807 delay and
                                  1,751 hold buffers; setup -18.9 ps, hold -6.9 ps
                                  (as route-04)
global route           1,899 s    no overflow, 802,875 um; setup -42.8 ps, hold
                                  -12.0 ps after the incremental route (route-04:
                                  -69.8 ps and -2.6 ps)
detailed route         3,686 s    0 violations after the last round
first ECO round        2,121 s    setup -50.6 ps and 130 slew pins on the routed
                                  extraction; one driver sized
                                  (``wire11210``, BUFx16f to BUFx24); 177 cells
                                  changed, 389 nets routed again, 0 violations
second ECO round       1,791 s    setup -26.0 ps on the first round's extraction;
                                  5 cells changed, 16 nets routed again
final, GDS             466 s      65,605 cells, 9,460.5 um2, 53.9% of the core;
                                  setup -22.2 ps, hold +3.0 ps on the final
                                  extraction
=====================  =========  ====================================================

Up to the clock tree the reports equal route-04's figure for figure. Global
route parted from it (-42.8 against -69.8 ps), most likely because the port
buffers and their nets have new names (commit 12b927b), which changes the
order in which the router and the resizer take them. That was not traced.

Sign-off
--------

``make signoff`` ran ``signoff run`` (2,964 s) and then the own checks. The
verdict was ``SIGNOFF FAIL`` with one failed check::

    SIGNOFF FAIL smiltene_tlb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare against outside the working copy.

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           fail    setup -2.8 ps at SS in func, 2 of 24,038 endpoints, TNS
                        -3.4 ps, from ``tlb_flags.s2_index[5]_reg`` (269, 56 um) to
                        ``g_tlb_way[0].channel.hit_data[20]_reg`` (219, 27 um);
                        setup +143.9 ps at TT and +208.2 ps at FF; hold +2.2 ps
                        at FF, +6.6 ps at TT, +14.1 ps at SS; shift passes with
                        5.4 ns
electrical      pass    0 pins over the slew or capacitance limit at any corner;
                        worst slew 296.5 ps at SS against 320 ps
clocks          pass    clock slew 36.3 ps at TT (limit 60), port skew 20.7 ps at
                        SS (limit 50), mean arrival 396.0 ps SS, 313.4 ps TT,
                        266.3 ps FF
rtl             pass    280 outputs and 11,294 registers' next states proved
                        equal to the RTL (with ``scan_en`` at 0)
equiv           pass    280 outputs, 11,063 registers and 836 macro inputs proved
                        equal to the synthesized netlist
gatesim         pass    the 12 bench runs on the synthesized and the final
                        netlist, from four initial states each
crossings       pass    two synchronizers, two qualified groups (852 and 32
                        crossings), four crossings of each reset
parasitics      pass    every one of 66,684 loaded nets annotated at SS, TT, FF
power           pass    72.77 mW on the workload at TT, 50.85 mW of it in the
                        macros (their Liberty and the per-macro figures)
ir              pass    VSS 1.91% (13.4 mV at ``clk_macro_5``, 146.8, 62.1 um),
                        VDD 1.79% (12.5 mV at ``clkdelay_22510344``, 176.6,
                        61.3 um)
drc             pass    0 violations on the 76 of 378 windows drawn; 54,067
                        markers in the 15 rules that stock blocks break too
lvs, routing    pass    0 opens, 0 shorts, 0 router violations, 686,095 um of
                        wire, 811,500 vias
record          pass    every figure within 2% of ``runs/signoff.csv``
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

Own checks, all passed:

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
check-floorplan    pass    die 411.91 x 82.62 um, 50.0% at the start, chains of
                           1,568 to 1,569 flops and 78
check-slvt         pass    1.80% of 65,605 cells
check-skew         pass    56.4 ps at SS (375.4 to 431.8 ps), 43.6 ps at FF,
                           limit 80 ps
check-gds-layers   pass    no shape on M8, M9, V7, V8 or V9
scan-shift         pass    8 chains, 3,201 cycles, 115 s
four-state         pass    on the synthesized netlist: no unknown handshake
                           output in 2,000 cycles
=================  ======  ====================================================

``make handoff`` built every view in 10 minutes with no failed check
(``doc/integration.rst`` gives the report). ``runs/signoff.csv`` was then
written from this build folder by ``signoff run --record --only
size,placement,design,bench,slack,routing,exceptions,constrained,sdc,goals,power,record``
(39 minutes, 16 figures), since the ``record`` row above compared the run
with route-04's figures.

``make macro-paths`` gave S1 +79.3 ps and S5 +260.0 ps of setup and +3.5
and +6.6 ps of hold. ``make hold-classes`` counted 2,023 hold buffers: 1,428
ending on scan inputs, 598 on data and one on a macro.

Against route-04 the fixed names let every check run, the slew pins are
gone, and the clock skew at the ports fell from 48.9 to 20.7 ps.

Cause of the setup miss
-----------------------

The missing path starts at the set index of the valid flags in the north
band, east of the centre, and ends at way 0's masked data in the south band,
through the flag select and two long wires (``wire9351`` and ``wire9350``,
BUFx16f, 31 and 34 fF), 902 ps from clock to data. Launch and capture share
the clock down to the region buffer, which gives back 36.3 ps of
reconvergence pessimism, so the miss lies in the data path and its wires.

Each ECO round judges its own moves on wire-load models for the nets that
they touch, so the second round's figure was +0.5 ps against -22.2 ps on
the final extraction in the flow's session, and sign-off read -2.8 ps. On
route-04's database the same two rounds gave +12.1 ps (eco-06). The row
``smiltene_tlb:slack`` is back in ``signoff/pending`` with the attempts.

A third round on route-05's final database, as a side trial (eco-07), began
at -22.2 ps, and its only move that stayed was a pin swap on one gate
(``RSZ-0043``). It changed no cell and no placement, so the stage, which
found changed cells by name, master and place, routed no net again, and
the old wires still ended on the swapped pins. The final stage then read
+2.1 ps and sign-off passed slack and slew (+15.3 ps), on a netlist whose
wires at that gate do not follow it. The rounds of route-05 swapped pins on four and
two gates in the same way. Sign-off's routing and LVS checks found no open
or short there, and the gates' function is the same with either order,
but the netlist and the wires of those gates may not agree.

The stage now also records the nets on every pin before the round, and
routes again every net that a changed pin had before or has after (commit
69d4b74). On the same database (eco-08) it found the one gate, routed six
nets again with 0 violations, and the final extraction read -24.1 ps in
the flow's session instead of +2.1 ps, and sign-off -4.6 ps on the same two
endpoints: the swap's gain came only from the mismatch. Routing, LVS and
slew passed. That fix has not yet run from an empty build folder.

Report excerpts
---------------

The worst setup and hold path of each mode at SS and FF::

    setup/func/SS  -0.002817 ns, tlb_flags.s2_index[5]_reg/QN to g_tlb_way[0].channel.hit_data[20]_reg/D; 2 of 24038 endpoints miss
    setup/func/FF   0.20825 ns, inv_req_valid to purge_engine.queue[0][27]_reg/D
    hold/func/SS    0.014111 ns, instruction_queue.g_slot[7].stored_word[18]_reg/QN to instruction_queue.g_slot[9].stored_word[18]_reg/SI
    hold/func/FF    0.002194 ns, data_port.head_index[5]_reg/QN to g_tlb_way[1].channel.data_ram.macro/addr_in[5]
    setup/shift/SS  5.4341 ns, dtlb_req_valid to data_port.entry[1][59]_reg/D
    setup/shift/FF  5.6483 ns, dtlb_rsp_ready to data_queue.rsp_attr[6]_reg/D
    hold/shift/SS   0.014111 ns, as in func
    hold/shift/FF   0.002194 ns, as in func

Paths through a macro rest on its typical-only Liberty and are estimates,
the worst hold path at FF among them.

The IR summary per net (``ir/VDD.log`` and ``ir/VSS.log``), with the worst
node from ``ir/NET.voltage.csv``::

    VDD  Total power 7.28e-02 W  Worstcase IR drop 1.25e-02 V  Percentage drop 1.79 %  at clkdelay_22510344 (176.58, 61.29)
    VSS  Total power 7.28e-02 W  Worstcase IR drop 1.34e-02 V  Percentage drop 1.91 %  at clk_macro_5 (146.77, 62.10)

The power rests on the SRAMs' Liberty and the per-macro figures of the
requirements, so drop and power are estimates.

The layers of the release GDS, from the own check::

    smiltene_tlb and 198 cells under it have shapes on V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    pass no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)

Not run or not checked
----------------------

The DRC deck ran on a sample of 76 of the 378 windows. Whether the netlist
and the wires of the pin-swapped gates agree was not checked gate by gate.
``signoff run --release`` was not run, since items are open.
