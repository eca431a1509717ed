place-01: first placement at full size
======================================

The first run of the flow through placement, on the complete RTL at
``WALK_DEPTH`` 16, on the provisional outline that the synthesis gave
(432.4 x 86.4 um die, 50.0% starting utilization). Scan flops, clock gates,
5% OCV and 30 ps of setup uncertainty were in, with ideal clocks.

Figures
-------

========================  ============
synthesized cells         70,776 (65,442 kept after repair)
of which flops            12,472
placed cells              78,965
hold buffers              71
repair and port buffers   13,452 (placement, wire, clone and port)
cell area                 10,821.5 um2
utilization after repair  53.2%
SLVT share                4.5%
setup WNS / TNS (SS)      -160.6 ps / -75.6 ns
hold WNS (FF)             +10.0 ps
global placement          2,718 s (4 threads)
========================  ============

Failing paths
-------------

The endpoints were grouped by their start and end registers. The worst
groups were all on the miss side or in the per-set flops, not in the lookup
macro paths:

======================================================  =========  =========
start -> end                                            WNS (ps)   endpoints
======================================================  =========  =========
outstanding.fill_pointer -> outstanding.fill            -160.6     209
arbiter.s1 -> tlb_flags.read_valid                      -157.1     4
outstanding.fill -> tlb_flags.filled_plru, victim       -149.4     5
check.s6 -> outstanding entries (S7 allocation)         -81.5      461
merge.s3 -> per-set PLRU (S4 update)                    -65.3      469
merge.s4 -> outstanding entries (S5 allocation)         -50.7      701
======================================================  =========  =========

The S1 valid read shows what the strip costs. The set's four valid bits are
read from 1,024 flops spread along the north band, and the mux tree's gates
each spend 135 to 150 ps on wire:

::

    arbiter.s1[203]_reg/QN (SDFHx1_ASAP7_75t_L)      73.19   73.19 ^
    place25729/Y (BUFx2_ASAP7_75t_SL)               159.63  287.97 ^
    _085291_/Y (AND5x1_ASAP7_75t_R)                 150.85  438.82 ^
    _085821_/Y (AND3x1_ASAP7_75t_R)                 135.04  573.86 ^
    _086173_/Y (AO22x1_ASAP7_75t_R)                 151.88  725.74 ^
    ...
    tlb_flags.read_valid[1]_reg/D                            1090.51
    slack (VIOLATED)                                         -157.13

Diagnosis and what followed
---------------------------

The cell count was far above the statement of work's 48,000. The synthesis
map inserts about 6,600 buffers of its own, and the outstanding table alone
is about 19,000 cells at 16 entries. By the plan's rule ``WALK_DEPTH`` goes to
the value whose expected placed count comes nearest 48,000, which is the
lowest allowed, 8.

The failing groups were handed back to the RTL: the fill choice and the
victim a further cycle ahead, registered decodes for the per-set updates,
the valid read split over S1 and S2 with a bypass, and the outstanding-table
allocation written from a staging register. Global placement took 45
minutes, mostly in timing-driven repair at routability overflow of about 9%
of the tiles, which is too long for CI.

Not checked in this run: clock tree, routing, hold with a real tree.
