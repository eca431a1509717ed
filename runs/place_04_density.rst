place-04: spreading the placement, and bands that the placer would not take
============================================================================

In place-03 the placer packed the logic into blobs north-west, in the
channels and at the east end, at ``PLACE_DENSITY`` 0.62, and left the
south-west and south-east empty, with the cells at about 41% of the area
beside the macros. The picture below colours the registers by unit (only
registers keep their unit's name after flat synthesis): the lookup front end
and queues (dark blue) lie north-west, the valid and PLRU flops (light blue)
north-east, the outstanding table (red) south, the register side (purple)
west, the way channels (green) between the macros, and the centre OR and
protection check (orange) at the east end.

.. image:: place_03_units.png

First attempt: bands as placement regions. Each unit's registers were put in
an ``INCLUSIVE`` region of its band (north, south, west of the macro row).
The placer treats such a region as a fence for every other cell, and with
the three bands covering nearly all the area beside the macros the rest had
no room::

    [INFO FLW-0058] band north holds 5432 registers
    [INFO FLW-0058] band south holds 2403 registers
    [INFO FLW-0058] band west holds 198 registers
    [ERROR GPL-0301] Utilization 108.868 % exceeds 100%.

Smaller fences would push the flat logic of each unit, which carries no
unit name, away from its registers into the channels and the east end, so
the regions were dropped.

Second attempt: the density target at 0.50, near the cells' share of the
free area plus room for the tree and repair. The logic now fills the south
band and both ends (place-04, probe B of cts-04). The lookup front end and
queues still lie north-west rather than under the lookup pins over the
centre, and the protection check lies south-east, about 100 um from the GPC
macros: the placer follows the nets, and nothing in the flow holds a unit to
its band. That is left open.

.. image:: place_04_units.png

The placer's own congestion figure stood at 1.02 to 1.03 through eight
rounds of cell inflation in place-03, each undone, which took 12 of its 19
minutes, and global route of that placement had no overflow. The target is
now 1.04 (``PLACE_RC_TARGET``), and the timing-driven reweighting runs once,
at 30% overflow, since each round repairs the whole netlist. Global placement
took 1,008 s on the bridge-fixed RTL, against 1,130 s in place-03; the
timing-driven repair still takes most of it.

=======================================  ==================  ==================
placed, ideal clocks                     place-03            place-04
=======================================  ==================  ==================
density target                           0.62                0.50
setup WNS at SS after repair             +7.1 ps             +3.0 ps
hold WNS at FF after repair              +10.0 ps            +10.5 ps
cells                                    58,336              59,048
hold buffers at placement                not reported        120
widest signal net (scan enable) loads    11,127              24
=======================================  ==================  ==================

``scan_en`` and ``test_mode`` are now buffered at placement, with their case
analysis lifted for ``repair_design`` and read again after it, instead of at
global route.
