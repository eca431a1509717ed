eco-01: the ECO stage on two routed databases
==============================================

``make eco`` runs one round of repair on the routed database: a separate
session extracts it (``flow/eco_parasitics.tcl``), since extraction drops the
router's patches from the session that runs it, and ``flow/eco.tcl`` reads
that SPEF, repairs slew and capacitance, setup and hold, places the new and
resized cells with every other cell locked, destroys the wires of every net
whose pins changed or moved, and routes them again. The final stage reads
its database. Both trials below are uncommitted side runs.

Trial A, on route-01's routed database (4 threads)::

    [INFO FLW-0070] before  setup_wns_slow_ps        -50.4
    [INFO FLW-0070] before  hold_wns_fast_ps         -19.2
    [INFO RSZ-0038] Inserted 17 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 151 hold buffers.
    [INFO FLW-0071] 376 cells new, resized or moved; 789 nets to route again
    [ERROR DRT-1231] Pin g_tlb_way\[0\].channel.tag\[14\]_reg/D does not have access point

The router stopped in its third round on a flop that the round had not
touched, as the closing notes of the sign-off tool say it can. The stage now
catches that error, destroys the wires of that cell's nets too, and routes
again; the second attempt went through, but 160 faults (55 shorts, 40 corner
spacing, 30 end-of-line keep-out, 21 metal spacing and others) stayed from
the first round to the last, all against wires that the router did not rip
up. The stage now reads its own DRC report after each attempt, destroys the
wires of every net that a fault names, and routes again, up to
``ECO_ROUTE_ATTEMPTS``; if faults remain, it stops with an error. That last
version has not yet run on this database.

Trial B, on the routed probe of route-02 (8 threads, 35 minutes)::

    [INFO FLW-0070] before  setup_wns_slow_ps        -50.5
    [INFO FLW-0070] before  hold_wns_fast_ps         -54.8
    [INFO FLW-0070] before  slew_violations          1928
    [INFO FLW-0071] 130 cells new, resized or moved; 300 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

=========================  ============  ============  ============  ============
figure, on the routed      trial A       trial A       trial B       trial B
extraction                 before        after         before        after
=========================  ============  ============  ============  ============
setup WNS at SS            -50.4 ps      -29.6 ps      -50.5 ps      -3.7 ps
setup TNS at SS            -2.94 ns      -0.16 ns      -9.67 ns      -0.01 ns
hold WNS at FF             -19.2 ps      +3.0 ps       -54.8 ps      +3.0 ps
slew violations            91            50            1,928         1,858
route faults after         0             160           0             0
=========================  ============  ============  ============  ============

Trial C ran the committed stage, which rebuilds the scan enable nets with
the case analysis lifted, on the same routed probe (4 threads, 70 minutes):
191 cells changed, 353 nets routed again, 0 violations after the route, and
the slew violations fell from 1,928 to 112 on the stage's own figures. Its
database has not been through the final stage or sign-off.

The after figures use the routed extraction for old nets and the placement
estimate for new ones; the final stage extracts again. The 1,928 slew
violations of trial B are the SE pins of the clone gates (2.2 ns): the
clones join the scan enable nets after placement, and ``repair_design``
skips nets that case analysis holds constant. The cts stage and the ECO
round now rebuild those nets with the case analysis lifted, as placement
already did; trial B ran before that change.
