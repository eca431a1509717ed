route-08: release 1.4, repairs at the ports
===========================================

route-08 lays out the change of 10db3c2: the ten ready and valid outputs of
the core domain and ``reg_ack`` gated by their synchronized resets, a park
decided in a retire cycle taken as woken, and ``scan_en`` timed in shift
mode. ``make`` ran on a clean checkout of 10db3c2 with an empty build
folder at eight threads, beside the bench work and the trials below, and
went through to the GDS. The run is release 1.4.

.. image:: route_08.png

``signoff run --record`` on that build folder, with the checkout moved to
e980ad5 (the new bench checks and documents, every flow input as at
10db3c2), gave::

    SIGNOFF PASS smiltene_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, because three of the recorded figures had
moved by more than 2%. Timing ``scan_en`` in shift mode, with the clock
gates now passing the clock there, raised the timed endpoints from 47,953
to 59,838 and the excepted endpoints from 600 to 776. ``make signoff`` then
ran on the same folder at 6746df4, which adds only those figures. It found
every stage current, ran no stage again, and ran sign-off and the own
checks::

    SIGNOFF PASS smiltene_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL slow  min 360.1 ps, max 444.0 ps, skew 83.9 ps (limit 80 ps)
    own checks failed: check-skew
    BLOCK FAIL: signoff or an own check failed, see above

So route-08 is not signed off: the own check of core skew, macro clock pins
included, read 83.9 ps at SS against the 80 ps of the requirements (58.7 ps
at FF), while sign-off's ``clocks`` check passed with its own skew figure of
81.3 ps. The cause was not traced. It is also not one ``make signoff`` from
an empty folder: the build came from ``make`` at 10db3c2 and the sign-off
from ``make signoff`` at 6746df4, which changes no input of any stage.

Flow
----

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis              166 s      57,545 cells, 11,064 flops, 101 clock gates
floorplan, scan, grid  134 s
global placement       903 s
stitch, repair         373 s      setup +0.3 ps, hold +9.9 ps, 60,303 cells, 0.46%
                                  SLVT; chains of 1,568 to 1,569 flops and 78
tree, cts              703 s      skew 42.7 ps SS and 35.1 ps FF, insertion 350.0
                                  to 392.6 ps SS; setup +2.7 ps, hold +3.5 ps;
                                  62,256 cells
global route           1,388 s    no overflow; the repair ended at +0.6 ps in the
                                  resizer's view, then setup -151.7 ps and TNS
                                  -8.0 ns after the incremental route; 62,545 cells
detailed route         3,335 s    0 violations after the last round
first ECO round        2,388 s    setup -165.2 ps and 64 slew pins on the routed
                                  extraction; one sizing pass from -176.6 to
                                  +0.2 ps; 175 cells changed, 2,363 nets routed
                                  again
second ECO round       2,315 s    setup -10.9 ps, hold -11.8 ps on the first
                                  round's extraction; 12 cells changed, 306 nets
                                  routed again, setup +0.2 ps, hold +3.1 ps
final, GDS             374 s      62,650 cells, 9,048.6 um2; setup -10.6 ps, hold
                                  +2.9 ps on the flow's extraction
=====================  =========  ====================================================

That is 3 hours 23 minutes of stage time, against 84 minutes for route-07.
Detailed route and the ECO rounds shared the machine with route-09 and the
trials, and took two to three times as long as before.

The worst setup path on the flow's final extraction is an input into the
purge queue through two hold buffers (``inv_req_addr[5]`` to
``purge_engine.queue[0][39]_reg``, -10.6 ps). Sign-off's own extraction and
timing give the block +1.6 ps at SS.

Global route and the extra repair passes
----------------------------------------

After global route, the repair reached +0.6 ps, and its incremental route
then moved nets of the S1 purge decode onto detours on M2 to M4. One net
with a 50 um bounding box had 218 um of guides, and the path from the decode
flop into ``g_tlb_way[0].channel.purge_hit_reg`` read -151.7 ps::

    [INFO RSZ-0094] Found 1008 endpoints with setup violations.
        final |       1 |      92 |        6 |      0 |    10 |    +0.0% |    0.593 |    -5066.4 |        0.0 |      0 | ...
    setup_wns_slow_ps      -151.7
    setup_tns_slow_ps      -8004.2

groute-08b ran the stage again on route-08's tree database with a second
repair pass on the new routes. The first pass gave the same -151.7 ps, so
the stage repeats exactly at six threads too, and the second pass ended at
-41.9 ps with one endpoint failing. route-09 (03c5581) put up to three such
passes into the flow and ran from an empty folder. Its tree stage equalled
route-08's, and its global route ended at -151.7, -41.9 and +0.1 ps after
the three passes. route-08's ECO rounds had closed the same start by sizing
alone in the meantime, so route-09 was stopped in detailed route to leave
the machine to the release, and the flow went back to one pass (e980ad5).

Sign-off
--------

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           pass    setup +1.6 ps at SS, +125.2 ps at TT, +190.5 ps at FF; hold
                        +1.7 ps at FF, +7.0 ps at TT, +11.2 ps at SS; shift setup
                        +4.88 ns at SS with ``scan_en`` timed, hold as in func
clocks          pass    clock slew 57.2 ps at TT, port skew 47.5 ps (limit 50),
                        skew 81.3 ps, mean arrival 388.3 ps SS, 306.5 ps TT,
                        259.7 ps FF
power           pass    68.31 mW on the workload at TT, clock network 5.49 mW,
                        macros 50.79 mW
ir              pass    1.81% (12.7 mV) on the worst rail
drc             pass    0 violations on the 76 of 378 windows drawn
lvs, routing    pass    0 router violations, 699,697 um of wire, 809,843 vias
mutants         pass    28 of 30 (survivors 9 and 31), 20 of 20 in control logic
record          pass    against the figures written by the run above
==============  ======  ==============================================================

Own checks: floorplan and chains pass, SLVT 0.83%, no shape on a removed
layer, scan shift through 8 chains in 3,201 cycles, and the four-state run
pass. ``check-skew`` fails at 83.9 ps at SS.

Survivor 31 is new in this draw (``tlb_state.sv:154``, a PLRU bit of a fill
inverted). It has no better test yet.

Not run or not checked
----------------------

- ``make handoff`` was not run on route-08, so the hand-off views of this
  release, and the count of unconstrained endpoints in the written shift
  SDC, were not checked.
- ``make enable-slack``, ``make hold-classes``, ``make power-classes`` and
  ``make macro-paths`` were not run on route-08.
- 302 of the 378 DRC windows.
- route-09 past global route.
