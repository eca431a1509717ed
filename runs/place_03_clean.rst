place-03: the placed database from a clean checkout
===================================================

``.ci/run``'s flow half (``make ci-flow``) on a clean checkout of commit
3b50c90, with an empty home folder and a build folder that started empty. Its
RTL and placement flow are those of the current commit, so its figures are
the ones the README quotes. It differs from place-02 only by the two-line
purge fix in the outstanding table.

=============================  ==================  ==================
figure                         place-02            place-03
=============================  ==================  ==================
synthesized cells              57,387              57,108
die (um)                       413.7 x 82.6        411.9 x 82.6
starting utilization           50.0%               50.0%
placed cells                   58,649              58,336
cell area (um2)                8,482.6             8,398.7
utilization after repair       51.0%               50.9%
SLVT share                     0.25%               0.00%
setup WNS / TNS at SS          +12.6 ps / 0        +7.1 ps / 0
hold WNS at FF                 +9.9 ps             +10.0 ps
hold buffers                   199                 198
=============================  ==================  ==================

Stage times on 4 threads: synthesis 150 s, floorplan 29 s, scan swap 24 s,
power grid 86 s, global placement 966 s, scan stitch 26 s, legalization and
repair 215 s. The floorplan check passed every item (outline 4.99:1,
starting utilization 50.0%, twelve macros in order, keep-outs, pin sides,
routing layers M1 to M7, chains of 1,564 or 1,565 flops on ``clk`` and 78 on
``clk_reg``). ``signoff run --early`` passed lock, placement (taps), sdc,
constrained and exceptions in both modes, with 46,454 timed endpoints and ten
exceptions covering 604 endpoints. ``make test`` on a clean checkout of
commit 22d0aaa passed lock, design, bench and mutants.
