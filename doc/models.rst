Smiltene-TLB protocol models
============================

The purge, walk and fill protocol is where Smiltene-TLB can go wrong in ways
that a few bench runs will rarely hit, so we check it with two Murphi models.
The message model (``model/messages.m``) follows the messages between lookups,
the outstanding table, the walker, the descriptor source and the invalidation
engine, one exchange per step, with answers in any order. The pipeline model
(``model/pipeline.m``) follows S1 to S7 one clock edge at a time, with the
outstanding table, the response queues, both caches and their valid and
replacement bits, and only the stalls and bypasses that the specification
states. Both run under rumur.

Running them
------------

``make model`` generates each verifier with rumur (4 threads), compiles it
with ``cc -O2 -mcx16`` and runs it, with the output in ``build/model/``. It
fails if either model reports an error or misses one of its cover
properties. It is not part of CI.

Each model also keeps the readings of the design that we rejected as
switches, all false by default. ``make model-counterexamples`` sets each
switch in turn in a copy of its model and requires rumur to print an error
trace. A switch that is not found, or a run without a trace, fails.

================  ===========  ============  ==========  ==========
model             states       rules fired   time        result
================  ===========  ============  ==========  ==========
messages          2,952,026    10,089,276    151 s       no error
pipeline          5,164,030    12,355,531    50 s        no error
================  ===========  ============  ==========  ==========

The times are wall clock on 4 threads with rumur 2025.02.02. The message model
finishes its search in 23 s and spends the rest proving its liveness property,
mostly on one thread. The counterexample runs gave these results. Their state
counts change from run to run, because the threads reach the error at
different points.

===============================  ==========  ======  ===============================================
switch                           states      time    rumur's error
===============================  ==========  ======  ===============================================
``EXACT_MATCH_BEFORE_ANSWER``    44,939      1 s     invariant "no purged translation or descriptor
                                                     cached after the acknowledge" failed
``TLB_PURGE_SKIPS_HIT_FETCHES``  1,538,163   11 s    response uses a purged translation or
                                                     descriptor after the acknowledge
``REOPEN_AT_ISSUE``              467,670     5 s     entry that is not stale holds a purged answer
                                                     at the acknowledge
``REOPEN_AT_ACK``                760,798     6 s     deadlock
``PARK_MISSES_RETIRE_WAKE``      445,841     4 s     deadlock
``FILLS_BACK_TO_BACK``           2,607       0 s     fills in consecutive cycles chose the same way
``FILL_FETCHES_AGAIN``           8,404       0 s     invariant "at most one fetch for the
                                                     descriptor" failed
===============================  ==========  ======  ===============================================

What the models contain
-----------------------

=========================  ==============================  ==============================
part                       message model                   pipeline model
=========================  ==============================  ==============================
lookup ports               2, one request each             2, two queue slots each
outstanding entries        2, at most 1 per port           2, at most 1 per port
VA pages                   2, in one 1 GB block            2, both in TLB set 0
ASIDs                      2                               none
page size, global bit      4 KB or large, global or not,   4 KB, not global
                           chosen at the start
TLB                        2 ways                          2 sets of 2 ways, 1 PLRU bit
                                                           a set
descriptors, GPC           2 descriptors, 1 GPC way        1 descriptor, 2 GPC ways
pipeline                   one op between S1 and S7        S1 to S7, one op a stage
walker, descriptor source  answer any id at any time,      at most one answer per edge,
                           a walk may fault                after at least one cycle
purge kinds                TLB all, by VA, by ASID,        TLB all (flash clear), by VA
                           GPC all, granule transition     (two purge ops), granule
                                                           transition (one purge op)
=========================  ==============================  ==============================

The share of three quarters per port becomes one entry per port at two
entries (3 x 2 / 4 rounded down). A port that owns an entry therefore parks
its next miss, and the table is full only when each port owns one, so at this
size a park for a full table and a park for the share look the same. In the
pipeline model set 1 holds nothing and is only visited by purge ops, so that a
set walk has more than one op.

How stale use is checked. Each run makes one change to the page table or to a
descriptor, and the software then sends a purge that covers it. At the change
we mark every copy of the old contents: cached ways, answers still held by the
walker or the descriptor source (as if they had read the table just before
the change), outstanding entries, ops in flight and responses in the queues.
In the message model a marked response that leaves after the acknowledge, or a
marked way cached after it, is an error. The pipeline model checks at the
acknowledge that only stale entries still hold a marked copy, since their
answers are dropped, and then forgets the marks.

