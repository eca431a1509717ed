Smiltene-TLB test plan
======================

The top-level testbench ``smiltene_tlb_tb`` (``tb/smiltene_tlb_tb.sv`` with the
runs in ``tb/smiltene_tlb_runs.svh``) is written from the interface
specification alone. It drives both lookup ports, answers walks and descriptor
fetches, sends purges and works the register port, and it compares every
lookup response with the reference model in ``tb/tlb_ref_pkg.sv``. Each run is
selected with ``+test=NAME`` and ends with ``BENCH PASS`` only when all of its
checks passed.

Bench
-----

The page tables are generated rather than stored. VA[47:40] selects the kind
of mapping (4 KB, 4 KB global, 2 MB, 1 GB, mixed permissions and global bits,
unmapped, external abort, reserved size 3), and PA[47:40] selects how the
descriptors of that region are filled (allow all, mostly allowed, mixed, one
field of each value, always failing, sometimes failing). The attributes and
the physical address come from a hash of the page and a table version.

Every accepted purge raises the table version of the translations or
descriptors in its scope, as the software would rewrite the tables before it
purges. A stale translation or descriptor therefore gives a different answer
and is caught. The scoreboard accepts, for each response, any version between
the oldest purge that covers it and is not yet acknowledged and the current
one. A response that transfers before the purge is accepted can only carry the
old answer, and one after the acknowledge only the new answer. In the same way
it accepts either value of ``CTRL.gpc_en`` for a lookup that was in flight
while CTRL was written.

The walker and the descriptor memory read the tables when they take a request
and answer in random order after a random latency, so an answer can be older
than a purge that was acknowledged meanwhile. A walk answer with a fault
carries random address, attributes, permissions, size and global bit, because
the block must ignore them. Their ready signals can be held
low, and both drop all pending work on a core reset. The register master on
``clk_reg`` runs the four-phase handshake and can hold ``reg_req`` high for
extra cycles. The two clocks run at 1.0 ns and 5.0 ns, with ``clk_reg`` offset
by 1.37 ns so that no edges meet.

These checks run in every cycle of every run:

================================  ===============================================
check                             rule
================================  ===============================================
lookup result                     matches the model, in order on each port
latency                           no response earlier than 8 cycles after acceptance
queue depth                       no port holds more than 16, ``req_ready`` low at 16
channel rules                     valid held with an unchanged payload until taken
walk and fetch ids                below ``WALK_DEPTH`` (read from ``ID``), not
                                  reused while outstanding, one id space
one walk per page                 no second walk for a VA page, VMID and state
one fetch per descriptor          no second fetch for an address while one is out
fetch address                     GPT base plus PA[47:16] of a lookup in flight
walks only when enabled           a walk or fetch serves an enabled lookup in flight
acknowledges                      one per accepted purge, in order
core reset                        ready and valid outputs low from the second edge
                                  of the reset to the second edge after it, and at
                                  the two edges after a pulse that no edge saw,
                                  except with ``test_mode`` high
ready after reset                 ``ptw_rsp_ready`` and ``gpt_rsp_ready`` high from
                                  8 cycles after ``rst_n`` rises, ``req_ready`` and
                                  ``inv_req_ready`` high then unless a lookup or a
                                  purge was accepted since
register handshake                ``reg_ack`` only after ``reg_req``, held with
                                  ``reg_rdata`` until ``reg_req`` falls, never
                                  rising once a core reset has lasted 16 cycles
watchdog                          cycle limit, no response for 6,000 cycles, no
                                  acknowledge for 8,000 cycles
================================  ===============================================

Runs
----

================  ========================================================  ============================
run               covers                                                    named checks
================  ========================================================  ============================
``workload``      512 resident pages, both ports at full rate with random   ``workload-throughput``,
                  access types for 4,000 cycles, then each port alone,      ``workload-all-hits``,
                  printing ``FIGURE hit_lookups_per_cycle``, and the        ``round-robin``, ``DR-9``
                  activity for power
``latency``       isolated hits on both ports and one port streaming,       ``DR-10``,
                  printing ``FIGURE hit_latency_cycles``                    ``streaming-latency``
