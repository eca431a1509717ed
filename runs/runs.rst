Runs
====

Each row is one flow run that decided something. Setup figures are at SS
with 5% OCV and 30 ps of uncertainty, hold figures at FF with 8 ps, both with
ideal clocks until the clock tree is built. Overflow and DRC are given once
global and detailed routing exist. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-01
     - 8942fd4
     - placed
     - -160.6
     - -75.6
     - +10.0
     - not routed
     - not routed
     - 78,965
     - 10,821.5
     - ``place_01_first.rst``
   * - place-02
     - cdece66
     - placed
     - +12.6
     - 0
     - +9.9
     - not routed
     - not routed
     - 58,649
     - 8,482.6
     - ``place_02_depth8.rst``
   * - cts-01
     - trial
     - clock tree
     - +0.06 before hold repair
     - not read
     - +5.0
     - not routed
     - not routed
     - about 67,500
     - not read
     - ``cts_01_trial.rst``
   * - place-03
     - 3b50c90
     - placed
     - +7.1
     - 0
     - +10.0
     - not routed
     - not routed
     - 58,336
     - 8,398.7
     - ``place_03_clean.rst``
   * - cts-02
     - trial
     - clock tree
     - -20.6 (trial c)
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - ``cts_02_trials.rst``
   * - cts-03
     - 88d02b8
     - clock tree, balanced and repaired
     - +2.6
     - 0
     - -22.9
     - not routed
     - not routed
     - 71,358
     - not read
     - ``cts_03_balanced.rst``
   * - route-01
     - 09b850f
     - routed, filled, GDS
     - -50.4 (-25.3 at sign-off)
     - -2.94
     - -19.2
     - 0 (global route)
     - 0 (detailed route)
     - 77,361
     - 9,976.9
     - ``route_01.rst``
   * - place-04
     - f2913f1
     - placed (frozen RTL, density 0.50)
     - +3.0
     - 0
     - +10.5
     - not routed
     - not routed
     - 59,048
     - 8,464.3
     - ``place_04_density.rst``
   * - cts-04
     - f2913f1
     - own clock tree on place-04, balanced and repaired
     - +2.0
     - 0
     - +1.2
     - not routed
     - not routed
     - 63,365
     - not read
     - ``cts_04_own_tree.rst``
   * - route-02
     - 2704598
     - cts-04 routed, ECO, filled, GDS
     - -57.1
     - -0.40
     - +3.0
     - 0 (global route)
     - 0 (detailed route)
     - 63,794
     - 9,266.7
     - ``route_02.rst``
   * - route-03
     - 316b57e
     - changed RTL from an empty build folder, global route (stopped in detailed route)
     - -76.7
     - -6.89
     - -1.9
     - 0 (global route)
     - not routed
     - 64,949
     - not read
     - ``route_03.rst``
   * - route-04
     - 6b82192
     - release run from an empty build folder: GDS, sign-off, hand-off
     - -1.3
     - -0.003
     - +2.9
     - 0 (global route)
     - 0 (detailed route and deck)
     - 65,727
     - 9,473.7
     - ``route_04.rst``
   * - eco-02
     - 12b927b
     - route-04's routed database, ECO with a placement estimate under the SPEF, final stage
     - -85.9 (flow)
     - -1.15 (flow)
     - +3.0
     - 0 (global route)
     - 0 (ECO route)
     - 65,725
     - 9,476.3
     - ``route_04.rst``
   * - eco-03
     - ec142cd
     - route-04's routed database, ECO with a 10% slew and capacitance margin, final stage, sign-off of slack and slew
     - +12.1
     - 0
     - +2.9
     - 0 (global route)
     - 0 (ECO route)
     - 65,752
     - 9,475.6
     - ``route_04.rst``
   * - route-04c
     - ec142cd
     - route-04's ECO database with the port buffer names of the fixed flow, final stage, sign-off
     - -1.3
     - -0.003
     - +2.9
     - 0 (global route)
     - 0 (sign-off deck)
     - 65,727
     - 9,473.7
     - ``route_04.rst``
   * - place-05
     - a1d6cb6 and a trial script
     - placed
     - +1.4
     - 0
     - +9.5
     - not routed
     - not routed
     - 60,603
     - 8,631.2
     - ``place_05_seeds.rst``
   * - eco-04
     - b8e0d95 (slew step)
     - route-04's routed database, ECO with driver sizing on routed slew misses, final stage, sign-off
     - -8.8
     - -0.041
     - +2.9
     - 0 (global route)
     - 0 (ECO route)
     - 65,752
     - 9,475.8
     - ``eco_04_rounds.rst``
   * - eco-05
     - trial
     - as eco-04 with setup repaired to a 20 ps margin, sign-off of slack and slew
     - -12.2
     - -0.049
     - +2.9
     - 0 (global route)
     - 0 (ECO route)
     - 65,753
     - 9,476.7
     - ``eco_04_rounds.rst``
   * - eco-06
     - b8e0d95
     - eco-04 and a second ECO round on its extraction, sign-off of slack and slew
     - +12.1
     - 0
     - +2.9
     - 0 (global route)
     - 0 (ECO route)
     - 65,754
     - 9,476.0
     - ``eco_04_rounds.rst``
   * - route-05
     - a1d6cb6 to droute, f4a1192 from the ECO on
     - release 1.1: final database, GDS, sign-off run and hand-off views
     - -2.8
     - -0.003
     - +2.2
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 65,605
     - 9,460.5
     - ``route_05.rst``
   * - eco-07
     - f4a1192
     - route-05's final database, a third ECO round (pin swap left unrouted), final stage, sign-off of slack and slew
     - +15.3 (not trusted)
     - 0
     - +2.2
     - 0 (global route)
     - 0 (nothing routed again)
     - 65,605
     - 9,460.5
     - ``route_05.rst``
   * - eco-08
     - 69d4b74
     - as eco-07 with the swapped gate's nets routed again, sign-off of slack, slew, routing and LVS
     - -4.6
     - -0.007
     - +2.2
     - 0 (global route)
     - 0 (ECO route)
     - 65,605
     - 9,460.5
     - ``route_05.rst``
   * - eco-09
     - 3fccd8b
     - route-05's routed database, both ECO rounds with setup repaired by sizing on the routed wires, final stage, sign-off of slack, slew, routing and LVS
     - +15.1
     - 0
     - +1.9
     - 0 (global route)
     - 0 (ECO route)
     - 65,608
     - 9,461.0
     - ``eco_09_sizing.rst``
   * - route-06
     - 06a63b9 to droute, 66b5bac from the ECO on
     - release 1.2: final database, GDS, sign-off run (SIGNOFF PASS), own checks and hand-off views
     - +11.4
     - 0
     - +2.9
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 65,750
     - 9,475.8
     - ``route_06.rst``
   * - clean-12
     - 1fe8301
     - release 1.2 again from an empty build folder (``make gds``), then the power check alone: 72.774 mW, clock network 9.577 mW
     - -1.2 (flow's final STA)
     - -0.001
     - +3.0
     - 0 (global route)
     - 0 (detailed route)
     - 65,608
     - 9,461.0
     - ``cts_05_chain_leaves.rst``, ``groute_repeat.rst``
   * - groute-repeat
     - 1fe8301
     - clean-12's tree database through global route, twice alone at one and eight threads and twice as a whole stage: identical guides and figures
     - -42.8
     - -0.367
     - -12.0
     - 0
     - not routed
     - 65,472
     -
     - ``groute_repeat.rst``
   * - place-p1
     - 1fe8301 with trial scripts
     - placed without the placer's kept buffers (``-keep_resize_below_overflow 0``)
     - -102.9
     - -21.1
     - +9.7
     - not routed
     - not routed
     - 61,152
     - 8,886.9
     - ``cts_05_chain_leaves.rst``
   * - cts-05
     - 1fe8301 with trial scripts (t5)
     - tree stage with leaves cut from chain runs and sized by load: skew 39.7 ps at SS, 235 balancing and 697 hold buffers (142 on scan inputs)
     - +0.5
     - 0
     - +3.7
     - not routed
     - not routed
     - 62,829
     -
     - ``cts_05_chain_leaves.rst``
   * - route-07
     - 8acb631
     - release 1.3: one ``make signoff`` from an empty build folder (SIGNOFF FAIL on record alone, every own check passed), then ``make handoff``
     - +7.7
     - 0
     - +2.3
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 62,683
     - 9,049.9
     - ``route_07.rst``
   * - route-07b
     - f31919a
     - release 1.3 without the replay gates: stopped in the first ECO round, 132 shorts left after three route attempts
     - -27.1 (routed, before the ECO)
     - -0.957
     - -2.4
     - 0 (global route)
     - 132 (ECO route)
     -
     -
     - ``route_07.rst``
   * - route-08
     - 10db3c2
     - release 1.4: ``make`` from an empty build folder, ``signoff run --record`` at e980ad5, then ``make signoff`` at 6746df4 on the same folder (SIGNOFF PASS, 29 passed; own check-skew failed at 83.9 ps)
     - +1.6
     - 0
     - +1.7
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 62,650
     - 9,048.6
     - ``route_08.rst``
   * - groute-08b
     - 10db3c2 with a trial script
     - global route on route-08's tree database with a second repair pass after the incremental route
     - -41.9
     - -0.042
     - +5.4
     - 0
     - not routed
     -
     -
     - ``route_08.rst``
   * - route-09
     - 03c5581
     - up to three repair passes at global route, from an empty build folder; stopped in detailed route
     - +0.1
     - 0
     - +5.4
     - 0
     - not finished
     -
     -
     - ``route_08.rst``
   * - route-10
     - 7879867, ECO rounds at 76e62bf to d4fc5b8
     - ``make`` from an empty build folder to detailed route (every stage up to the tree equal to route-08's); core skew 82.1 ps on the routed extraction; every first ECO round stopped in its route (DRT-1231, then FLW-0075), route-08's own ECO stage too
     - -163.7 (routed, before the ECO)
     - -2.954
     - -10.7
     - 0 (global route)
     - 0 (detailed route), 7,330 (ECO route)
     -
     -
     - ``route_10.rst``
   * - route-11
     - route-10's stages to detailed route, ECO rounds at a3f30b2, trim at 934334e
     - release 1.5: every signal net routed again in each ECO round; ``signoff run --record`` at 934334e, then ``make signoff`` at 55220dc (SIGNOFF PASS, 29 passed; every own check passed, core skew 69.0 ps)
     - +4.8
     - 0
     - +2.3
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 62,664
     - 9,049.8
     - ``route_11.rst``
   * - route-12
     - 8a16c90
     - ``make signoff`` from an empty build folder (SIGNOFF PASS, 29 passed, ``record`` against route-11; every own check passed, core skew 68.8 ps)
     - +6.7
     - 0
     - +2.1
     - 0 (global route)
     - 0 (detailed route, ECO rounds and deck)
     - 62,657
     -
     - ``route_12.rst``

The ECO stage's two trials are in ``eco_01_rounds.rst``.

Sign-off runs are recorded apart: signoff-01, the whole run on route-01, and
signoff-02, the rerun of the checks that the final-stage fixes touched, are
in ``signoff_01.rst``, and the project's own checks on route-01 in
``own_checks_final.rst``. The runs for the design review's findings DR-7,
DR-8 and DR-11 are in ``review_runs.rst``.
