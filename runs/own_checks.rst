Own checks on bad inputs
========================

Three of our checks were run once on a good input and once on a bad one, to
show that each can fail: the GDS layer check (``make check-gds-layers``), the
four-state run (``make four-state``) and the floorplan check
(``make check-floorplan``). Everything ran on the working tree of commit
11c968e with the files of this record added, in ``build/own_checks/``. The
tools were Icarus Verilog 13.0, Yosys 0.69, OpenROAD 26Q2 and the KLayout
0.30 Python module.

GDS layers
----------

The check reads the GDS numbers of M8, M9, V7 and V8 from the LEF/DEF layer
map of the platform's ``asap7.lyt`` (80, 90, 75 and 85) and counts every
shape on those numbers, whatever the datatype, through the whole hierarchy
under each top cell. There is no routed GDS yet, so the inputs were made from
the placed DEF. The DEF was read with the reduced map in ``build/kit/asap7.lyt``
and the kit's cell GDS as macro layouts, and written out as ``clean.gds``. Two
copies then got planted shapes:

.. code-block:: python

   layout.read("build/own_checks/clean.gds")
   top = layout.top_cell()
   for layer, datatype in ((80, 0), (75, 0)):
       top.shapes(layout.layer(layer, datatype)).insert(db.DBox(100.0, 40.0, 101.0, 41.0))
   layout.write("build/own_checks/bad.gds")

   # bad_views.gds: the same on a fresh copy, inside cell views
   layout.cell("fakeram_256x64").shapes(layout.layer(90, 0)).insert(db.DBox(0, 0, 0.1, 0.1))
   layout.cell("INVx1_ASAP7_75t_R").shapes(layout.layer(85, 251)).insert(db.DBox(0, 0, 0.1, 0.1))

``make check-gds-layers GDS=build/own_checks/clean.gds`` passed::

   pass no shape on M8 (80), M9 (90), V7 (75), V8 (85) under smiltene_tlb, 38 layers read from build/own_checks/clean.gds

The bad copies failed with exit status 2 from make::

   FAIL M8: 1 shape on 80/0 under smiltene_tlb
   FAIL V7: 1 shape on 75/0 under smiltene_tlb

   FAIL M9: 10 shapes on 90/0 under smiltene_tlb
   FAIL V8: 5912 shapes on 85/251 under smiltene_tlb

The shape in the macro view counts once for each of the ten 256x64 macros,
and the one in the inverter once for each of its 5,912 placements. The script
was also run directly on inputs that must fail, and each exited with 1:

=====================================  ==================================================
input                                  result
=====================================  ==================================================
missing file                           ``FAIL no GDS at build/own_checks/missing.gds``
3 kB of random bytes                   ``FAIL cannot read ...: Stream has unknown format``
GDS with no cell                       ``FAIL build/own_checks/empty.gds has no top cell``
``--map build/kit/asap7.lyt``          ``FAIL the layer map build/kit/asap7.lyt has no M8, M9, V7, V8``
``--map`` of a missing file            ``FAIL cannot read the layer map /nonexistent.lyt: ...``
=====================================  ==================================================

The script was later rewritten so that it also lists every metal and via
layer that holds a shape, for the hand-off report, and fails on V9 too. It
now counts a shape once in each cell that the top uses, not once per
placement. On a GDS with one M1 and one M8 box in its top cell it gave, with
exit status 1::

   /tmp/bad_m8.gds: smiltene_tlb and 0 cells under it have shapes on M1 M8
   FAIL 1 shapes on M8, above M7

and with the reduced map it still stops with ``FAIL the layer map
build/kit/asap7.lyt has no M8, M9, V7, V8``.

Four-state run
--------------

The bench (``tb/four_state_tb.sv``) holds both resets low for 20 core cycles
with every input at a known value, releases them and runs 2,000 core cycles of
lookups on both ports, walks, descriptor fetches, purges of all eight kinds
and register accesses, with a register reset at cycle 600 and a core reset at
cycle 1,200. Every handshake output is checked between edges on every cycle,
as is the payload of each valid output while it is high. In reset the ten
core-domain handshake outputs and ``reg_ack`` must also be 0. Before
the second clock edge of a reset a flop with a synchronous clear cannot yet be
known, so a reset is judged from that edge on. The SRAMs are the small models
in ``tb/four_state/fakeram.sv``, which start unknown. The kit's own fakeram
model ORs a write into the old word, so it could never write an unknown array.

Icarus parses the RTL, but two defects of Icarus 13 make its RTL run wrong:

- A port connected to an expression that compares a struct member with a
  package parameter is evaluated wrongly.
  ``.op_purge (s1.kind == OP_PURGE_TLB)`` in ``smiltene_tlb`` reads X while
  ``s1.kind`` is 0, so every TLB way compares against an unknown purge flag.
  Through a wire, or with a literal in place of the parameter, the value is
  right.
- ``$isunknown`` of a concatenation returns 1 for known values. The bench and
  the SRAM models use the reduction XOR instead.

Both show up in a few lines:

