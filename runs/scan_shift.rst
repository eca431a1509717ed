Scan shift simulation
=====================

``make scan-shift`` writes the Verilog netlist of a database with OpenROAD
and simulates it with Verilator. The cell models are derived by Yosys from
the SS Liberty files, and ``tb/scan_shift/models.v`` adds the ICGx1 clock
gate and SRAM stubs that hold the read data low. The bench holds
``scan_en``, ``test_mode``, ``rst_n`` and ``rst_reg_n`` high and leaves the
functional inputs open. Every chain gets its own pseudo-random pattern, and
each cycle pulses ``clk`` and ``clk_reg`` once, 1 ns apart, in alternating
order. A chain that crossed from one clock to the other would then lose a
stage in every other cycle.

A bit driven on ``scan_in[i]`` before clock edge k must appear on
``scan_out[i]`` after edge k + L - 1, where L is the chain length in
``scan_chains.txt``. The bit comes back inverted when L is odd, because the
stitch takes every SI from the QN of the flop before. The run fails on a
wrong bit, on an X or Z once the chain is full, on a missing or unreadable
report, netlist or response, and on a chain count other than
``SCAN_CHAINS``. ``SCAN_SIMULATOR=icarus`` runs the same bench four-state in
Icarus. This is slower but shows X directly, whereas Verilator starts every
flop at a random value.

Run on the placed database
--------------------------

The database was ``build/smiltene_tlb/7_placed.odb`` with the
``scan_chains.txt`` of the same stitch run, and the scripts were those of the
working tree of commit 869125f with the scan shift files added::

   make scan-shift SCAN_ODB=build/smiltene_tlb/7_placed.odb

The run shifted 3,193 cycles, which is twice the longest chain plus 64, with
seed 1. It passed in 114 s on 4 build jobs. Of that time, writing the netlist
took 1 s and the cell models 3 s. Verilator took 109 s, 85 s to verilate and
20 s to compile the C++, and the simulation itself 0.2 s. The C++ is
compiled at -O0 because the optimized compile took 174 s in a trial.

=====  ========  =====  ====================  =============  ============
chain  clock     flops  first bit back after  bits compared  polarity
=====  ========  =====  ====================  =============  ============
0      clk       1,564  1,564 cycles          1,630          not inverted
1      clk       1,565  1,565 cycles          1,629          inverted
2      clk       1,564  1,564 cycles          1,630          not inverted
3      clk       1,565  1,565 cycles          1,629          inverted
4      clk       1,564  1,564 cycles          1,630          not inverted
5      clk       1,565  1,565 cycles          1,629          inverted
6      clk       1,565  1,565 cycles          1,629          inverted
7      clk_reg   78     78 cycles             3,116          not inverted
=====  ========  =====  ====================  =============  ============

The same command with ``SCAN_SIMULATOR=icarus SCAN_BUILD=build/scan_shift/icarus``
passed with the same table in 494 s, 474 s of it in the simulation. Every
``scan_out`` was X until its chain had filled (the first 1,564 response lines
hold an X), because the flops start at X in Icarus.

Failing runs
------------

Three copies of the netlist in ``build/scan_shift`` were run with
``scripts/scan_shift.py --netlist``, one bad edit each:

``swapped.v``
   The SI nets of chain 3's flops 200 (``instruction_port.entry[1][5]_reg``)
   and 900 (``outstanding.fetch_key[16]_reg``) are exchanged. This leaves a
   chain of 199 + 666 = 865 flops and a loop of 700.

``cut.v``
   The SI pin of chain 5's flop 1,000 (``g_tlb_way[3].channel.hit_data[30]_reg``)
   is left open.

``crossed.v``
   Chain 0's flop 800 (``data_queue.g_slot[9].stored_word[72]_reg``) is
   clocked from ``clk_reg`` in place of its gated ``clk``.

Every run exited with status 1, and the other seven chains passed in each.
The failing lines were::

   chain 3: scan_out[3] is 0 at cycle 1564, expected 1 (scan_in[3] of cycle 0, inverted), 793 of 1629 bits wrong; the chain gives scan_in back after 865 cycles, inverted
   chain 5: scan_out[5] is 0 at cycle 1564, expected 1 (scan_in[5] of cycle 0, inverted), 836 of 1629 bits wrong; the output is no delayed copy of scan_in
   chain 0: scan_out[0] is 1 at cycle 1565, expected 0 (scan_in[0] of cycle 2), 400 of 1630 bits wrong; the output is no delayed copy of scan_in

In Icarus the cut chain stopped at the first full cycle::

   chain 5: scan_out[5] is x at cycle 1564

A chain report cut after chain 6, a missing database and a missing netlist
each stopped the script before simulation::

   scan shift failed: build/scan_shift/seven_chains.txt lists chains [0, 1, 2, 3, 4, 5, 6], expected 0 to 7
   scan shift failed: no database build/smiltene_tlb/final.odb
   scan shift failed: no netlist build/scan_shift/missing.v

What was not run
----------------

``final.odb``, the default ``SCAN_ODB``, did not exist yet, so no netlist
with a clock tree or routing repair was simulated. The simulation has zero
delay, so hold on the shift paths is left to timing in shift mode. Capture
cycles with ``scan_en`` low were not simulated. The bench checks each
chain's length and polarity, not that its flops are in the order the report
lists. Only ``ICGx1_ASAP7_75t_R`` has a model, so a netlist with any other
clock gate fails to build until one is added.
