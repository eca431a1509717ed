route-01: first routed, filled and streamed block
=================================================

The first pass from the frozen RTL to GDS, from an empty build folder, with
eight threads: ``make tree cts`` (cts-03), then ``make groute droute final
gds``. The scripts and settings are those of commit 09b850f, with two steps
that ran before their last fix was committed: global route ran as a side
run with the adjustments that the commit holds, and its database was taken
into the build folder (the later settings only renamed the repair cap, at
the same 1,000 moves); the first ``make final`` stopped on DPL-0050 and ran
again after the fill fix.

Stage times: synthesis to placement 1,798 s, tree 100 s, balancing and repair
2,318 s, global route with repair about 6,800 s (9 minutes of pin access,
22 of global route, the rest repair), detailed route 4,316 s, fill and
extraction 357 s, GDS 20 s.

Global route
------------

With the first adjustments (0.40 on M2, 0.25 elsewhere), global route still
overflowed after 29 rounds of its congestion iterations, which run on one
thread at about 40 s a round. A probe of three rounds placed all of the 895
overflows on M2, M4 and M6 between x 100 and 140 um, 317 of them in the band
between the macro row and the south edge (y 0 to 20 um), where every
east-west wire runs on those three layers. With 0.30 on M2 and 0.15 on M4
and M6 the overflow was gone after the iterations:

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              624362        246079           39.41%             0 /  0 /  0
    M4              779402        257079           32.98%             0 /  0 /  0
    M6              633441        199096           31.43%             0 /  0 /  0
    Total          4174231       1077909           25.82%             0 /  0 /  0

The first global-route attempt also showed that ``scan_en`` was still one net
from its port buffer to 11,127 loads (``GRT-0281 Net net682 has a large
fanout of 11129 terminals``). Case analysis holds it constant in both modes,
and ``repair_design`` skips constant nets. The global-route stage now lifts
the case analysis for ``scan_en`` and ``test_mode`` while it repairs
(``RSZ-0038 Inserted 573 buffers in 3 nets``; the widest signal net then has
24 loads).

Repair on the global-route estimate took setup from -57.3 ps to -4.9 ps in
1,000 moves, and hold from -49.2 ps at FF over 3,943 endpoints to -19.0 ps
(``RSZ-0064``), after which the incremental route and legalization left
-34.2 ps of setup and -20.5 ps of hold.

Detailed route
--------------

Detailed route on M2 to M7, with M1 for pin access, reached no violation in
ten rounds (35,569, 9,428, 8,143, 632, 114, 24, 21, 17, 17, 0), and
``check_antennas`` found nothing (ASAP7 has no antenna rules).

Figures
-------

=========================  ==============  ==============  ==============
figure                     cts-03          global route    final
=========================  ==============  ==============  ==============
setup WNS at SS            +2.6 ps         -34.2 ps        -50.4 ps
setup TNS at SS            0               -0.41 ns        -2.94 ns
hold WNS at FF             -22.9 ps        -20.5 ps        -19.2 ps
hold TNS at FF             -0.50 ns        -0.25 ns        -0.62 ns
hold WNS at SS             +4.1 ps         +5.3 ps         -22.0 ps
cells (no fill, no taps)   71,358          77,361          77,361
cell area                  not read        not read        9,976.9 um2
utilization of the core    not read        not read        55.47%
rows filled                                                100.00%
=========================  ==============  ==============  ==============

The final figures are OpenROAD's on its own extraction (``reports/final.txt``);
the sign-off figures are in the signoff-01 record.

Diagnosis
---------

The worst setup path at SS ends at ``instruction_queue.rsp_attr[4]_reg``:
it launches at 585.0 ps of clock and captures at 465.7 ps, so about 80 ps
of skew after the 39.4 ps reconvergence credit falls on a path of eleven
cells, and one ``BUFx2`` from global placement (``place8095``) takes 155.8
ps on a long wire. Clock skew after routing is larger than the placement
estimate of cts-03, which is what the tree's two trunks and deep gated
branches cost. The remaining hold misses are scan paths between a gated and
a free branch, as in cts-03.

Not done in this run: an ECO round on the routed database for the last
setup and hold misses, and a clock tree with one shared trunk.