.. code-block:: systemverilog

   package p;
     localparam logic [2:0] K = 3'd3;
     typedef struct packed { logic v; logic [2:0] kind; logic [7:0] index; } op_t;
   endpackage
   module child (input logic a);
   endmodule
   module m import p::*; ;
     op_t s1;
     child d (.a (s1.kind == K));
     initial begin
       s1 = '0;
       #1 $display("kind %0d: port %b", s1.kind, d.a);    // kind 0: port x
       s1.kind = 3;
       #1 $display("kind %0d: port %b", s1.kind, d.a);    // kind 3: port 0
     end
   endmodule

   // in a module clocked at 1 GHz, with c set to 1 and q to 8'h14 at each falling edge
   always @(posedge clk) if ($isunknown({c, q})) $display("isunknown true for c %b q %b", c, q);
   // prints "isunknown true for c 1 q 00010100" at every edge

The RTL run therefore stalls on unknowns inside the block and fails the
bench's traffic floor (``FAIL too little traffic: 47 and 43 lookups answered,
69 walks, 46 fetches, 2 of 6 purges acknowledged at cycle 2000``). As the
fallback, ``make four-state`` runs the synthesized netlist with the kit's cell
Verilog, the LVT cells renamed to their RVT twins because the kit has Verilog
for RVT only. As a cross-check, the RTL elaborated by Yosys (``proc`` and
``flatten``, no mapping) was run with the same bench. Its handshake outputs
and four payload buses matched the netlist's on every cycle from cycle 8 on,
which covers every cycle that the bench checks. In the first reset the
netlist resolves some outputs a few cycles earlier.

On a copy of the current netlist,
``make four-state FOUR_STATE_NETLIST=build/own_checks/synth_clean.v FOUR_STATE_DIR=build/own_checks/four_state_clean``
passed in 50 s::

   pass no unknown handshake output in 2000 cycles: 160 and 158 lookups answered, 195 walks, 94 fetches, 7 of 10 purges acknowledged, 7 register accesses

Two of the ten purges were cut off by the core reset, and the last was still
running at the end. For the bad input, ``inv_ack_valid <= 1'b0;`` was removed
from the reset branch of a copy of ``rtl/invalidation_engine.sv``, which was
synthesized in place of the original with
``make synth RESULTS=build/own_checks/synth_bad RTL_FILES="..."``. The run on
that netlist failed with exit status 2::

   FAIL inv_ack_valid is X at cycle 2 (2000), rst_n 0, rst_reg_n 0
   FAIL inv_ack_valid is x in reset at cycle 2 (2000)
   FATAL: tb/four_state_tb.sv:424: four-state run failed at cycle 2: 1 outputs unknown, 1 busy in reset

Floorplan check
---------------

The bad databases are copies of ``build/smiltene_tlb/7_placed.odb`` as it
stood before these runs (die 413.69 x 82.62 um). Each was read with
``read_db``, changed by one OpenROAD command and saved with ``write_db``:

.. code-block:: tcl

   # pin: an instruction-port input on the south edge, below its north slot
   place_pin -pin_name itlb_req_valid -layer M5 -location {173.484 0.042} -pin_size {0.024 0.084}
   # macro: the first tag SRAM in R0 (its status set to PLACED for the change, then back to FIRM)
   $inst setOrient R0
   # core: the core 10% narrower, the die unchanged
   $block setCoreArea [odb::new_Rect 2160 2160 370597 80460]

Each was checked with ``make check-floorplan CHECK_ODB=build/own_checks/NAME.odb``.
The good copy passed all eight checks.

==========================  ===============  ==================================================================
input                       failing check    line from the check
==========================  ===============  ==================================================================
good copy                   none             ``floorplan and scan checks passed on build/own_checks/placed.odb``
``FLOOR_UTILIZATION=0.6``   settings         ``FAIL  settings  utilization 0.6, aspect 5.0, channel 15.0, chains 8``
core 10% narrower           utilization      ``FAIL  utilization  55.6% of the core at the start (48 to 52)``
pin on the south edge       pin_sides        ``FAIL  pin_sides  1 wrong, first: {itlb_req_valid on south}``
tag SRAM in R0              macro_row        ``... tag_ram.macro R0 where 'tlb_way[^0-9]*0[^0-9].*tag_ram' MY belongs,
                                             channel of -1.72 um before g_tlb_way\[0\].channel.data_ram.macro``
==========================  ===============  ==================================================================

The R0 macro also failed ``keep_outs`` (172 rows within the halo), because
turning it about the same origin moves its outline east across the way's
channel, where the rows are. Every bad run ended with
``[ERROR FLW-0090]`` and make exit status 2. Note that the utilization setting
only reaches the ``settings`` check. The ``utilization`` check computes the
starting utilization from the netlist and the core, so it needs a changed core.

One more copy showed a hole. With ``ptw_req_valid`` moved into the middle of
the die (``-location {206.844 41.310}``), the check passed, because a pin that
touched neither the west, east nor north edge was taken to be on the south
edge. The pin-side test now has a fourth case for a pin on no edge, and the
same copy then failed::

   pass  outline                die 413.69 x 82.62 um, 5.01:1
   FAIL  pin_sides              1 wrong, first: {ptw_req_valid on inside}
   pass  scan_chains            lengths 1564 1565 1564 1565 1564 1565 1565 78, 11030 scan flops

Not tried
---------

The GDS check has not seen a routed GDS or the output of the ``gds`` target.
The four-state run covered one stimulus seed, functional mode only (scan and
``test_mode`` held at 0) and no delays, and the RTL itself could not be run
four-state under Icarus. The scan-chain and routing-layer parts of the
floorplan check were not given bad inputs.
