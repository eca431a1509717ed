place-02: WALK_DEPTH 8 and the pipelined miss side
==================================================

The second full run of the flow through placement, on the RTL of commit
cdece66 less its last two-line purge fix (which touches no timing path), at
``WALK_DEPTH`` 8. The outline followed the new synthesis: 413.7 x 82.6 um die,
409.4 x 78.3 um core, 5.0:1, 50.0% starting utilization from 8,303.0 um2 of
scan cells and 7,724.6 um2 of macros. Scan flops, clock gates, 5% OCV, 10% on
the macros and 30 ps of setup uncertainty were in, with ideal clocks.

Figures
-------

=============================  ==================  ==================
figure                         place-01            place-02
=============================  ==================  ==================
``WALK_DEPTH``                 16                  8
synthesized cells              70,776              57,387
flops                          12,472              11,038
placed cells                   78,965              58,649
hold buffers                   71                  199
placement and port buffers     13,452              5,715
cell area (um2)                10,821.5            8,482.6
utilization after repair       53.2%               51.0%
SLVT share                     4.5%                0.25%
setup WNS / TNS at SS          -160.6 ps / -75.6   +12.6 ps / 0
hold WNS at FF                 +10.0 ps            +9.9 ps
global placement time          2,718 s             1,110 s
=============================  ==================  ==================

The expected placed count at ``WALK_DEPTH`` 8 is 58,649, the nearest to
48,000 that the allowed range 8 to 24 gives, so 8 is kept. The count is
above the plan's figure because the design has about 11,000 flops where the
plan estimated 10,500 and its logic is deeper than the estimate.

S1 and S5 paths
---------------

S1, the broadcast from the arbiter's registered grant to the eight TLB
macros, is the tightest of the two. Its worst path ends at a chip enable at
the east end, 31.6 ps inside the 50 ps macro setup:

::

    _101148_/QN (SDFHx1_ASAP7_75t_L)                 63.3   63.3 v
    place12237/Y (BUFx5_ASAP7_75t_L)                 46.8  110.1 v
    place12235/Y (BUFx6f_ASAP7_75t_L)                50.3  160.4 v
    _060224_/Y (OA21x2_ASAP7_75t_R)                  81.2  241.6 v
    ...
    place8841/Y (BUFx3_ASAP7_75t_L)                 157.4  858.1 v
    g_tlb_way[3].channel.data_ram.macro/ce_in        30.3  888.4 v
    library setup time                                     -50.0
    slack (MET)                                             31.6

S5, from the S4 register to the four GPC macros at the centre, has 269.7 ps
of slack (``merge.s4[216]_reg`` to ``g_gpc_way[0].channel.tag_ram.macro/ce_in``).
The worst hold at a macro input is +10.1 ps at
``g_tlb_way[0].channel.tag_ram.macro/wd_in[28]``, with ideal clocks.

Diagnosis and what followed
---------------------------

The fill choice and the victim are now chosen a cycle ahead, per-set updates
use registered one-hot decodes, the S1 valid read is split over S1 and S2,
and outstanding entries take their payload before the match decides. Every
group of place-01 now passes. Global placement without the platform's
routing-layer adjustment ran in 19 minutes instead of 45 and estimated
overflow in 0.4% of the tiles instead of 10%.

The placement does not yet follow the plan's bands: logic gathers in a
cluster at the east end and leaves part of the south-west empty (picture
``place_02.png``). Region guidance is not written. The S1 chip-enable path
has 9 logic levels where the plan allows about 430 ps of logic, so hold
buffers at the macro inputs and the clock tree's skew will eat into its
31.6 ps.

Not checked in this run: the clock tree, routing and hold with a built tree.
