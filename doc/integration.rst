Smiltene-TLB integration notes
==============================

Smiltene-TLB is handed to chip integration as a hard block, ``smiltene_tlb``,
one flat level of 411.912 x 82.620 um with its twelve SRAM macros in one row
inside the outline. It uses the metal layers M1 to M7 and nothing above. The
figures in these notes come from the release run route-11 (release 1.5,
``runs/route_11.rst``), which signed the block off, and from ``make
handoff`` on it. Earlier releases are compared under Earlier releases.

Pins
----

Every signal pin lies on the outline, on M4 on the west edge and on M5 on
the north and south edges. The east edge has none.

=======  =====  ==========================================================  ====
edge     layer  ports                                                       pins
=======  =====  ==========================================================  ====
north    M5     ``itlb_*`` and ``dtlb_*``, over the centre (140 um span)    266
south    M5     ``ptw_*``, ``gpt_*`` and ``inv_*``, over the centre         346
                (180 um span)
west     M4     ``clk`` (at mid-height), ``clk_reg``, ``rst_n``,            97
                ``rst_reg_n``, ``test_mode``, ``scan_*`` and ``reg_*``
=======  =====  ==========================================================  ====

The ports, their timing relations and the behaviour at each port are given
in the interface specification.

Clocks
------

``clk`` (1.0 GHz) clocks everything except the register bridge, which runs
on ``clk_reg`` (200 MHz). The two clocks are asynchronous to each other. Each
has its own tree inside the block, and the top needs only to bring the clock
to the pin. The block is timed at those rates, and each may run slower, but
``clk`` must run at least twice as fast as ``clk_reg``, or a register reset
that cuts a write can write another register.

===========================================  ========  ========  ========
figure                                       SS        TT        FF
===========================================  ========  ========  ========
``clk`` insertion, pin to register (mean)    388.3 ps  306.5 ps  259.6 ps
``clk`` skew, macro clock pins included      69.0 ps             53.6 ps
===========================================  ========  ========  ========

Insertion is the mean arrival at the registers. At SS the registers are
clocked 364.7 to 433.7 ps after the pin. ``clk_reg`` arrives 80.1 ps after
its pin at SS. The clock slew at every clock pin is at most 56.1 ps at TT.
The timing models carry the insertion in their arcs, and the top must
balance its own tree to the pin only.

Port budgets
------------

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output sees 5 fF.
Input and output delays are counted from the mean clock arrival at the
block's registers, not from the pin, so the budgets hold whatever the
insertion delay is. A top that times the block by its models gets the
insertion in the clock-to-output and setup arcs.

==========================  ===========  =============  =============  =====
ports                       clock        input max      output max     min
==========================  ===========  =============  =============  =====
``itlb_*``, ``dtlb_*``      ``clk``      400 ps         450 ps         0
``ptw_*``, ``gpt_*``        ``clk``      500 ps         500 ps         0
``inv_*``                   ``clk``      550 ps         500 ps         0
``reg_*``                   ``clk_reg``  2,000 ps       2,000 ps       0
``scan_in``, ``scan_out``   own clock    40% of period  40% of period  0
==========================  ===========  =============  =============  =====