``misses``        walks answered out of order, merged misses (same ASID,    ``walk-reorder``,
                  other ASID, global page), table share, same-set fills,    ``merge-*``, ``DR-1``,
                  a second lookup swept across the cycle of the walk        ``DR-12``, ``fill-race``,
                  answer, 2 MB and 1 GB pages answered with the base, the   ``large-pages``,
                  requested page and another page inside, faults, aborts    ``*-not-cached``,
                  and size 3 walked again, the fill order after a           ``fill-order``,
                  candidate held through a purge, a purge that meets an     ``purge-answered-entry``,
                  answered entry fetching its descriptor, a TLB miss and a  ``wake-after-retire``
                  GPC miss accepted 2 to 10 cycles after a walk answer
                  whose fill retires while the port holds its share
``gpc``           descriptor misses, merged fetches and a second lookup     ``DR-4``, ``DR-2``,
                  swept across the cycle of the descriptor answer, table    ``fetch-table-full``,
                  full with a cold GPC, GPC misses while walks hold every   ``gpt-abort-not-cached``,
                  id, descriptor errors, every granule field value          ``granule-fields``
                  against every security state
``purge``         purge by VA against an outstanding 2 MB walk and global   ``DR-3``, ``DR-6``,
                  walk, 5,000 cycles of random purges of every kind in      ``purge-kinds``,
                  traffic, walk and fetch answers 0 to 7 cycles after a     ``purge-window``,
                  purge, responses queued behind a held miss or behind      ``purge-admission``,
                  ``rsp_ready`` across a purge, a streaming port filling    ``ack-backpressure``
                  its two-entry input buffer during a purge, acknowledge
                  held low
``regs``          reset values, write masks, read-only and unmapped         ``register-access``,
                  offsets, ignored address bits, ``gpc_en`` 0, syndrome     ``gpc-disabled``,
                  with walk and descriptor aborts, a clear keeping code,    ``syndrome``,
                  port and VA, aborts transferred on both ports at one      ``syndrome-same-cycle``,
                  edge, CTRL and GPT base written during traffic, a base    ``enable-and-base-in-traffic``
                  that wraps the descriptor address
``reset_core``    core reset with walks, fetches, a purge and a register    ``reset-in-flight``,
                  write outstanding, lookups from the first cycle after     ``first-lookup-after-reset``,
                  it, register accesses made during a reset, ``reg_ack``    ``DR-5``,
                  high across a reset, a reset at 16 points of a            ``register-access-during-reset``,
                  register write, a reset with ``test_mode`` high, and      ``reg-ack-across-core-reset``,
                  ``rst_n`` falling 366 ps before an edge with a response   ``core-reset-cut-write``,
                  held, as two pulses that end before the edge and as a     ``test-mode-reset``,
                  reset of several cycles                                   ``core-reset-outputs-low``
``reset_reg``     register reset cutting writes at eight points of the      ``register-reset-cut-write``,
                  handshake during traffic, an access in the first cycle    ``register-access-after-reset``,
                  after it, register resets of 2 to 480 ps between two      ``register-reset-ack-low``
                  ``clk_reg`` edges and one of 12.3 ns while an
                  acknowledged read holds ``reg_req`` high
``backpressure``  one port stalled while the other hits, walk and fetch     ``queue-full``, ``ptw-stall``,
                  requests held, random ``rsp_ready`` gaps, every channel   ``gpt-stall``, ``DR-9``,
                  stalled at random                                         ``channel-rules``
``capacity``      four pages in every TLB set and two descriptors in every  ``tlb-capacity``,
                  GPC set, read again as hits, then a purge by VMID and a   ``tlb-purge-every-set``,
                  GPC purge, after which every entry is walked or fetched   ``gpc-capacity``,
                  again, then the replacement order in every set of both    ``gpc-purge-every-set``,
                  caches, step by step in three more plans                  ``replacement-tlb``,
                                                                            ``replacement-gpc``,
                                                                            ``plru-half-hits``,
                                                                            ``gpc-hit-and-purge``,
                                                                            ``plru-after-fill``
``random``        everything at once in four random phases, seeds 23 and    scoreboard only
                  215