Checks
------

========================================  ========================================
property                                  how it is checked
========================================  ========================================
no purged translation or descriptor       as above, in both models
used or returned after the acknowledge
each request answered exactly once        an answer may only be written to a
                                          request that waits for it (the owner of
                                          the entry, or the lookup in the
                                          pipeline), and in the message model the
                                          requester also rejects a response it
                                          does not expect
in order per port                         a queue releases only its oldest slot,
                                          so order holds if nothing deadlocks
no deadlock                               message model: from every state, also
                                          after traffic stops for good, every
                                          request can be answered and every purge
                                          acknowledged (rumur liveness).
                                          Pipeline model: after traffic stops, a
                                          state that nothing can leave is an error
                                          (rumur's deadlock check)
one walk per page, one fetch per          invariants in both models
descriptor
no set holds two entries for one page     invariants in the pipeline model (TLB
or descriptor                             set and GPC set)
a port owns at most its share             invariant in the pipeline model
two fills in consecutive cycles to one    check at S1 in the pipeline model
set choose different ways
messages a state does not expect          both models: a fill op for an entry
                                          that is not filling. Message model: a
                                          walk or fetch answer for an entry that
                                          is not waiting for it, an id sent again
                                          before its answer, an acknowledge with
                                          no purge outstanding
========================================  ========================================

Cover properties make sure that the interesting states are reached. The
message model reaches a stale walk still outstanding, also at the acknowledge,
a fetch started by a TLB hit and a large global page in the TLB. The pipeline
model reaches a full table, a parked lookup, a fill in S1 while a lookup waits
on its entry, two fills three cycles apart and an acknowledged purge. A cover
that is not reached fails the run.

What the models found
---------------------

Each of these is a reading of the design that looked natural and fails. The
specification now states the rule that passes, and the failing reading is kept
as a switch.

TLB purges and fetches started by a hit. A lookup that hits the TLB but misses
the GPC starts a descriptor fetch, and the fetch entry later answers that
lookup with the translation read from the TLB. If a TLB purge matches only
walks, that translation is not marked stale. The purge is acknowledged while
the fetch is still outstanding, and the lookup is then answered with the
purged translation (switch ``TLB_PURGE_SKIPS_HIT_FETCHES``). The fetch entry
must keep the hit's stored page size and global bit, and TLB purges must match
it like an answered walk. The specification, section Purges, says so.

A fill that misses the GPC while its descriptor is already fetched. If the
fill's entry always becomes the descriptor fetch, two walks under one
descriptor answered close together give two fetches of it, and the two GPC
fills put the descriptor into both ways of its set (switch
``FILL_FETCHES_AGAIN``). The fill's entry must instead retire and leave its
lookup to wait on the fetch already outstanding (the specification, section
Outstanding table). The translation is cached by then, so the lookup hits the
TLB on replay.

The fill victim and back-to-back fills. The victim is chosen a cycle before
the fill is granted, from the valid and PLRU flops, and a fill writes its
valid and PLRU bits at its own write edge. Two fills to one set granted in
consecutive cycles therefore both see the flops as they were before the first
one and choose the same way, even in an empty set, and the second erases the
first (switch ``FILLS_BACK_TO_BACK``). Fills must be at least three cycles
apart, as the specification now states, or the victim logic must forward the
fill that is in S1.

A miss that parks in the cycle an entry retires. If only a lookup that matches
the retiring entry is woken with it, a lookup that parks in that cycle misses
the wake. At the model's size the retiring entry was the last one, and the
lookup waits forever (switch ``PARK_MISSES_RETIRE_WAKE``). At the real size a
park means that the port or the table is full, so another entry is still
outstanding and the lookup only waits for its retire. Waking parks in the
retire cycle as well (the specification, section Outstanding table) removes
the wait in both cases.

Admission after a purge
-----------------------

Admission reopens once the last purge op has retired and its valid clears are
visible. The pipeline model holds admission closed until no purge op is left
in S1 to S7, and we checked the two other readings.

Reopen when the last purge op issues (switch ``REOPEN_AT_ISSUE``). A lookup
enters S1 before the purge op for its set has cleared the valid bits at S4,
reads the old valid bit and hits the purged translation. In the trace that
rumur found, the lookup then misses the GPC and starts a fetch that holds the
purged translation, and that entry is not stale because the marking is over.
A lookup that hits both caches fails in the same way, because its response is
written after the drain ended and is not held by the marks. rumur printed::

   The following is the error trace for the error:

           entry that is not stale holds a purged answer at the acknowledge

   Status:

           1 error(s) found.

Reopen at the acknowledge (switch ``REOPEN_AT_ACK``). A port holds an older
lookup that must re-enter the pipeline (its walk retired just before the
purge, or was dropped as stale) and behind it a younger hit whose response was
written before the drain ended, so it is marked. The acknowledge waits for the
marked response, the response waits behind the older lookup, and the older
lookup waits for admission, which waits for the acknowledge. After traffic
stops nothing moves, and rumur printed::

   The following is the error trace for the error:

           deadlock

   Status:

           1 error(s) found.

Decisions made in the models
----------------------------

These choices were needed to write the models. The specification makes the
same ones, except for the faulted walk, which it does not mention.

* Before its walk answer an entry matches a TLB purge by VA at VA[47:30] with
  any ASID, and a purge by ASID on its ASID. After the answer it matches at
  the returned size, with the global bit. A walk that faulted is matched as if
  it were not answered.
* At the marking step an entry whose request has not gone out, or whose answer
  is already in, retires at once and its lookups replay. An entry that still
  waits for its answer keeps its id until the answer comes and is then
  dropped.
* A stale entry still matches new misses, which wait for it and replay when it
  retires.
* The queue marks are taken in the cycle of the stale marking, and a response
  written later does not hold the acknowledge.
* An S5 miss may take an entry only if two are free, or if the op at S7 is not
  a lookup, judged from registered state. S5 and S7 may both allocate in one
  cycle and then take different entries.
* A fill's PLRU write wins over a hit's S4 update to the same set in the same
  cycle. The model passes with either order, so this only affects which way
  is replaced later.
* Which of two ready fills goes first is left free. Replays and new lookups
  take the ports in turn.

Bench cases from the counterexamples
------------------------------------

Each counterexample becomes a case in an existing bench run. The first one is
the DR-3 case that the ``purge`` run already checks, and the last two extend
the DR-12 and DR-4 checks.

===============================  =========================================  ============  ====================
switch                           case                                       run           check
===============================  =========================================  ============  ====================
``EXACT_MATCH_BEFORE_ANSWER``    purge by VA against a large or global      ``purge``     ``DR-3``
                                 walk in flight
``TLB_PURGE_SKIPS_HIT_FETCHES``  TLB purge while a hit waits for its        ``purge``     ``purge-hit-fetch``
                                 descriptor
``REOPEN_AT_ISSUE``              lookups offered all through a purge        ``purge``     ``purge-reopen``
``REOPEN_AT_ACK``                older replay ahead of a marked response    ``purge``     ``purge-ack-order``
``PARK_MISSES_RETIRE_WAKE``      miss at the share limit around a retire    ``misses``    ``park-retire-wake``
``FILLS_BACK_TO_BACK``           walk answers to one set in consecutive     ``misses``    ``DR-12``
                                 cycles
``FILL_FETCHES_AGAIN``           two walks under one cold descriptor        ``gpc``       ``DR-4``
===============================  =========================================  ============  ====================

In every case the table version rises with the purge, as in the rest of the
bench, so a stale answer shows as a wrong translation or descriptor.

Purge by VA against a large or global walk. Look up VA A at 0x4000_5000
(``dtlb_req_va`` 0x40005, ASID 1) and hold its walk. Send a purge of kind 1
for VA 0x4000_0000 with ASID 1. Answer the walk as a 2 MB page
(``ptw_rsp_size`` 1), one cycle after ``inv_req`` transfers in one run and
after the acknowledge in another. Repeat with a walk that returns a 4 KB
global page (``ptw_rsp_global`` 1) and a purge that names ASID 2 and VA A. The first answer must be dropped, a second ``ptw_req`` for A must
follow, and the response must carry the new translation. A lookup of
0x4000_6000 after the acknowledge must walk.

TLB purge while a hit waits for its descriptor. Look up VA A and answer its
walk and descriptor fetch. Send a purge of kind 4 and wait for its
acknowledge, so that A's translation is cached and its descriptor is not.
Look up A again. The block sends a ``gpt_req`` and no ``ptw_req``, and the
bench holds ``gpt_rsp``. Send a purge of kind 1 for A with A's ASID, VMID and
security state, take its acknowledge while the fetch is still held, then
answer the fetch. The response for A transfers after the acknowledge, so it
must carry the new translation, and a new ``ptw_req`` for A must appear after
the purge was accepted. Repeat with kinds 0, 2 and 3.

Lookups offered all through a purge. Cache VA A in one of the last three TLB
sets that the set walk visits (VA[19:12] of 0xFD, 0xFE or 0xFF if the walk
goes upward), with its descriptor. From the cycle ``inv_req_valid`` rises
until 20 cycles after the acknowledge, keep a lookup of A offered on both
ports, a new one after each acceptance. Send a purge of kind 1 for A. Every
response that transfers after the acknowledge must carry the new
translation, and a ``ptw_req`` for A must appear after the purge was
accepted. Repeat with kind 5 for A's descriptor, where a new ``gpt_req`` is
expected, and with kind 0.

Older replay ahead of a marked response. Cache VA A. On the data port send B,
which misses, and then A, which hits and waits behind B. Send a purge of kind
0. One cycle after ``inv_req`` transfers, answer B's walk. Keep
``dtlb_rsp_ready`` and ``inv_ack_ready`` high. B's answer is dropped, so B
must be walked again. The responses of B and then A must transfer, and
``inv_ack_valid`` must rise, but only after A's response has transferred. The
bench watchdog catches a missing acknowledge. Repeat with B's walk answered
before the purge is sent, so that B is waiting to replay when the purge
arrives.

Miss at the share limit around a retire. Warm one descriptor D with one
lookup, and let every walk in this case return a PA that D covers, so that
fills hit the GPC. On the data port send misses to as many different pages
as the port's share (12 at ``WALK_DEPTH`` 16, three quarters of the value read
from ``ID``), and hold all their walks. Answer the first walk. Send one more
miss N, accepted d cycles after that answer, for each d from 0 to 15 in turn,
and hold the other walks for 300 cycles. For every d, a ``ptw_req`` for N must
appear before the second walk is answered.