In route-11 every input and output path met its budget at SS, TT and FF
in both modes. The tightest input was ``inv_req_kind[1]`` into the purge
queue with 4.8 ps of setup slack at SS (the block's worst setup path) and
``reg_wdata[5]`` with 3.0 ps of hold slack at FF (``ptw_rsp_fault[1]``
with 4.2 ps on ``clk``), and the tightest output ``gpt_req_valid`` with
20.0 ps of setup slack at SS, from the core reset synchronizer that holds
it low, and ``itlb_rsp_pa[12]`` with 46.9 ps of hold slack at FF. The port
registers of ``clk`` lie within 38.1 ps of the mean arrival at SS (limit 50
ps), so a top that counts from the mean loses at most that much.
The resets have no budget. They are timed against one core
period into their synchronizers, and their hold is false.

Resets
------

Both resets are asynchronous, active low and synchronized inside the block,
so the top may assert and release them at any time.

* ``rst_n`` alone clears both caches, the outstanding table, the purge queue,
  the response queues and the registers, and abandons walk, descriptor and
  purge transactions in flight. The walker, the descriptor source and the
  invalidation source must share it. Lookups accepted before a core reset are
  abandoned, so the lookup sources share ``rst_n`` as well. Ready outputs
  rise again at most 8 cycles after it is released. A register request waits
  for the core.
* ``rst_reg_n`` alone clears the register port's handshake and leaves lookups
  running.

In test mode (``test_mode`` high) both resets bypass their synchronizers.

Scan
----

There are eight chains of SDFH scan flops, stitched by location after
global placement. Each chain passes through the flops of one clock gate, or
of the free clock, in groups that the clock tree then drives as one leaf, so
few links join two leaves. Chains 0 to 6 shift on ``clk`` and chain 7 on
``clk_reg``, at up to 100 MHz. Each chain
inverts between flops, so a chain of odd length returns its data inverted.

========  ===========  =================================  =====
chain     clock        ports                              flops
========  ===========  =================================  =====
0 to 6    ``clk``      ``scan_in[i]``, ``scan_out[i]``    1,568, 1,569 for chains
                                                          3 and 6
7         ``clk_reg``  ``scan_in[7]``, ``scan_out[7]``    78
========  ===========  =================================  =====

``scan_en`` selects shift. ``test_mode`` must be 1 for the whole test, and
both resets must be high (inactive) during every shift. A reset may be
applied between loads, with ``scan_en`` low and the clocks stopped. The shift
mode's constraints hold the resets high by case analysis, so no reset path
is timed in that mode. ``scan_en`` is timed there, into every scan flop,
clock gate and macro enable, against the scan ports' budget of 40% of the
shift period. In functional use ``scan_en`` and ``test_mode`` must be tied
low.

Power
-----

VDD and VSS reach the block only through its M7 straps. The package bumps
are meant to land on a 40 um grid in two rows, VDD and VSS in a
checkerboard, and each 16 um pad feeds the M7 straps under it. These feed
points are the supply pins of the abstract and the sources of the block's
IR analysis (``signoff/smiltene_tlb.toml``, ``power.sources``). A top grid
that feeds the straps elsewhere must redo the analysis.

The block's own static drop is in the table, from the release run's
sign-off. It is counted against
the 3% of each rail that the chip allows, so the package and the chip's
grid keep the rest.

=====  ===============  ==============================  ===================
rail   drop             worst place                     left of the 3%
=====  ===============  ==============================  ===================
VDD    12.7 mV, 1.81%   a macro clock buffer            1.19% (8.3 mV)
                        (``clk_macro_10``), 176.6,
                        61.8 um
VSS    12.1 mV, 1.73%   the GPC way 0 tag macro,        1.27% (8.9 mV)
                        170.1, 41.1 um
=====  ===============  ==============================  ===================

The analysis rests on 68.3 mW, the power of the bench's sustained
workload at TT with the SRAMs counted as their Liberty gives them plus
1.5 mW for each 256x64 and 0.9 mW for each 256x32 macro, so it is an
estimate.

Layers
------

The block draws on M1 to M7 and V0 to V6 only, with nothing on V7, M8, V8,
M9 or V9. The abstract obstructs M1 to M7 over the whole die, so no top wire
may cross the block: its timing and extraction assume no foreign wire above
it. The SRAM macros are empty cells in the GDS, because the kit ships no
layout for them, and must be replaced by the memory views of the product.

Views
-----

``make handoff`` writes the views into ``build/smiltene_tlb/handoff/`` from
the final database of the run, after fill and extraction. Every OpenROAD
session loads one corner at a time.

================================  =====================================  ==============================
file                              written from                           command
================================  =====================================  ==============================
``smiltene_tlb.gds``              the streamed layout (``final.gds``)    copy
``smiltene_tlb.lef``              the final database                     ``write_abstract_lef``, then
                                                                         the supply ports are set to
                                                                         the feed points
``smiltene_tlb_ss.lib``,          the final database, the SPEF and the   ``write_timing_model``, one
``_tt.lib``, ``_ff.lib``          func constraints without driving       session each
                                  cells, that corner's cell views
``smiltene_tlb.v``                the final database                     ``write_verilog`` without taps,
                                                                         fill and decaps
``smiltene_tlb_physical.v``       the final database                     ``write_verilog`` of every cell
``smiltene_tlb.spef``             the final extraction (``final.spef``)  copy
``smiltene_tlb_func.sdc``,        the committed SDC read in that mode    ``write_sdc``
``_shift.sdc``                    on the final database
================================  =====================================  ==============================

The kit has one set of extraction rules, so the one SPEF serves every corner.
The models leave out each port's driving cell, because
``write_timing_model`` would count it into every arc and the top has its own
drivers there. They are written in the functional mode, so ``scan_en`` and
``test_mode`` have no arcs, and they carry none of the SDC's derates, which
the top applies as it does to its own cells. The SRAM macros have a typical
view only, which is read at every corner, so paths through a macro are
estimates at SS and FF.

The written SDC files stand alone. They hold plain values in place of the
mode switch and the sign-off helpers of the committed file, and each
input and output delay names the register clock pin whose arrival is the
reference. A flat top must prefix that pin with the block's instance name.

After writing the abstract, the target checks every view against the
database and fails if any check fails (``build/smiltene_tlb/reports/handoff.txt``):
the layout's layers, the two netlists' ports and cells, the abstract's size,
pins and feed points, the three models' pins, arcs and operating conditions,
and each SDC read back on the netlist.

``make handoff`` ran on route-11 in 5 minutes and every check passed. From
its report::

    layout pass no shape on V7 (75), M8 (80), V8 (85), M9 (90), V9 (95)
    netlist build/smiltene_tlb/handoff/smiltene_tlb.v: 709 ports, 62676 instances
    netlist build/smiltene_tlb/handoff/smiltene_tlb_physical.v: 709 ports, 171419 instances
    supply pin VSS: 177 port shapes, on 177 feed points of signoff/smiltene_tlb.toml
    supply pin VDD: 177 port shapes, on 177 feed points of signoff/smiltene_tlb.toml
    routing layers obstructed over the die: M1 M2 M3 M4 M5 M6 M7
    ss model build/smiltene_tlb/handoff/smiltene_tlb_ss.lib: process, voltage, temperature 1 0.63 100; 709 signal pins, arcs min clock tree path 2, max clock tree path 2, Reg Clk to Q 284, hold 413, setup 417
    clock-to-output at the smallest load: SS 174.4 to 831.1 ps, TT 122.5 to 637.4 ps, FF 93.1 to 526.4 ps; FF below 90% of SS and TT between them on 284 of 288 outputs
    func constraints check_setup: clean
    shift constraints constant ports: gpt_req_id[3]=0 gpt_req_id[4]=0 ptw_req_id[3]=0 ptw_req_id[4]=0 rst_n=1 rst_reg_n=1 test_mode=1
    shift constraints check_setup: clean
    0 failures

The shift constraints hold ``test_mode`` and the resets, and leave
``scan_en`` free, so the clock gates pass the clock in that session and
every register behind them is timed.

Earlier releases
----------------

Releases 1.2 (route-06) and 1.3 (route-07) had the same pins, budgets and
views, with the shift constraints holding ``scan_en`` at 1. Release 1.4
(route-08) wrote no hand-off views. What the top sees differently:

=======================================  ======================  ======================  ======================
figure                                   route-06                route-07                route-11
=======================================  ======================  ======================  ======================
``clk`` mean insertion at SS, TT, FF     387.5, 304.6, 257.6 ps  390.4, 306.3, 258.4 ps  388.3, 306.5, 259.6 ps
``clk`` skew at SS, FF (``check-skew``)  77.9, 64.7 ps           54.7, 45.1 ps           69.0, 53.6 ps
port registers from the mean at SS       47.5 ps                 24.7 ps                 38.1 ps
``clk_reg`` insertion at SS              77.2 ps                 86.5 ps                 80.1 ps
clock slew at TT, worst pin              34.8 ps                 58.5 ps                 56.1 ps
power on the workload at TT              72.8 mW                 68.4 mW                 68.3 mW
static drop, VDD and VSS                 1.79, 1.92%             1.91, 1.74%             1.81, 1.73%
unconstrained endpoints, shift SDC       7,639                   8,721                   0
=======================================  ======================  ======================  ======================
