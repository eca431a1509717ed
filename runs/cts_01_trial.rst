cts-01: first clock-tree trial
==============================

A trial of the clock-tree stage (``flow/cts.tcl``) on a copy of the place-02
database. It builds the stock tree, not the plan's trunk and balanced arms,
which is still to be written. The twelve SRAM clock pins are taken off ``clk``
for the build and each is then hung, through a buffer of the leaf cell type,
on the net of the nearest ungated leaf buffer. Clock wires are estimated on
M5. Leaf clusters hold at most 24 sinks within 40 um.

Figures
-------

Latencies are the minimum and maximum over the 10,980 register clock pins and
the 12 macro clock pins, clock gates excluded, before timing repair.

=================================  ====================  ====================
figure                             SS                    FF
=================================  ====================  ====================
insertion, min to max              359.8 to 486.3 ps     211.4 to 286.8 ps
core skew                          126.5 ps              75.4 ps
macro clock pins                   378.1 to 400.9 ps     220.9 to 249.0 ps
=================================  ====================  ====================

Both targets are missed at SS: insertion is above the planned 300 ps and
skew above the 80 ps limit. ``report_clock_skew`` reads 250.8 ps at SS
because it pairs a flop with a clock gate's own clock pin, so our own
minimum and maximum over register and macro pins are quoted instead.

After the tree, 297 setup endpoints failed (WNS -73 ps) and repair reached
+0.06 ps. Hold then failed at 4,919 endpoints (WNS -131 ps, mostly scan
inputs), and repair took 7,123 hold buffers to reach +5.0 ps. The setup slack
after hold repair was not measured before this record was written.

Diagnosis
---------

The tree builder puts the 96 clock gates on their own branch and balances the
gated and free branches only coarsely, with 26 delay buffers. The macro pins
land inside the flops' range, so hanging them on the leaf level works. The
hold buffer count follows from the skew. The next attempt is the plan's own
trunk to the centre with balanced arms and the leaf nets listed to the tree
builder, so that gated branches are balanced too.

Not checked: the ``make cts`` rule end to end (the trial ran the script
through a wrapper on the copy), routing, and skew after repair.