================  ========================================================  ============================

Replacement
-----------

The ``capacity`` run ends with a check of the victim choice in all 256 sets of
each cache. The bench keeps its own copy of every set (the page in each way
and the pseudo-LRU or LRU state) and predicts from it whether each lookup is
a hit. A miss shows as a walk or a fetch, so the number of walks of each page
and fetches of each descriptor must equal the prediction. All lookups of one
set go to one port, 128 lookups apart, so each has transferred its answer
before the next of its set is accepted, while the other sets keep the
pipeline full.

In the translation cache every set is emptied by a TLB-all purge and gets
four pages (ways 0 to 3), which are then hit in one of the 24 possible orders
(order number = set mod 24). A fifth page must then replace the way that the
order predicts. Then, for each way w, a hit on w and a hit in the other half
of the set point the state at the sibling of w, which a new page must
replace, and w must still hit. The page in way (set mod 4) is hit last, so that the state points away from it, and a purge by
VMID then removes it in every set. The bench finds these pages by running its
copy once beforehand and gives them alone VMID 0x0404, so one purge of about
260 cycles does it for all sets. A new page must then fill exactly that way,
the other three pages must still hit, and random lookups of seven pages
follow. Pages 1, 3 and 5 of each set have random permissions and the
accesses are random, so permission faults on hits are included.

In the GPC four 1 GB pages give four descriptors in every set, because
PA[23:16] equals VA[23:16] in such a page. VA[15:12] is chosen so that the
1,024 translations fill every translation cache set with exactly four pages,
and the check itself sees no walk. The pages have random permissions, and a
lookup refused with a permission fault must leave its GPC set as it is. After
a GPC purge each set takes descriptors 0 and 1, hits one of them, takes
descriptor 2 and gets seven random lookups. Twice, with the LRU bit first at 0
and then at 1, a granule purge of a descriptor that is not resident must leave
the bit, so that a new descriptor replaces the way not hit last. Finally the
way ((set / 2) mod 2) is hit and then purged. A new descriptor must fill it
although the LRU bit points at the other way, which must still hit.

These two checks compare only each page's walks and fetches at the end of
the plan, so a wrong victim can even out over the later random lookups. Three
more checks judge each step as it happens. In ``plru-half-hits`` every TLB
set gets ways 0 to 3 in order and then the pages 0, 4, 3 and 5: the hit on
way 0 must leave the other half's bit, so page 4 goes to way 2, and the hit
on way 3 must leave the first half's bit, so page 5 goes to way 1. In
``gpc-hit-and-purge`` every GPC set takes two descriptors, hits way 0, takes
a third (way 1 must go), hits way 0 again, and then a granule purge of way
0's descriptor must make the next lookup fetch it.

For example, after the fills of ways 0 to 3 and the order 0, 1, 2, 3 the state
points at way 0, so the fifth page replaces the first page, and only that page
is walked again when it is next looked up.

A hit rewrites bit 0 of the state, so the bit 0 that a fill writes is used
only when the next fill of the set follows with no hit between.
``plru-after-fill`` arranges this twice in every TLB set, once with the bit
at 0 and once at 1. Each set gets ways 0 to 3 in order and at once a fifth
page, which must replace way 0, and the pages in ways 1 to 3 must then hit.
Those hits point the state at way 0 again, so the first page, looked up
again, is walked and refills way 0, and a sixth page follows at once. That
fill set bit 0 to 1 and the hit on way 3 left bit 2 at 0, so the sixth page
must replace way 2, and the pages in ways 0, 1 and 3 must still hit.

Coverage
--------

Line and branch coverage is taken over all twelve runs together, with every
instance of a module counted once. From RTL freeze on it must stay at 90% of
lines and 90% of branches, and CI checks it together with the bench and the
mutants. Nothing is excluded. The run ``signoff run signoff/smiltene_tlb.toml
--only bench,mutants,coverage`` on the current RTL reached:

========  ==========  =====
measure   reached     share
========  ==========  =====
lines     814 of 818  99.5%
branches  303 of 306  99.0%
========  ==========  =====

The places that no run reaches are these:

=========================  ===========================================================
place                      why it is not reached
=========================  ===========================================================
``gpc_check.sv`` 88, 89    Fault 7 from the TLB needs two ways of one set to hit one
                           lookup. That takes tables that give a page another size or
                           global bit in another ASID, and the bench's tables depend
                           only on VA, VMID and security state.
``gpc_check.sv`` 224, 225  Fault 7 from the GPC needs both ways to hold one
                           descriptor, but a descriptor is fetched only while the
                           GPC does not hold it and no fetch of it is out.
``config_regs.sv`` 110     The syndrome registers run on a gated clock that is enabled
                           only by the reset, a record or a clear, so the empty branch
                           where none of them applies is never taken.
=========================  ===========================================================

Mutants
-------

The same run of bench, mutants and coverage catches 29 of 30 mutants and 20
of 20 in control logic, and proves two more equivalent. The one survivor,
mutant 9, sets bit 1 of a field that a purge op leaves at zero in the
arbiter's S1 record (``op_arbiter.sv`` line 139, the mux of the purge
branch). The slot, entry and port fields of a purge op are not read by any
later stage, so the mutant changes no output, and no test can catch it. The
earlier survivor in the second stage of ``core_reset_sync`` is now caught by
the core-reset sweep.

Mutant 31 inverts bit 0 of the PLRU state that a fill writes into TLB set 98.
It survived the earlier checks, because in ``plru-half-hits`` a hit comes
before every fill into a full set and rewrites that bit, and the walk counts
at the end of ``replacement-tlb`` did not show it. ``plru-after-fill`` in the
``capacity`` run now catches it. The fifth page of set 98 replaces way 2
instead of way 0, and the page in way 2 is walked again when it is next
looked up.

Review findings
---------------

=======  ============================================================  ==============
finding  how the bench shows it                                        run
=======  ============================================================  ==============
DR-1     data port holds its share of the table with walks held,       ``misses``
         instruction hits stay at 0.97 per cycle or more and a miss
         on the instruction port is walked
DR-2     80 misses with a cold GPC and slow fetches, all ids           ``gpc``
         outstanding at the peak, every lookup answered
DR-3     purge by VA while the walk of a 2 MB page, and of a global    ``purge``
         page under another ASID, is outstanding, after which the old
         answer is dropped and the page walked again
DR-4     two lookups in one descriptor miss the GPC in the same or     ``gpc``
         consecutive cycles, or around the cycle of the descriptor
         answer, with one fetch, and later lookups hit
DR-5     ids outstanding before a core reset are reused afterwards     ``reset_core``
         with correct answers, the old purge is never acknowledged
DR-6     responses held behind ``rsp_ready`` low, or queued behind a     ``purge``
         held miss, across granule, ASID, VA and TLB-all purges, and
         a walk answer that waits through one purge before another
         covers it, none stale after the acknowledge
DR-9     one response a cycle from one port with no repeated beat,     ``workload``,
         and random ``rsp_ready`` gaps                                 ``backpressure``
DR-10    an isolated hit takes exactly 8 cycles                        ``latency``
DR-12    two walks to one full set answered in consecutive cycles,     ``misses``
         both pages hit afterwards
=======  ============================================================  ==============

DR-7, DR-8 and DR-11 concern the clock tree, the floorplan and placed timing
and are not covered by the testbench.

Choices left open
-----------------

Where the interface specification leaves a choice, the bench accepts either
outcome. A response that transfers at the same edge as a purge request or
acknowledge may carry either answer. At the acknowledge's edge that is
looser than the interface specification, which counts such a response as
after the acknowledge. The syndrome is taken to record answers
in the order the block made them, which the ports do not show. When aborts
transfer on both ports at one edge, either may therefore be the recorded one,
as long as code and ``SYND_VA`` belong to it, except when the instruction
port's lookup was accepted first. A register write across a core reset must
be cleared by the reset when ``reg_ack`` was high as the reset began, and
otherwise acknowledged after the reset and in place (check
core-reset-cut-write, 16 points). The monitor of ``reg_ack`` still accepts it
rising in the first 16 cycles of a core reset, which is looser than the
bridge now is.