Walk answers to one set in consecutive cycles. Send misses to four pages with
equal VA[19:12], with that set empty, and hold the walks. Answer the four
walks in four consecutive cycles, then look up all four pages again. All must
hit, with no ``ptw_req`` and no fault 7. Repeat with the set full of four
older pages, and with two answers one and two cycles apart.

Two walks under one cold descriptor. Send misses to two pages whose walks
return PAs in one 64 KB region, with its descriptor not cached. Answer the
second walk k cycles after the first, for k from 1 to 8, and hold ``gpt_rsp``
for 50 cycles after the first ``gpt_req``. Exactly one ``gpt_req`` for the
descriptor may appear. After it is answered both responses must transfer with
fault 0, and later lookups of both pages must hit with no further request and
no fault 7.

What the models leave out
-------------------------

Neither model covers resets, the register port, ``CTRL.gpc_en``, permission
checks, descriptor errors, purges by VMID or the reserved purge kinds. Each
run makes one change to the tables and sends one purge that covers it, and
no purge is sent without a change. Latency and throughput are left to the
bench.

The message model keeps one op between S1 and S7, so ops never overlap there
and a miss is matched in the step that reads the TLB. The races inside the
pipeline are the pipeline model's job. With one request per port nothing can
park. There is one VMID and one security state.

