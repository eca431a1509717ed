route-12: release 1.5's flow from an empty build folder
=======================================================

route-12 is one ``make signoff`` on a clean checkout of 8a16c90 with an
empty build folder, at eight threads, beside a CI run for its first 21
minutes. 8a16c90 has every flow input of release 1.5 (route-11), whose
build was pieced together from route-10's stages and three later commits.
route-12 shows that the committed flow rebuilds a signed-off block from
nothing::

    SIGNOFF PASS smiltene_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass slow  min 364.5 ps, max 433.3 ps, skew 68.8 ps (limit 80 ps)
    pass fast  min 242.9 ps, max 296.4 ps, skew 53.5 ps (limit 80 ps)
    own checks passed: check-floorplan check-slvt check-skew check-gds-layers scan-shift four-state
    BLOCK PASS: signoff and own checks

Its ``record`` check passed against route-11's figures in
``runs/signoff.csv``.

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis to tree      1,346 s    as route-08 and route-10: tree stage skew 42.7
                                  ps, setup +2.7 ps, hold +3.5 ps, 62,256 cells
global route           616 s      setup -151.7 ps after the incremental route
detailed route         1,461 s    0 violations, with its extraction
first ECO round        1,809 s    setup -165.2 ps on the routed extraction, as in
                                  route-08; core skew 82.9 to 67.6 ps (100
                                  drivers to RVT, 8 to SLVT); 130 cells changed;
                                  every signal net routed again to 0 violations
second ECO round       1,678 s    setup -6.1 to +0.3 ps; skew 67.3 ps (3 drivers
                                  to SLVT); 16 cells changed
trim                   193 s      setup -5.7 to +8.3 ps, 16 swaps on 14 cells
final, GDS             183 s      62,657 cells
=====================  =========  ====================================================

That is 2 hours 1 minute of stage time. The first ECO round's view read
-165.2 ps as route-08's did (route-10: -163.7 ps), so detailed route took
route-08's outcome rather than route-10's. Sign-off and the own checks on its final database:

==================================  ===========  ===========
figure                              route-11     route-12
==================================  ===========  ===========
setup at SS, hold at FF             +4.8, +2.3   +6.7, +2.1
                                    ps           ps
core skew at SS, FF (check-skew)    69.0, 53.6   68.8, 53.5
                                    ps           ps
port skew, clock slew at TT         38.1, 56.1   38.0, 57.3
                                    ps           ps
mean clock arrival at SS            388.3 ps     388.1 ps
power on the workload at TT         68.29 mW     68.29 mW
worst static drop                   1.81%        1.81%
SLVT cells                          0.87%        0.86%
==================================  ===========  ===========

Not run: ``make handoff`` and the DRC windows beyond the 76 that sign-off
draws. Release 1.5 stays route-11, whose figures the documents carry.
