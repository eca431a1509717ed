place-05: band seeds for the initial placement
==============================================

The plan's bands were tried twice before (place-04): as inclusive regions,
which the placer could not fill (GPL-0301), and through a lower density
target, which spread the logic but left each unit where the nets pulled it.
place-05 is a third kind of guide, a soft one. After the pins are placed,
every register of a unit is put on a grid inside its band and held there
while the conjugate-gradient initial placement runs, and all are released
before the timing-driven Nesterov placement, which then starts from the
bands (``global_placement -skip_nesterov_place`` with the registers firm,
then ``-skip_initial_place``). The bands are the plan's:

===============================  ============================================  =========
units                            seed area                                     registers
===============================  ============================================  =========
lookup ports, arbiter, queues    north band, under the 140 um of lookup pins   3,433
valid and PLRU flags             north band, full length                       2,065
outstanding table, purge engine  south band, under the 180 um of south pins    2,431
register bridge, configuration   west end                                      200
merge and protection check       south band, 80 um around the centre           1,805
===============================  ============================================  =========

It ran on the grid database of route-05 (commit a1d6cb6) with a side copy
of ``flow/place.tcl`` in the build folder, followed by the flow's own
stitch and legalization stages, at eight threads.

The initial placement kept the seeds (``Odb location = 48212`` in
GPL-0051), but the Nesterov placement moved the units back to where place-04
had them: the lookup front end and queues north-west, the flags north-east,
the merge and protection check south-east. The picture below is coloured
as in place-04.

.. image:: place_05_units.png

======================================  ==============  ==============
placed, ideal clocks                    route-05        place-05
======================================  ==============  ==============
setup WNS at SS after global placement  -272.1 ps       -180.0 ps
setup WNS at SS after repair            -3.3 ps         +1.4 ps
hold WNS at FF after repair             +10.1 ps        +9.5 ps
cells                                   60,665          60,603
======================================  ==============  ==============

The seeds changed the timing by a few picoseconds and the layout not at
all, so the flow is unchanged. With regions, density and seeds tried, the
bands stay open in ``signoff/pending`` (``placement_bands``). The placer
follows the nets, and which nets pull the lookup front end west of its pins
was not traced. Holding the units in their bands would take fences sized to
each unit's logic as well as its registers, and flat synthesis does not name
that logic. This trial was not routed.
