route-02: the new tree and placement, routed, with an ECO round
================================================================

route-02 takes the frozen RTL (the netlist of route-01) through this
commit's flow as a side run: placement at density 0.50 (place-04), our own
clock tree and its repair (cts-04, probe B), global route, detailed route,
one ECO round (eco-01, trial B), the final stage and the GDS, then a partial
sign-off run with the feed points of its own grid (M7 straps every 5.44 um,
the pitch before a38147c). Its port buffers were renamed by hand before the
final stage, as route-01's final stage did, since the flow now names them
without brackets at placement. It is a side run in an uncommitted build
folder, so its figures show what the flow does, not the release.

.. image:: route_02.png

============================  ==============================================
stage                         result
============================  ==============================================
global route (25 min)         no overflow on any layer, 769,619 um of wire;
                              M7 carries 1.2% of the signal demand
detailed route (65 min)       0 violations after 21 rounds, 0 antenna faults
ECO round (35 min)            setup -50.5 to -3.7 ps and hold -54.8 to
                              +3.0 ps on the routed extraction, 130 cells
                              changed, 300 nets routed again, 0 violations
final stage                   63,794 cells, 9,266.7 um2, 53.2% of the core,
                              rows 100% filled; setup -57.1 ps, hold +3.0 ps
============================  ==============================================

The own skew check (``scripts/clock_skew.tcl``) on the final extraction::

    pins       10956 registers (10956 flops on clk in the netlist), 12 macros
    pass slow  min 384.9 ps, max 430.6 ps, skew 45.7 ps (limit 80 ps)
    pass fast  min 248.7 ps, max 289.3 ps, skew 40.6 ps (limit 80 ps)

The partial sign-off run (``signoff run`` with a copy of the configuration
that holds the old feed points, ``-D results=`` the side run's folder, 2,875 s
at ``-j 6``) was ``--only slack, clocks, electrical, ir, power,
parasitics, routing, drc, lvs, antenna, placement, macros, grid, structure,
crossings, sdc, constrained, exceptions, corners``; the checks of the RTL and
the synthesized netlist were left out, since the RTL has changed since this
netlist was made.

==========================  =======  ==========================================================
check                       result   figure or cause
==========================  =======  ==========================================================
slack                       open     setup -60.4 ps at SS in func, 8 of 24,061 endpoints, TNS
                                     -0.40 ns; hold passes at SS, TT and FF in both modes, and
                                     removal in shift is no longer timed
electrical                  open     1,800 pins over 320 ps at SS in both modes, all SE pins of
                                     clone gates (2.09 ns)
ir                          pass     VSS 2.42% (16.9 mV at the GPC way 0 tag macro, 170.1,
                                     41.1 um), VDD 2.31%, at 72.8 mW; the pending row failed
                                     the check because nothing failed under it
power                       pass     72.8 mW on the workload, the macros by their Liberty
                                     (an estimate)
crossings                   fail     the shift-mode reset entry matched nothing (removed)
lvs, routing, parasitics,   pass
placement, grid,
structure, macros, corners
antenna                     n/a      the kit has no antenna rules
clocks                      pass     clock slew 42.3 ps at TT (at most 60), 0 of 11,038 pins
                                     over; port skew 18.9 ps at SS; the pending row failed the
                                     check because nothing failed under it
drc                         pass     on the 76 of 378 windows that the deck sampled
sdc, constrained,           pass
exceptions
==========================  =======  ==========================================================

=====================================  ======================  ======================
final database, sign-off figures       route-01                route-02
=====================================  ======================  ======================
setup WNS at SS (func)                 -25.3 ps, 66 endpoints  -60.4 ps, 8 endpoints
hold WNS at FF                         -19.5 ps                pass
removal in shift                       -97.6 ps                not timed (resets held)
core skew at SS / FF (own check)       110.2 / 106.3 ps        45.7 / 40.6 ps
insertion at SS                        496.8 to 607.0 ps       384.9 to 430.6 ps
clock slew at TT                       257.7 ps, 723 pins      42.3 ps, none over
slew over 320 ps                       62 pins                 1,800 SE pins
static drop, VSS / VDD                 3.44% / within          2.42% / 2.31%
cells                                  77,361                  63,794
hold buffers                           15,689                  about 1,940
=====================================  ======================  ======================

The drop fell without a change to the grid: the hot spot of route-01 was a
packed cluster of clock-gate leaf buffers in the GPC channel, and at density
0.50 with the gates spread over their leaves no such cluster remains. The
grid of route-03 has M7 straps at half the pitch on top of that.

The setup miss is one path family, from the invalidation port's valid input
(550 ps of input delay) to the load enables of the purge queue's second
entry. A hold buffer (``HB4xp67``, 202 ps) sits on the enable branch::

    11   16.4456    0.0433    0.0358    1.1091 ^ place9713/Y (BUFx6f_ASAP7_75t_L)
     7    9.5740    0.2286    0.2021    1.3112 ^ hold15776/Y (HB4xp67_ASAP7_75t_R)
     1    0.5816    0.0213    0.0622    1.3735 ^ _094984_/Y (AO21x1_ASAP7_75t_R)
                                       -0.0604   slack (VIOLATED)

The ECO round saw that path within 4 ps on its own estimate of the rerouted
nets, and the final extraction put it at -57 ps. The freed hold cells are
slow enough to take a setup margin that the routed wires then need; a
second ECO round on the final extraction, or hold cells no slower than
``HB2xp67``, are the next attempts. The slew misses are the SE pins of the
clone gates (2.1 ns), which this run's cts stage and ECO round did not yet
rebuild; both do now. The crossings failure was the shift-mode reset entry,
which matches nothing once shift holds the resets by case analysis; it is
removed.
