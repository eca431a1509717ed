route-11: release 1.5, the clock balanced on the routed wires
==============================================================

route-11 finishes route-10's build with the ECO stage of a3f30b2 and the
trim stage of 934334e. The two ECO rounds balance the core clock on the
routed wires by threshold voltage, and they route every signal net again
from its guides, while the clock nets keep their wires. The trim closes
the last setup miss by threshold voltage alone. The run is release 1.5.

.. image:: route_11.png

What ran
--------

route-10 is ``make`` on a clean checkout of 7879867 with an empty build
folder, at eight threads. Its first ECO round stopped in detailed route,
and its stages up to ``10_route`` are unchanged (``runs/route_10.rst``).
The commits after 7879867 change only the ECO stage (``flow/eco.tcl`` and
the settings ``ECO_ROUTE_SIGNALS``, ``ECO_SKEW_TARGET_PS`` and
``ECO_CLOCK_SLEW_PS``), add the trim stage, and change the bench, the
planted-fault generator and documents. So make kept every stage up to
``10_route`` by the content of its inputs, in each step below:

1. ``make signoff`` at a3f30b2 in route-10's build folder ran both ECO
   rounds, the final stage and the GDS. Its sign-off run was stopped, and
   ``signoff run --record`` on the folder was stopped after its ``slack``
   check had failed::

       FAIL  slack        38 of 39 items passed, 137 s
               fail setup/func/SS: -0.004192 ns (at least 0), inv_req_addr[5] to purge_engine.queue[0][39]_reg/D; 1 of 23703 endpoints miss, by 0.004192 ns in all

2. The trim stage was written for that miss (below), and ``make gds
   final-picture`` at 934334e ran the second round's extraction, the trim,
   the final stage and the GDS.
3. ``signoff run --record`` and ``make handoff`` ran on the folder at
   934334e. The first wrote ``runs/signoff.csv``, since the setup and hold
   slacks had moved by more than 2% from route-08's figures.
4. ``make signoff`` ran at 55220dc, which adds only those figures. It found
   every stage current, ran no stage again, and ran sign-off and the own
   checks::

       SIGNOFF PASS smiltene_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       own checks passed: check-floorplan check-slvt check-skew check-gds-layers scan-shift four-state
       BLOCK PASS: signoff and own checks

So route-11 is signed off. It is not one ``make signoff`` from an empty
folder: its stages up to the detailed route came from ``make`` at 7879867,
and the later stages from the commits above.

=====================  =========  ====================================================
stage                  time       result
=====================  =========  ====================================================
synthesis to route     4,096 s    route-10's stages, unchanged: tree stage skew
                                  42.7 ps, setup +2.7 ps; global route setup
                                  -151.7 ps after the incremental route; detailed
                                  route to 0 violations
first ECO round        1,700 s    on the routed extraction setup -163.7 ps, hold
                                  -10.7 ps, 61 slew pins, core skew 82.1 ps; 93
                                  clock drivers to RVT and 7 to SLVT (skew 66.7
                                  ps); one sizing pass from -175.1 to +0.3 ps;
                                  138 cells changed; 62,644 nets routed again,
                                  30,803 violations after the first iteration and
                                  0 after the sixth; setup +0.3 ps, hold +3.0 ps
second ECO round       1,744 s    on the first round's extraction setup -1.3 ps,
                                  hold -8.2 ps, no slew pin, core skew 69.4 ps; 13
                                  clock drivers to SLVT (69.6 ps); sizing to +3.0
                                  ps; 17 cells changed; 62,474 nets routed again,
                                  0 violations after the eighth iteration; setup
                                  +3.0 ps, hold +3.0 ps
trim                   134 s      on the second round's extraction setup -1.3 ps;
                                  9 threshold swaps on 6 cells, +8.2 ps; hold +0.8
                                  ps at FF unchanged
final, GDS             161 s      62,664 cells, 52.56% utilization; setup +8.2 ps,
                                  hold +0.8 ps on the flow's extraction
=====================  =========  ====================================================

That is 2 hours 11 minutes of stage time in all, counting the final stage
and the GDS once, with each round's extraction in its row. The first ECO
round ran beside a CI run of a3f30b2.

Why every signal net is routed again
------------------------------------

