cts-03: gated branches, shared delay and leaf balancing
=======================================================

``make cts`` on commit 88d02b8 with eight threads, from a clean build of the
frozen RTL (the placed database equals place-03's: 58,336 cells, +7.1 ps at
SS, +10.0 ps hold at FF with ideal clocks). ``flow/cts.tcl`` builds the stock
tree, rebuilds the gated branches flat with branch buffers and hangs the
macro clock pins on the leaf level; ``flow/cts_repair.tcl`` reads the
constraints again with propagated clocks, balances the leaf groups to a
target 30 ps below the latest group (tolerance 10 ps, ``BUFx4f`` delay cells
of about 22 ps), repairs setup and then hold (5 ps margin). Stage times:
tree 100 s, balancing and repair 2,318 s.

Tool lines
----------

::

    [INFO CTS-0011]  Clock net "clk" for macros has 97 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3317 sinks.
    [INFO FLW-0050] rebuilt 97 gated branches with 387 leaf buffers, 887 buffers removed
    [INFO FLW-0051] shared delay: 259 buffers in front of tree cells
    [INFO FLW-0046] balance round 1: groups 430.2 to 517.7 ps, target 500.5 ps, 536 of 538 groups early
    [INFO FLW-0046] balance round 2: groups 478.5 to 534.7 ps, target 500.5 ps, 137 of 538 groups early
    [INFO FLW-0046] balance round 3: groups 490.5 to 534.7 ps, target 500.5 ps, 0 of 538 groups early
    [INFO FLW-0047] inserted 1588 delay buffers
    [INFO RSZ-0094] Found 1894 endpoints with setup violations.
        0* | ... | -308.147 | ... | clone_1_tlb_flags.g_group\[7\].gate.icg/ENA
    final | ... |    0.885 | ... | instruction_queue.g_slot\[9\].stored_entry\[0\]_reg/D
    [INFO RSZ-0046] Found 5926 endpoints with hold violations.
    final | 0 | 1098 | 0 | +4.4% | -22.919 | -527.537 | instruction_queue.replay_request[50]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Figures
-------

From ``reports/cts.txt``, on placement parasitics with clock wires on M5.
Insertion and skew are over the 10,980 register and 12 macro clock pins of
``clk``; clock gates are not sinks.

=================================  ====================  ====================
figure                             SS                    FF
=================================  ====================  ====================
insertion, min to max              488.9 to 545.7 ps     282.7 to 325.3 ps
core skew                          56.8 ps               42.6 ps
macro clock pins                   497.8 to 515.8 ps     288.5 to 310.9 ps
setup WNS / TNS                    +2.6 ps / 0           +197.1 ps
hold WNS / TNS                     +4.1 ps               -22.9 ps / -502.2 ps
=================================  ====================  ====================

Cells: 71,358 (from 58,336), of which 10,309 hold buffers, 1,588 delay
buffers, 592 dummy loads of the tree builder, 203 tree buffers and 12 macro
clock buffers.

Against the targets: core skew is met at both corners (56.8 ps against 80);
insertion is not (545.7 ps against about 300 ps at SS).

Diagnosis
---------

The full clock path of the worst hold miss (an uncommitted probe that runs
``report_checks -format full_clock_expanded`` on ``8_cts.odb``) shows the
cause of both the insertion and most of the hold buffers. The tree builder
treats the 97 clock gates as macro sinks and builds two trees from the
port: one for the gates (``wire11862``, ``wire11861``, ``clkbuf_0_clk``)
and one for the registers (``delaybuf_24_clk`` to ``delaybuf_28_clk``,
``clkbuf_0_clk_regs``). Each has its own trunk from the west pin to the
centre, so a path from a gated register to a free one shares no clock cell
and gets no reconvergence credit:

::

      15.9   39.9 ^ clkdelay_011863/Y (BUFx4f_ASAP7_75t_L)
      ...
      13.4  343.3 ^ instruction_queue.replay_request[50]_reg/CLK (SDFHx1_ASAP7_75t_L)
       8.0  351.3   clock uncertainty
       0.0  351.3   clock reconvergence pessimism

With the 5% derates on about 300 ps of clock path at FF, that is about
30 ps of hold pessimism on every such path, which the scan paths between
neighbouring flops (Q to SI with no logic) cannot absorb; 5,926 endpoints
failed hold and 10,309 buffers went in. The gated branch itself is deep
(the tree's leaf, the gate, a branch buffer, a leaf buffer), and balancing
raises every free group to the gated groups' depth, so insertion lands at
490 to 546 ps.

``report_clock_skew`` reads 290.9 ps at SS because it pairs a register with
a clock gate's own clock pin (``tlb_flags.g_group[11].gate.icg/CLK``), which
is early by design; the project's figure over register and macro pins is
quoted instead.

Next: one trunk from the pin to the centre shared by the gate and register
trees (the gates' clock pins listed under the same root, or the root buffer
placed by hand and both trees built below it with ``-clk_nets``), which
gives the trunk's reconvergence credit to every path and should remove most
hold buffers; the gated branch kept at two levels below the gate. Not done
in this pass (see the pending row ``clock_insertion``).

Not checked: skew after routing here (see the route-01 record).