The pipeline model has no ASIDs, global pages or large pages, which the
message model covers. Both pages share one TLB set and one descriptor, so the
GPC LRU bit never chooses and is left out. A lookup that misses the TLB
leaves the pipeline after its S5 decision. The acknowledge is taken in the
cycle it is raised, and the change to the tables arrives with its purge.
Between two edges the requester may hand over or take several requests and
responses, which allows more than the ports do. The deadlock check finds
states that nothing can leave once traffic has stopped, but not a cycle of
states that never finishes.

The share of a port is counted exactly in the pipeline model. The
specification counts it from registers a cycle late and also charges the op
at S7 to its port, so the count is never too low. At a share of one entry
that count parks a miss when the port owns nothing, and no retire ever wakes
it, so the model does not use it. When it parks a miss at the real share,
the port owns at least share minus one entries by the count (5 or more from
``WALK_DEPTH`` 8), and every park in the cycle after a retire is woken by the
registered retire vector, so a later retire always comes.

We cut both models to stay within five minutes. The first message model,
with a two-stage pipeline and purges of any kind sent at any time, had
reached 194 million states when we stopped it after 15 minutes. The first
pipeline model, with rumur's liveness property, purges arriving apart from
their table change and a separate acknowledge transfer, searched 16 million
states in five minutes and then did not finish its liveness proof in another
ten.
