cts-02: clock-tree trials after cts-01
======================================

Three trials of the clock-tree stages on the placed database of the same RTL
and placement flow as place-03 (58,336 cells, +7.1 ps at SS with ideal
clocks), built with eight threads. Each ran the scripts of the working tree
between cts-01 and cts-03, which were not committed at the time; the
machine that ran them was replaced before their logs were kept, so only the
figures that were read off the logs then are given here, and no tool lines.

Trial a: stock tree, leaf balancing only
----------------------------------------

The stock tree, with the macro clock pins hung on the leaf level as in
cts-01, then delay chains in front of each early leaf group.

* Gating checks failed at -345 ps at SS: the tree builder gives each clock
  gate an H-tree of its own, three levels deep even for 64 registers within
  15 um, so a gate's clock pin is about 130 ps ahead of its registers once
  the leaf groups under it are delayed, and the enable path loses that time.

Diagnosis: a gate must be delayed as a unit with its registers, and its
subtree must be shallow.

Trial b: gated branches flattened, no branch buffer
---------------------------------------------------

Each gated subtree replaced by one ``BUFx4f`` for each run of at most 24
registers in order of x, all driven by the original ``ICGx1`` gate.

* The gated groups reached up to 666 ps at SS: an ``ICGx1`` driving up to six
  leaf buffers spread over up to 90 um was too weak.

Diagnosis: a gate with more than one run needs a stronger cell and one
branch buffer at the middle of its registers.

Trial c: gated branches with branch buffers, leaf balancing
-----------------------------------------------------------

As trial b, with gates of more than one run upsized to ``ICGx4`` driving a
``BUFx12f`` branch buffer at the centroid of their registers, and leaf
balancing to a target 50 ps below the latest group with a tolerance of
15 ps (``BUFx4f`` delay cells, about 22 ps each).

=====================================  ==========================
figure                                 SS
=====================================  ==========================
leaf group means before balancing      352.7 to 530.5 ps
leaf group means after balancing       465.6 to 530.5 ps
delay buffers inserted                 1,994
setup WNS after the tree               -58 ps
setup WNS after 508 repair moves       -20.6 ps, 1,857 endpoints
=====================================  ==========================

The worst setup paths ended at a clock gate's enable
(``clone_1_tlb_flags.g_group[7].gate.icg/ENA``) and at the ``tlb_flags``
and ``data_queue`` registers. Repair moved slowly, a few moves a minute.

Diagnosis: the spread of 50 ps left the group means 65 ps apart, which with
the spread inside each group is above the 80 ps skew target, and 1,994
delay cells, one chain for each early group, cost area and repair time. The
next run (cts-03) narrows the spread to 30 ps with a tolerance of 10 ps and
first puts shared delay in front of the highest tree cell whose whole
subtree is early, so that one chain serves many groups.

Not measured in these trials: skew over single pins after repair, hold
repair, routing.