On route-10 every first ECO round stopped in its detailed route. So did a
detailed route of ``10_route.odb`` with nothing changed, in a new session
(``runs/route_10.rst``). On that database the router names three
scan-enable pins in turn, each of whose nets was cleared after the error
before the next try::

    [ERROR DRT-1231] Pin outstanding.g_entry\[7\].stored_request\[58\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin outstanding.walk_answer_id\[0\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin g_tlb_way\[2\].channel.va\[19\]_reg/SE does not have access point

The ``SE`` pin of ``SDFHx1`` has an M2 shape across the cell and M1
shapes at its ends. On the first pin, the saved wire reaches the M2 shape
from M3 at 1.197 um into the cell, while the stored preferred access point
lies on M1 at 0.225 um. The routing session made that joint, and a new
session stops on it; why it cannot take it up was not traced. Two side routes of ``10_route.odb`` in a new session, side by side at
seven threads each, with the wires cleared first, showed what does work:

==============================  ==============  ==============================
wires cleared                   iterations      violations, first and last
==============================  ==============  ==============================
every net                       8, 24 minutes   30,550 to 0, the routing
                                                session's count at every
                                                iteration
every signal net, the clock     8, 22 minutes   31,580 to 0
nets keep theirs
==============================  ==============  ==============================

So each ECO round now clears the wires of every signal net after its
moves and routes them from their guides (``ECO_ROUTE_SIGNALS``). The clock
nets keep their wires unless a round touches them, so the balance that the
round measured on them holds. Each round takes about 28 minutes, against
12 for an incremental route.

Clock skew
----------

``make check-skew`` on the final database with its own extraction::

    pass slow  min 364.7 ps, max 433.7 ps, skew 69.0 ps (limit 80 ps)
               earliest tlb_flags.g_group[3].g_set[7].set_valid[3]_reg/CLK
               latest   outstanding.g_entry[1].stored_request[62]_reg/CLK
    pass fast  min 243.2 ps, max 296.8 ps, skew 53.6 ps (limit 80 ps)

Route-10's routed extraction read 82.1 ps between the same two pins. The
earliest pin came 5.0 ps later and the latest 8.1 ps sooner.

The trim
--------

The second round ended at +3.0 ps in its own view, which keeps the first
round's extraction for nets that it did not touch. The final extraction
read -1.3 ps and sign-off -4.2 ps, on the input path from
``inv_req_addr[5]`` through two hold buffers into
``purge_engine.queue[0][39]_reg``, whose hold at FF has 55 ps. A third
round would route every signal net again for a few ps. The trim
(``flow/trim.tcl``) instead moves cells of the worst path at SS to a
faster threshold voltage on the second round's extraction, so no wire
changes. It tries every such cell on the path, keeps the swap with the
best gain whose worst hold at FF stays at its floor, and repeats until
every path has 8 ps::

    [INFO FLW-0091] setup -1.3 ps at SS, hold 0.8 ps at FF on the routed wires
    [INFO FLW-0092] _094630_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L, setup -1.3 to 1.0 ps
    [INFO FLW-0092] _055070_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, setup 1.0 to 1.8 ps
    ...
    [INFO FLW-0092] _094630_ AO21x1_ASAP7_75t_L to AO21x1_ASAP7_75t_SL, setup 7.2 to 8.2 ps
    [INFO FLW-0093] 9 threshold swaps on 6 cells; setup -1.3 to 8.2 ps at SS, hold 0.8 ps at FF

A first trial of the stage, on the final database of step 1, also
swapped three clock buffers on the capture side of a path (``clk_centre``
among them), because a path's pins include its clock network. Cells on
clock nets are now left out, so the balance of the ECO rounds stands.

Sign-off
--------

==============  ======  ==============================================================
check           result  figure or cause
==============  ======  ==============================================================
slack           pass    setup +4.8 ps at SS (``inv_req_kind[1]`` to
                        ``purge_engine.queue[0][71]_reg``), +129.9 ps at TT, +191.2
                        ps at FF; hold +2.3 ps at FF, +8.2 ps at TT, +11.9 ps at SS;
                        shift setup +4.88 ns at SS with ``scan_en`` timed, hold as
                        in func
clocks          pass    clock slew 56.1 ps at TT, port skew 38.1 ps (limit 50), skew
                        67.5 ps, mean arrival 388.3 ps SS, 306.5 ps TT, 259.6 ps FF
power           pass    68.29 mW on the workload at TT, clock network 5.49 mW,
                        macros 50.79 mW
ir              pass    VDD 1.81% (12.7 mV), VSS 1.73% (12.1 mV)
drc             pass    0 violations on the 76 of 378 windows drawn; 51,119 markers
                        in the 15 rules that stock blocks break too
lvs, routing    pass    0 router violations, 696,687 um of wire, 770,374 vias
mutants         pass    29 of 30 (survivor 9), 20 of 20 in control logic
coverage        pass    99.5% of lines, 99.0% of branches
record          pass    against the figures written in step 3
==============  ======  ==============================================================

Own checks: floorplan and chains pass (50.1% at the start, chains of 1,568
to 1,569 flops and 78), SLVT 0.87% (545 cells), core skew 69.0 ps at SS
and 53.6 ps at FF, no shape on a removed layer, scan shift through 8
chains in 3,201 cycles, and the four-state run pass. ``make handoff``
passed every view check, and its shift constraints now leave no endpoint
unconstrained (route-07: 8,721), since ``scan_en`` is free in that mode::

    func constraints check_setup: clean
    shift constraints check_setup: clean
    0 failures

Not run or not checked
----------------------

- One ``make signoff`` from an empty build folder for route-11 itself;
  route-12 (``runs/route_12.rst``) ran one at 8a16c90 afterwards and passed.
- ``make enable-slack``, ``make hold-classes``, ``make power-classes`` and
  ``make macro-paths`` on route-11.
- 302 of the 378 DRC windows.
- Why the router cannot take up the joints of a routed database that
  another session saved. The stage works round it by routing every signal
  net again, at about 16 more minutes a round.
