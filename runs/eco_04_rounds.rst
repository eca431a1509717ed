eco-04 to eco-06: slew drivers and a second ECO round
=====================================================

Release 1.0 (route-04) left two slew pins at 331 ps against the 320 ps
limit at SS, both loads of one BUFx2 (``place5896``), and a setup margin of
a few picoseconds that moved from -1.3 to +12.1 ps with small changes to
the ECO round (eco-03). The three trials below start from route-04's routed
database and its extraction, run the ECO stage as it stood at each step,
give the database the fixed port buffer names (as route-04c did), and run
the final stage and ``signoff run --only slack,electrical`` with ``-D
results=`` in a side folder, at eight threads. eco-04 also ran the whole
sign-off.

Slew: a driver sized on its routed load
---------------------------------------

The net of ``place5896`` carries 31.3 fF of wire for a Steiner length of
about 66 um, since its route detours. ``repair_design`` buffers by the
Steiner tree, on which the net is light, so neither the ECO round nor the
10% margin of eco-03 touched it. On route-04's final database OpenROAD read
the far loads at 347 ps, and sizing the driver up on the extracted load
gave::

    BUFx2   347.2 ps
    BUFx4f  281.5 ps
    BUFx6f  263.4 ps
    BUFx12f 246.4 ps

The ECO round now reads the slew misses at SS after ``repair_design``,
sizes each driver to the smallest cell of its kind and threshold voltage
that brings every load of its net under the limit with 10% margin, and
repeats up to three times (``size_slew_drivers`` in ``flow/eco.tcl``). Its
parser of the slew report stops with FLW-0076 on a report line that it
cannot read, which was seen once with a line carrying an extra word. In
eco-04 it sized six cells, among them::

    [INFO FLW-0079] place5896 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, worst load slew 285.9 ps
    [INFO FLW-0079] place7245 BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, worst load slew 276.3 ps

Sign-off then passed every slew and capacitance item, and every check but
``slack`` (27 passed). Setup fell to -8.8 ps at SS on the same path
family as route-04 (``merge.s4[190]_reg`` to ``outstanding.state[0][11]_reg``,
8 endpoints), because the round's repair took another course.

Setup: why the round's own figure misleads
------------------------------------------

Each trial's round ended at +0.4 ps in its own view, and the final
extraction read much worse:

=========  ====================================  ===========  ===========  ===========
trial      round                                 round's own  final stage  sign-off
=========  ====================================  ===========  ===========  ===========
route-04   release round                         +0.4 ps      -16.7 ps     -1.3 ps
eco-03     with the 10% slew margin              +0.4 ps      -6.9 ps      +12.1 ps
eco-04     with driver sizing                    +0.4 ps      -24.2 ps     -8.8 ps
eco-05     as eco-04, setup repaired to +20 ps   +13.1 ps     -29.9 ps     -12.2 ps
eco-06     eco-04 and a second round             0.0 ps       -7.1 ps      +12.1 ps
=========  ====================================  ===========  ===========  ===========

The resizer takes wire-load models for every net that a move touches, since
the SPEF is its only source, so its figure leaves out the new wires. eco-05
repaired to a 20 ps margin in that view: it changed 262 cells against 199
and ended worse, so the margin was taken back.

eco-06 runs the round a second time on the extraction of the first round's
routed result, in which every wire is real. The second round saw -24.2 ps
on 21 endpoints, changed six cells, routed 14 nets again, and the final
extraction read -7.1 ps in the flow's session. Sign-off passed slack and
electrical::

    setup/func/SS  0.012086 ns, ptw_rsp_valid to outstanding.walk_answer_pa[6]_reg/D
    hold/func/FF   0.002921 ns, merge.s4[96]_reg/QN to outstanding.g_entry[7].stored_descriptor[6]_reg/SI
    slew/func/SS   0 pins over; worst _092455_/C 0.2856 ns (at most 0.32)

The flow now runs two rounds (``11_eco`` on ``10_route``, ``12_eco`` on
``11_eco``, each on its own extraction), and the final stage reads the
second. The slew row left ``signoff/pending``.

=================  ===========  ===========  ===========  ===========
route-04 database  eco-03       eco-04       eco-05       eco-06
=================  ===========  ===========  ===========  ===========
setup at SS        +12.1 ps     -8.8 ps      -12.2 ps     +12.1 ps
hold at FF         +2.9 ps      +2.9 ps      +2.9 ps      +2.9 ps
slew pins over     2            0            0            0
cells              65,752       65,752       65,753       65,754
=================  ===========  ===========  ===========  ===========

Not checked: eco-05 and eco-06 ran only the slack and electrical checks.
None of these trials is a run from an empty build folder.
