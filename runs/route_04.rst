route-04: the release run
=========================

route-04 is ``make signoff`` on a clean checkout of commit 6b82192 with an
empty build folder, at eight threads, followed by ``make handoff`` on the
same build folder from commit a665645, which changed only the hand-off
scripts, the GDS layer check and run records since 6b82192, so that no stage
ran again. It is the first run with the calibrated wire estimate and the
setup margin of hold repair (wire-rc-01). It is release 1.0.

.. image:: route_04.png

Flow
----

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis              126 s      57,474 cells, 11,063 flops
floorplan, scan, grid  126 s      starting utilization 50.0%
global placement       765 s      congestion figure 1.035 after the timing-driven
                                  round (target 1.04)
stitch, repair         372 s      setup -3.3 ps, hold +10.1 ps on the calibrated
                                  estimate, 60,665 cells, 1.6% SLVT
tree                   36 s       1,541 leaf groups
cts                    1,315 s    skew 53.7 ps SS and 35.9 ps FF on estimates,
                                  insertion 354.6 to 408.3 ps SS, 807 delay and
                                  1,751 hold buffers; setup -18.9 ps, hold -6.9 ps
global route           1,995 s    no overflow, 803,356 um; repair from -93.4 ps
                                  (590 endpoints) to +1.3 ps, then -69.8 ps after
                                  the incremental route; hold -2.6 ps
detailed route         3,025 s    0 violations after the last round
ECO round              1,724 s    setup -104.1 ps and 138 slew pins on the routed
                                  extraction; 170 cells changed, 403 nets routed
                                  again, 0 violations
final, GDS             373 s      65,727 cells, 9,473.7 um2, 53.9% of the core;
                                  setup -16.7 ps, hold +3.0 ps on the final
                                  extraction
=====================  =========  ====================================================

The flow took 2 h 44 min, and global route was reached with 590 failing
endpoints where route-03 had 1,277, from -93.4 ps where route-03 had
-120.9 ps.

Sign-off
--------

``make signoff`` ran ``signoff run`` (2,449 s) and then the own checks.
The verdict was ``SIGNOFF FAIL``::

    SIGNOFF FAIL smiltene_tlb (not signed off): 17 passed; failed: gatesim, equiv,
    rtl, structure, crossings, power, ir, parasitics, record; open: slack, electrical

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           open    setup -1.3 ps at SS in func, 3 of 24,038 endpoints, TNS
                        -2.9 ps, from ``merge.s4[190]_reg`` at the east end to
                        ``outstanding.state[0][11]_reg`` at the west end; hold
                        +2.9 ps at FF, +7.6 ps at TT, +14.0 ps at SS; setup +140.1
                        ps at TT and +204.6 ps at FF; shift passes with 5.4 ns
electrical      open    2 pins at 331 ps against 320 ps at SS, both loads of one
                        BUFx2 (``place5896``) whose net runs far; TT and FF pass
clocks          pass    clock slew 34.9 ps at TT (limit 60), port skew 48.9 ps at
                        SS (limit 50), mean arrival 388.5 ps SS, 305.5 ps TT,
                        258.5 ps FF
parasitics      fail    18 nets without parasitics, those of the eight scan input
                        buffers that the stitch named ``input_scan_in[N]``
rtl, structure  error   Yosys could not read the final netlist, since a cell and a
crossings,              wire were both named ``input_scan_en682``: placement had
equiv, gatesim          given the scan enable buffer and its net one name
power, ir
record          fail    ``runs/signoff.csv`` still held signoff-01
drc             pass    0 violations on the 76 of 378 windows drawn; 53,492 markers
                        in the 15 rules that stock blocks break too
lvs, routing    pass    0 router violations, 687,018 um of wire, 806,172 vias
design, bench,  pass
coverage,
mutants, size,
placement,
grid, macros,
corners, sdc,
constrained,
exceptions,
goals
==============  ======  ==============================================================

Own checks:

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
check-floorplan    pass    die 411.91 x 82.62 um, 50.0% at the start, chains of
                           1,568 to 1,569 flops and 78
