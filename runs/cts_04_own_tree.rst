cts-04: our own clock tree
==========================

The stock tree builder treated the 97 clock gates as macro sinks and gave
them a trunk of their own from the pin, so gated and free registers shared
no tree cell, and cts-03 rebuilt each gated branch as runs of up to 24
registers in order of x on one ``BUFx4f``. That gave the gated branches two
more levels than the free ones, leaves up to 90 um long, 257.7 ps of clock
slew at TT and about 30 ps of hold pessimism on every path between a gated
and a free register (route-01, signoff-01). ``flow/cts.tcl`` now builds the
whole tree itself, as the specification's section Clocking describes: an
unloaded trunk from the pin to the centre, mirrored east and west arms, four
regions, sub-regions, branches of at most 10 leaves within 50 um, and leaves
of at most 16 registers within 24 um. A gated leaf is driven by its own clock
gate (``ICGx4``), cloned once for each further cluster of the gate's
registers, and a free leaf by a ``BUFx4f``, which has the same delay and
slew. Each SRAM clock pin has a ``BUFx6f`` at the leaf level.

The tree was tried on two placements of the frozen RTL: probe A on route-01's
placed database, and probe B on a new placement at a density of 0.50
(place-04). Both are uncommitted side runs with this commit's scripts.

Probe A, the tree alone, on placement estimates::

    [INFO FLW-0054] clk: 1400 leaf drivers for 3317 free registers, 96 gates with 915 clones, 12 macros
    [INFO FLW-0055] clk trunk of 2 stages over 229.884 um
    slow: regs 337.7..410.1 (skew 72.4) macros 364.5..392.1
    worst CLK slews (slow, ps): 51.3 (instruction_queue.g_slot[15].stored_word[23]_reg/CLK)

The slowest clock pin is at 51.3 ps even at SS, against 60 ps at TT. The
spread of 72 ps comes from the wires above the branches (sub-region inputs
257 to 292 ps, branch inputs 296 to 343 ps) and from leaves with few
registers, which are up to 25 ps faster than full ones. A step that moved
early leaf and branch cells down a ladder of weaker cells (``ICGx1`` to
``ICGx4``, ``BUFx2`` to ``BUFx24``) moved 200 to 270 cells a round but left
the register arrivals at 339 to 410 ps, since a weaker cell at a small load
is hardly slower; it was taken out again. The leaf balancing of
``flow/cts_repair.tcl`` then does the work with delay buffers.

Probe B, the cts stage (tree, leaf balancing, setup and hold repair)::

    [INFO FLW-0054] clk: 1607 leaf drivers for 3317 free registers, 96 gates with 1119 clones, 12 macros
    [INFO FLW-0051] shared delay: 18 buffers in front of tree cells
    [INFO FLW-0046] balance round 4: groups 373.1 to 414.9 ps, target 384.9 ps, 2 of 1607 groups early
    [INFO FLW-0047] inserted 906 delay buffers
    [INFO RSZ-0046] Found 1806 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1591 hold buffers.

The hold buffers now include the kit's ``HB`` delay cells, which the
platform's bar on fractional drives had kept out and which the flow frees
for hold repair alone.

=====================================  =====================  =====================
after the cts stage, SS and FF         cts-03 (stock tree)    cts-04, probe B
=====================================  =====================  =====================
insertion at SS, min to max            488.9 to 545.7 ps      370.3 to 414.5 ps
macro clock pins at SS                 not reported           376.2 to 400.8 ps
core skew at SS / FF                   56.8 / 42.6 ps         44.1 / 35.2 ps
setup WNS at SS                        not reported           +2.0 ps
hold WNS at FF                         -22.9 ps               +1.2 ps
hold buffers (placement and cts)       10,309                 120 and 1,591
delay buffers                          1,588                  906
cells                                  71,358                 63,365
cts stage time, 8 threads              2,318 s                about 840 s
=====================================  =====================  =====================

``make hold-classes`` counts the hold buffers of a database by the pins
that their chains end on (a chain that ends on pins of two classes counts
for both):

=======================  ===========================  =========================
hold buffers             route-01, final database     probe B after global route
=======================  ===========================  =========================
all                      15,689                       1,869
ending on macro inputs   130                          0
ending on scan inputs    11,913                       1,344
ending on data inputs    5,667                        533
=======================  ===========================  =========================

Insertion is still about 100 ps over the plan's 300 ps: the tree has eight
levels from the pin, each 40 to 55 ps at SS on the M5 wire estimate, and the
balancing raises early groups towards the latest. Skew and hold are the
targets that matter for sign-off and both are met here; insertion stays an
open row. Neither probe was routed: the figures after routing come from the
release run.
