cts-05: leaves from the scan chains, sized by load
===================================================

Release 1.2's clock network took 9.58 mW of the block's 72.77 mW on the
workload, and 3.01 mW of that went to 807 balancing buffers. The trials
below look for where the tree's spread arises and correct it there, at the
tree stage, which repeats exactly (see ``runs/groute_repeat.rst``).

Every trial starts from the release 1.2 netlist (commit 1fe8301, before the
RTL gates of release 1.3) and its global placement, in a side folder. Each
ran the stitch and legalization where they changed, then the tree
(``flow/cts.tcl``) and the balancing part of ``flow/cts_repair.tcl``, and was
measured on placement estimates with the clock wires on M5. The clock power
column is OpenROAD's ``report_power`` at the slow corner with the timer's
default activity, so it ranks trials but is not the sign-off figure. The
baseline row is the clean run of 1fe8301 made on this machine in the same
session (``make gds``, 93.1 minutes of stage time), at its tree stage.

Where the spread came from
--------------------------

On the baseline tree before balancing, the leaf groups' mean arrivals at SS
spread from 340.9 to 409.6 ps. The inputs of the branch buffers spread from
292.9 to 341.9 ps, and their variance (215 ps squared) was the whole of the
groups' variance. The leaf delays added less (17.4 to 45.6 ps, variance 24),
and they followed the leaf's load: 23 ps for leaves of up to 3 registers and
38 ps for 16 or more. A tenth of the gated leaves held a single register,
because the 96 gates' registers lie all along the strip and the leaves were
clustered by location alone. The chains, stitched by location, changed leaf
on 7,663 of their 11,047 links.

The late branches sat in the west quarter, which held 53 branches against 22
to 27 in the others, under one region root.

Trials
------

==========  ===========================================  =======  ======  ======  =======  ========  =======
trial       change                                       leaf     delay   skew    mean     port      clock
                                                         drivers  bufs    SS ps   SS ps    regs ps   mW
==========  ===========================================  =======  ======  ======  =======  ========  =======
baseline    release 1.2 tree                             1,541    807     53.7    381.7    24.8      10.8
t1          leaves cut from chain runs (16, 24 um),      1,329    436     36.3    391.4
            stitch by leaf groups, delay above branches
            by mean deficit
t2          t1 with leaves of 24 within 36 um            955      314     41.7    389.2    24.3      7.55
t3          t2 with leaf drivers sized by load           955      255     41.2    390.0    24.2      7.30
t4          t3 with regions of equal driver counts       955      354     40.4    380.2    22.4      7.48
t5          t4 with sub-regions by zone within 100 um    955      235     40.5    378.9    21.3      7.18
t6          t5 with BUFx10 branch buffers                955      231     40.8    383.1    21.0      6.97
==========  ===========================================  =======  ======  ======  =======  ========  =======

The port register column is the largest distance of a register on a port
path from the mean arrival, at SS. The clock slew at every register pin
stayed under 80 ps at SS in t2 to t6 (about 52 ps at TT, against 60).

t1 kept the old leaf size. Its leaves hold fewer pins (1,329 drivers), so
the delay buffers fell only to 436, and its mean arrival rose by 10 ps,
because the new rule for shared delay moves early branches up to their
groups' mean. Larger leaves (t2) cut the drivers to 955 and the gate clones
from 1,046 to 680. Sizing each leaf driver by its load (t3) put 167 gates on
``ICGx1``, 277 on ``ICGx2`` and 237 on ``ICGx3``, and 16 free leaves on
``BUFx2`` and 28 on ``BUFx3``, which evened out the leaf delays and took 59
more delay buffers out. With regions of equal driver counts (t4) the mean
came down by 10 ps, since the west region no longer set the latest groups,
but the east-centre region's sub-regions mixed branches north and south of
the macro row and spread them from 286 to 327 ps. Bounding sub-regions by
zone and span (t5) gave the fewest delay buffers with the lowest mean. A
smaller branch buffer (t6) saved 3% more clock power but raised the mean
arrival by 4.2 ps, above the baseline's, so it was left out.

t5 then ran the whole tree stage, timing and hold repair included:

===========================  =================  =================
figure, tree stage           baseline           t5
===========================  =================  =================
skew at SS / FF              53.7 / 35.9 ps     39.7 / 36.2 ps
insertion at SS              354.6 to 408.3 ps  363.5 to 403.1 ps
balancing buffers            807                235
hold buffers                 1,751              697
hold buffers on scan inputs  1,233              142
setup at SS                  -18.9 ps           +0.5 ps
hold at FF                   -6.9 ps            +3.7 ps
cells                        65,190             62,829
===========================  =================  =================

Placement buffers
-----------------

The timing-driven placement round keeps the resizer's buffers. It removed
the 4,685 buffers of synthesis and the 2,232 that its repair had put on 904
nets (897 for slew, 76 for fanout, 26 for capacitance, 334 for long wires),
and buffered every net again for timing with 6,432. Trial p1 placed the same
netlist with ``-keep_resize_below_overflow 0``, so that only the later
repair of the legalization stage buffered nets for slew, capacitance and
fanout (2,866 buffers in 943 nets) and timing repair took the rest.
Placement then ended at -102.9 ps of setup (TNS -21.1 ns) against +2.0 ps
for t2, with 490 more cells, so the placer's buffers serve timing and stay.

Result
------

The flow takes t5's settings with the stitch's slices made exactly equal
(chains of 1,568 and 1,569 flops), so that the floorplan check of the chains
still passes. The chain change moves a few groups between chains and was
checked only through the floorplan check (all checks pass) before the
release run route-07, whose record gives the figures of the whole flow.

Not run: a trial of larger branch spans, and one that sizes the branch
buffers by load as the leaves are.