check-slvt         pass
check-skew         pass    79.4 ps at SS (367.3 to 446.7 ps), 65.9 ps at FF,
                           limit 80 ps
check-gds-layers   pass    no shape on M8, M9, V7 or V8
scan-shift         fail    Verilator: instance has the same name as variable
                           ``input_scan_en682``
four-state         pass    on the synthesized netlist: no unknown handshake
                           output in 2,000 cycles
=================  ======  ====================================================

Causes and fixes
----------------

Two naming faults stopped seven checks from running. ``flow/place.tcl``
gave ``insert_buffer`` one base name for the buffer of ``scan_en`` (and of
``test_mode``) and for its net, and the tool numbered both alike
(``input_scan_en682``), which Yosys and Verilator refuse. The stitch named
the buffers it adds on unused scan inputs ``input_scan_in[N]``, and the SPEF
reader did not find those cells (STA-1648 in the final stage's log), so
their nets had no parasitics. Both names are fixed in commit 12b927b, and
the final stage now stops on either kind (FLW-0080). On the database of the
ECO trial below, which still held the old names, the final stage stopped
with::

    [ERROR FLW-0080] 10 cell names that netlist or SPEF readers refuse, first: input_scan_in[5]

The setup miss is one path family across the strip, from the S4 record at
the east end to the outstanding table's state at the west end. The launch
clock runs down the east arm and the capture clock down the west arm, so
only the trunk is shared and OCV takes about 20 ps more than reconvergence
gives back. The final extraction read -104.1 ps before the ECO round and
-16.7 ps after it in the flow's own session; sign-off read -1.3 ps.

ECO trial eco-02
----------------

The ECO round's log shows ``EST-0027`` (no estimated parasitics, wire-load
models used): the resizer estimates every net that a move touches again,
and with SPEF as its only source it has nothing to estimate with. eco-02
ran the round again on route-04's routed database with a placement
estimate under the SPEF, so that touched nets got the calibrated wire. Its
repair stalled at -44 ps on a clock-gate enable, its own figure after the
round was -80.7 ps, and the final extraction gave -85.9 ps (TNS -1.15 ns)
in the flow's session, against -16.7 ps (TNS -0.15 ns) for the release
run's round. The change was taken back (commit ec142cd).

ECO trial eco-03
----------------

eco-03 ran the round again on route-04's routed database with one more
step after the scan-enable repair, ``repair_design -slew_margin 10
-cap_margin 10``, then the names of route-04c, the final stage and ``signoff
run --only slack,electrical`` (``-D results=``). Its own estimate after the
round was the same as route-04's (+0.4 ps, 23 slew pins against 29), but
the final extraction gave -6.9 ps (TNS -18.7 ps) in the flow's session
against -16.7 ps, and sign-off passed setup in every mode and corner::

    setup/func/SS  0.012111 ns, merge.s4[190]_reg/QN to outstanding.state[0][11]_reg/D
    hold/func/FF   0.002921 ns, merge.s4[96]_reg/QN to outstanding.g_entry[7].stored_descriptor[6]_reg/SI

The two slew pins stayed (329 ps against 320 ps at SS). The step is in the
flow since this record. It has run only on this database, not from an empty
build folder, and the other checks were not run on it.

Release database with the fixed names (route-04c)
-------------------------------------------------

To see the checks that the release run could not run, route-04c takes
route-04's ECO database, renames the two scan-enable and test-mode buffer
nets and the eight scan input buffers and their nets as the fixed flow
names them (``scan_en_buffered682``, ``input_scan_in_5``,
``scan_in_5_buffered``), and runs the final stage, the GDS and a whole
``signoff run`` on it (``-D results=``, in a side folder). Nothing else
changes, and its timing, cell count and area equal route-04's.

