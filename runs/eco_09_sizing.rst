eco-09: setup repaired by sizing on the routed wires
====================================================

Release 1.1 (route-05) missed setup by 2.8 ps at sign-off. Its two ECO
rounds each ended at about 0 ps in their own view, while the next
extraction read -26.0 ps after the first round and -22.2 ps after the
second (final stage). eco-09 reran both rounds on route-05's routed
database and its extraction with the changed ECO stage, then the final
stage, the GDS and ``signoff run --only slack,electrical,routing,lvs`` with
``-D results=`` in a side folder, at eight threads.

Cause
-----

The second round of route-05 shows it plainly. One pin swap took the
resizer's figure from -26.0 to -2.6 ps::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -25.960 |
          2*  |       0 |       0 |        0 |      0 |     1 |    +0.0% |   -2.647 |

A move makes the resizer drop the extracted parasitics of every net on the
cell that it changes, and with the SPEF as its only source it judges those
nets on wire-load models (EST-0027), that is almost without wire. A swap
puts other nets on the gate's pins as well, so even a fresh read of the
SPEF no longer matches them (STA-1651). The gain was mostly the lost wire,
and the final extraction read -22.2 ps on the same path family.

Fix
---

The ECO round now repairs setup by sizing alone (``-skip_pin_swap
-skip_gate_cloning -skip_buffering -skip_buffer_removal``), in passes. After
each pass the routed extraction is read again, so the next pass starts from
real wires on every net, and the loop stops at the margin or when a pass
gains nothing. Sizing keeps every net's pins, so the read-back view is the
routed wires with the new cells. The loop runs again after hold repair
(``size_for_setup`` in ``flow/eco.tcl``).

Result
------

::

    [INFO FLW-0081] setup pass 1 from -50.6 to 0.2 ps on the routed wires      (first round)
    [INFO FLW-0081] setup pass 1 from -5.2 to 0.4 ps on the routed wires       (second round)

    setup/func/SS  0.015057 ns (at least 0), merge.s4[192]_reg/QN to outstanding.state[1][8]_reg/D
    hold/func/FF   0.001942 ns (at least 0), data_port.head_index[5]_reg/QN to g_tlb_way[1].channel.data_ram.macro/addr_in[5]

====================================  ===========  ===========
route-05 routed database              route-05     eco-09
====================================  ===========  ===========
first round, own view                 +0.2 ps      +0.2 ps
first round, next extraction          -26.0 ps     -5.2 ps
second round, own view                +0.5 ps      +0.4 ps
final stage (flow extraction)         -22.2 ps     -1.2 ps
sign-off setup at SS                  -2.8 ps      +15.1 ps
sign-off hold at FF                   +2.2 ps      +1.9 ps
cells changed in the first round      177          182
nets routed again, first round        389          2,756
cells after the final stage           65,605       65,608
====================================  ===========  ===========

The first round routes more nets again because the stage now also reroutes
the nets of cells whose pins changed nets (1,041 cells, mostly loads moved
behind the slew and fanout buffers of ``repair_design``). Sign-off passed
slack (with the pending row, which then matched nothing), electrical,
routing and LVS. The slack row left ``signoff/pending``.

Not checked: only those four checks ran, and this is not a run from an
empty build folder. The flow's own extraction still reads about 16 ps
worse than sign-off's on the same database.