Its verdict was ``SIGNOFF FAIL``, with 26 checks passed, ``slack`` and
``electrical`` open as in route-04, and ``record`` failing only because
``runs/signoff.csv`` had no power figure; the record of the power check was
then run on it with ``--record --only power``::

    SIGNOFF FAIL smiltene_tlb (not signed off): 26 passed; failed: record; open: slack, electrical

===========  ======  =========================================================
check        result  figure
===========  ======  =========================================================
rtl          pass    280 of 280 outputs and 11,294 registers' next states
                     proved equal to the RTL (with ``scan_en`` at 0)
equiv        pass    280 outputs, 11,063 registers and 836 macro inputs
                     proved equal to the synthesized netlist
gatesim      pass    the 12 bench runs on the synthesized and the final
                     netlist, from four initial states each
structure    pass    no unlisted latch, loop, constant output or undriven net
crossings    pass    two synchronizers, two qualified groups (852 and 32
                     crossings), four crossings of each reset
parasitics   pass    every loaded net annotated at SS, TT and FF
power        pass    72.83 mW on the workload at TT, 100% of 236,473 pins
                     annotated (macros by Liberty and the per-macro figures)
ir           pass    VSS 1.92% (13.4 mV at ``clk_macro_5``, 146.8, 62.1 um),
                     VDD 1.79% (12.6 mV at ``clkdelay_22510344``, 176.6,
                     61.3 um)
all others   as      route-04
===========  ======  =========================================================

Own checks on route-04c: ``make scan-shift`` passed (8 chains, 3,201
cycles, 145 s), ``make macro-paths`` gave S1 +72.5 ps and S5 +265.4 ps of
setup and +4.6 and +9.1 ps of hold, and ``make hold-classes`` counted 2,182
hold buffers: 1,463 ending on scan inputs, 724 on data and one on a macro.

Report excerpts
---------------

The worst setup and hold path of each mode at SS and FF (route-04)::

    setup/func/SS  -0.001269 ns, merge.s4[190]_reg/QN to outstanding.state[0][11]_reg/D; 3 of 24038 endpoints miss
    setup/func/FF   0.20465 ns, inv_req_addr[33] to purge_engine.queue[0][67]_reg/D
    hold/func/SS    0.014016 ns, tlb_flags.g_group[8].g_set[10].set_valid[3]_reg/QN to tlb_flags.g_group[12].g_set[13].set_valid[2]_reg/SI
    hold/func/FF    0.002925 ns, merge.s4[96]_reg/QN to outstanding.g_entry[7].stored_descriptor[6]_reg/SI
    setup/shift/SS  5.4186 ns, dtlb_req_valid to data_port.entry[0][54]_reg/D
    setup/shift/FF  5.6482 ns, dtlb_rsp_ready to data_queue.rsp_attr[6]_reg/D
    hold/shift/SS   0.014016 ns, as in func
    hold/shift/FF   0.002925 ns, as in func

Paths through a macro rest on its typical-only Liberty and are estimates.

The IR summary per net (route-04c, ``ir/VDD.log`` and ``ir/VSS.log``),
with the worst node from ``ir/NET.voltage.csv``::

    VDD  Total power 7.28e-02 W  Worstcase IR drop 1.26e-02 V  Percentage drop 1.79 %  at clkdelay_22510344 (176.58, 61.29)
    VSS  Total power 7.28e-02 W  Worstcase IR drop 1.34e-02 V  Percentage drop 1.92 %  at clk_macro_5 (146.77, 62.10)

The power rests on the SRAMs' Liberty and the per-macro figures of the
requirements, so drop and power are estimates.

The layers of the release GDS, from the hand-off check::

    smiltene_tlb and 199 cells under it have shapes on V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    pass no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)

Hand-off
--------

``make handoff`` built every view in 10 minutes with no failed check
(``doc/integration.rst`` gives the report). Its netlists carry the old
names, so Yosys and Verilator cannot read them.

Not run or not checked
----------------------

The DRC deck ran on a sample of 76 of the 378 windows. The release run's
own scan shift simulation failed on the netlist names and passed only on
route-04c. No run from an empty build folder has yet used the fixed names.
