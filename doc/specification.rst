Smiltene-TLB specification
==========================

Smiltene-TLB is a level-2 translation cache that sits beside one core. It
takes the core's instruction and data L1 TLB misses on two ports, translates
each one in a 1,024-entry, 4-way translation cache (the TLB), and checks the
resulting physical address against a 512-descriptor, 2-way granule protection
cache (the GPC) before it answers. TLB misses go to the page-table walker and
GPC misses fetch a granule protection table (GPT) descriptor. An invalidation
engine applies TLB, GPC and granule-transition purges, and a small register
port holds the enable, the GPT base and an error syndrome.

Everything the block shows at its ports and registers is fixed by the
interface specification, and the RTL in ``rtl/`` is built as described here.
The top level is ``smiltene_tlb`` with one parameter, ``WALK_DEPTH``, the
number of outstanding table entries (8 by default, 8 to 24 allowed).

The core of the design is one pipeline of seven stages, S1 to S7, that never
stalls. Every operation (op) enters it at S1 through one arbiter, and every
decision about what may enter is taken there. A lookup that hits both caches
is accepted at edge 0, enters S1 at edge 1, is written into the port's output
register at edge 7 and transfers at edge 8. A lookup that cannot finish in one
pass is parked in its response queue slot at S7, and it is replayed from there
later. So misses never hold up hits, on either port.

Units
-----

====================  =========  ======================================================
module                instances  job
====================  =========  ======================================================
lookup_ports          2          two-entry input buffer of one port, ``req_ready``,
                                 head valid bit and head set index from flops
response_queue        2          16 slots per port in order of acceptance, replay
                                 offers, output register
op_arbiter            1          grants one op a cycle, drives the TLB macros for S1,
                                 holds S1
tlb_state             1          TLB valid and PLRU flops, fill victim, flash clear
tlb_way               4          one TLB way: tag and data macros, channel registers,
                                 compare, masked data (S2, S3)
tlb_merge             1          S2 and S3 op records, OR of the ways, hit count,
                                 permission check, S4 register
gpc_check             1          S5 and S6 op records, GPC valid and LRU flops,
                                 granule check, S7 results
gpc_way               2          one GPC way: tag and descriptor macros, channel
                                 registers, compare
miss_table            1          outstanding walks and descriptor fetches, walk and
                                 fetch ports, fill ops
invalidation_engine   1          purge queue, drain, stale marking, purge ops,
                                 acknowledge
register_bridge       1          ``clk_reg`` handshake, crossing into ``clk``
config_regs           1          ``CTRL``, ``GPT_BASE``, ``SYNDROME`` and ``SYND_VA``
sram_256x64           10         wrapper of ``fakeram_256x64``
sram_256x32           2          wrapper of ``fakeram7_256x32``
clock_gate            96         wrapper of ``ICGx1_ASAP7_75t_R``
sync_cell             2          two-flop synchronizer with a synchronous clear
reset_sync            4          reset synchronizer
====================  =========  ======================================================

The package ``smiltene_pkg`` holds the fault codes, purge kinds, op kinds,
memory words and op records, and a few small functions (PLRU, permission
check, granule check, priority picks).

Operations
----------

Five kinds of op travel through the pipeline.

===========  ======================  ==================================================
op           comes from              what it does
===========  ======================  ==================================================
lookup       port buffer or a        reads both caches and answers its slot, or leaves
             response queue slot     its request in the slot to wait for a walk or a
             (replay)                descriptor
TLB fill     outstanding entry with  writes the TLB victim way at S1, then goes on as a
             a walk answer           hit with its own translation and answers the
                                     lookup that started the walk
GPC fill     outstanding entry with  passes S1 to S4 without a TLB access, writes the
             a descriptor            GPC victim way at S5, answers at S7
TLB purge    invalidation engine     reads one TLB set and clears the valid bits of the
                                     matching ways at S4
GPC purge    invalidation engine     reads one GPC set and clears the valid bit of the
                                     matching way at S7
===========  ======================  ==================================================

The arbiter grants, in this order: a purge op, a fill, a replay, a new lookup.
Replays and new lookups take the two ports in turn when both have one. While a
purge holds admission closed, only its own ops are granted.

The granted op's set index must cross the strip to all eight TLB macros and
meet their setup in the same cycle, which is why the grant is kept a few gates
deep. Every input of the arbiter is a flop of its own:

* the admission flag, and the purge op's valid, kind flags and set index
* the fill candidate, its victim way and a flag that the armed candidate
  writes the TLB (no GPC fill, no fault)
* the replay offer of each queue
* the head valid bit and head set index of each port buffer, which the buffer
  loads from its next state, so that no read-pointer mux sits ahead of the
  grant

Each pick is a one-hot AND of these flops, and the macro address is an AND-OR
of the picks with the registered set indices. The picks that reach the macros
are computed a second time for the S1 record and the grants, from the purge
op's two kind flags in place of its valid flop. The two sets are equal in
every cycle, but synthesis cannot merge them, so the macro selects do not drive
the wide record mux.

Pipeline
--------

Stage Sk is the op registered at edge k. The work listed is done in the cycle
that ends at that edge.

=====  =================================  ================================================
stage  registers                          work in the cycle before the edge
=====  =================================  ================================================
A      port buffer entry                  request registered at the boundary
S1     S1 op record, the eight TLB        arbiter grant, set index VA[19:12] to the TLB
       macros                             macros (a TLB fill writes its victim), valid
                                          and PLRU of a filled way set
S2     channel capture of tag and data,   valid bits of the S1 set selected within each
       copy of the compare fields in      group of 16 sets, macro outputs captured in
       each channel, S2 record, valid     each way channel
       bits of 16 candidate sets
S3     per-way hit, purge hit and masked  valid bits of the S2 set picked from the 16
       translation, S3 record             candidates, tag, ASID or global, VMID,
                                          security state and valid compared in each
                                          channel
S4     merged translation, hit, conflict  OR of the four ways, hit count, permission
       and permission flags               check, PLRU of a hit and valid clears of a
                                          purge op written at the edge
S5     S5 record, the four GPC macros     TLB result sorted out (below), PA[23:16] to the
                                          GPC macros (a GPC fill writes its victim), a TLB
                                          miss matched against the outstanding table
S6     GPC channel capture, S6 record     valid bits of the S5 set read from flops, GPC
                                          outputs captured
S7     output register and queue slot,    GPC compare, granule field of each way checked
       outstanding table                  beside it, fault code, a GPC miss matched
                                          against the outstanding table, queue slot
                                          updated
=====  =================================  ================================================

The macro outputs are only defined in the cycle after a read, because the
macro model returns X after a cycle without ``ce_in``. Each channel therefore
captures them under a registered "read issued" bit, and the compare uses them
only under the next copy of that bit. A macro written in a cycle returns the
old word, so a fill op never uses the read data of the way it writes.

Only a hit leaves a TLB way channel, as its translation ANDed with the hit. The
centre then ORs four 59-bit words instead of selecting among 512 bits.

Sorting out the TLB result at S5
''''''''''''''''''''''''''''''''

The S4 record is sorted into exactly one of these outcomes, in this order.

=========================================  =========================================
condition                                  outcome
=========================================  =========================================
lookup and ``CTRL.gpc_en`` is 0            fault 6, carried to S7
lookup and more than one TLB way hit       fault 7, carried to S7
lookup and no TLB way hit                  TLB miss, matched in the outstanding
                                           table, the outcome is carried to S7
fill op that carries a fault               that fault (1, 3 or 5), carried to S7
access not allowed by the permissions      fault 2, carried to S7
otherwise                                  both GPC ways are read (a GPC fill writes)
=========================================  =========================================

The enable is sampled once per pass through S5. A replayed lookup passes S5
again and samples it again, which the interface specification allows because
the lookup was accepted before any later write of ``CTRL``. Fill ops do not
sample the enable, since they answer a lookup that already saw it set.

The GPC macro enables do not wait for this sorting. Three flags are registered
with the S4 record and give the same result as the table:

====================  ===============================================================
flag                  set for
====================  ===============================================================
reads GPC             a GPC purge op, or a TLB fill that carries no fault and is
                      permitted
reads GPC if enabled  a lookup with exactly one TLB way hit that is permitted
writes GPC            a GPC fill that carries no fault and is permitted
====================  ===============================================================

At S5 the read enable is the first flag, or the second while ``CTRL.gpc_en``
is 1, and the third writes the GPC victim way. The valid and LRU updates
decode the same fill condition from the record, so that the third flag drives
the macros alone.

Results at S7
'''''''''''''

A lookup or TLB fill that read the GPC ends in one of these outcomes.

=============================  ==============================================
GPC result                     outcome
=============================  ==============================================
both ways hit                  fault 7
no way hit                     GPC miss, see the outstanding table
one way hit                    granule field PA[15:12] of its descriptor is
                               checked, fault 4 if the security state is
                               refused, else fault 0
=============================  ==============================================

A GPC fill checks the field of its own descriptor, selected at S5. Whenever
the fault code is not 0 the answer carries PA and attributes of 0.

Every op that belongs to a lookup updates that lookup's queue slot at S7, and
nowhere else. The slot gets the answer, or, after a TLB miss at S5 or a GPC
miss at S7, the request itself together with the entry to wait on. An answer
that belongs to the next slot to leave goes straight into the output register
as well, when that register is free or transferring.

For a lookup the order above gives the priority 6, then 7 for a TLB
conflict, then 2, then 7 for a GPC conflict, then 4. A walk fault (1 or 3) or
a descriptor error (5) is the answer of the fill op that carries it. A lookup
with a permission fault is answered without a GPC lookup or descriptor fetch.

Memory words
------------

The TLB is indexed by VA[19:12] and the GPC by PA[23:16]. Spare bits are
written as 0 and never read.

TLB tag word (``fakeram_256x64``, one per way):

=======  =====  ============================
bits     width  field
=======  =====  ============================
63:36    28     VA[47:20]
35:20    16     ASID
19:4     16     VMID
3:2      2      security state
1        1      global
0        1      spare
=======  =====  ============================

TLB data word (``fakeram_256x64``, one per way):

=======  =====  ============================================
bits     width  field
=======  =====  ============================================
63:28    36     PA[47:12] of the stored 4 KB fragment
27:12    16     attributes
11:8     4      permissions
7:6      2      page size (0 4 KB, 1 2 MB, 2 1 GB)
5:0      6      spare
=======  =====  ============================================

GPC tag word (``fakeram7_256x32``, one per way):

=======  =====  ============================
bits     width  field
=======  =====  ============================
31:8     24     PA[47:24]
7:0      8      spare
=======  =====  ============================

GPC data word (``fakeram_256x64``, one per way): the 64-bit descriptor as
fetched, with the field of granule i in bits 4i+3 to 4i.

A larger page is stored as the 4 KB fragment that holds the requested VA. Its
stored PA is ``{page PA above the page size, VA below the page size}``, formed
when the walk answer is taken in, so a lookup of that fragment needs no further
arithmetic. For example, a 2 MB page whose walk returns PA[47:21] = P, for a
lookup of VA[20:12] = V, is stored with PA[47:12] = {P, V}. Other 4 KB pages of
the same 2 MB page are other fragments, each walked and filled on its own.

Valid bits and replacement state are flops: four valid bits and three tree-PLRU
bits per TLB set, two valid bits and one LRU bit per GPC set. The TLB sets are
clock gated in 16 groups of 16, and every read of them takes two steps. The
first step selects the member set (index bits 3:0) in each group and registers
16 candidates, and the second picks the group (index bits 7:4) from those
registers. The 1,024 valid flops are spread along the whole strip, so a single
selection in one cycle does not meet timing. For the S1 set the second step
sits in the S2 cycle beside the tag compare, and its result only enters the
final AND of the hit. Both steps read the flops as they were in the S1 cycle,
so no update needs a bypass.

The victim is the lowest invalid way, else the PLRU (LRU) way. The first step
of the TLB victim read takes the set of the entry being loaded into the fill
candidate register, and the second step registers the victim a cycle later,
when the candidate becomes grantable. Both steps repeat in every cycle while
the candidate waits, so the victim follows later hits and purges. A fill sets
its way's valid bit and makes it most recently used at its own write edge, and
fills are at least three cycles apart, so two fills to one full set in a row
always see each other and pick different ways. A TLB hit updates the PLRU at
S4, a GPC hit updates the LRU bit at S7, and a fill wins when both land on one
set in the same cycle. A TLB hit writes only the two PLRU bits on the path to
its way, pointing them away from it, so the update never reads the old state. For example, a hit on way 2 writes bit 0 to 0 and bit 2 to 1 and leaves
bit 1 as it is.

Every update of a valid or replacement flop is steered by a set decode that is
registered a cycle ahead, as one-hot group and member vectors: the TLB fill set
from the candidate, the TLB hit and purge set from the S2 index, the GPC fill
set from the S3 record and the GPC hit and purge set from the S5 record. The
GPC fill writes only when the fill op carries no fault and its translation is
permitted, which is the same condition as a fault code of 0 but leaves
``CTRL.gpc_en`` out of the path.

Response queues
---------------

Each port has 16 slots, taken in order of acceptance. A request counts against
the 16 from acceptance until its response has transferred, including the two
buffer entries, and ``req_ready`` is computed from registered counts as if a
request arrived in the current cycle. A request gets its slot number when it
leaves the buffer. The slot word is written once per pass, at S7, with either
the answer or the request that must be replayed, so one write port serves
every slot.

=========  ===================================================================
state      meaning
=========  ===================================================================
free       not in use
issued     in the pipeline, or held in the replay offer register
wait       waits for a given outstanding entry to retire
park       waits for any outstanding entry to retire
replay     ready to be offered to the arbiter again
done       holds the answer
=========  ===================================================================

==========  ==========  =======================================================
from        to          when
==========  ==========  =======================================================
free        issued      the buffer head is granted
issued      wait        a miss waits on an entry or takes one
issued      park        a miss finds no entry it may use
issued      replay      the entry it missed on retired while the lookup was in
                        S5 or S6
wait        replay      its entry's bit is set in the registered retire vector
park        replay      any bit of the registered retire vector is set
replay      issued      the slot is loaded into the replay offer register
issued      done        its answer is written at S7
wait        done        a fill op answers the lookup that started its entry
done        free        one cycle after its response transferred
==========  ==========  =======================================================

Each queue offers one replay at a time from a register, choosing the oldest
slot in the replay state. The output register is loaded when it is empty or
its response transfers, and ``rsp_ready`` drives that load enable directly, so
a port streams one response per cycle without repeating a beat. All other uses
of the transfer are one cycle later, from a registered copy.

Outstanding table
-----------------

Each entry holds one page-table walk or one descriptor fetch, and its ``id`` on
the walk and fetch ports is the entry number.

===============  ====================================================================
field            contents
===============  ====================================================================
state            see below
walk             the entry was allocated by a TLB miss
fetch            the entry fetches (or fetched) a descriptor
answered         the translation is known (walk answered without a fault, or taken
                 from a TLB hit)
stale            a purge matched the entry, its answer will be dropped
port, slot       the lookup that allocated the entry
request          VA[47:12], ASID, VMID, security state and access type of that lookup
translation      stored PA, attributes, permissions, page size, global
fault            fault of the walk answer (1 or 3) or of the fetch (5), else 0
descriptor       the fetched descriptor
===============  ====================================================================

=============  =================================  ====================================
state          meaning                            leaves when
=============  =================================  ====================================
free           unused                             allocated
walk send      waits to go out on ``ptw_req``     loaded into the walk output register
walk wait      walk sent                          walk answer taken in
walk done      answer held, fill op wanted        loaded as the fill candidate
fetch send     waits to go out on ``gpt_req``     loaded into the fetch output register
fetch wait     fetch sent                         descriptor taken in
fetch done     descriptor held, fill op wanted    loaded as the fill candidate
filling        fill op in the candidate register  the fill op leaves S7 (retire), or
               or in the pipeline                 its GPC lookup misses (fetch send)
=============  =================================  ====================================

A stale entry in walk send, fetch send, walk done, fetch done or filling is
retired in the next cycle. A stale entry in walk wait or fetch wait stays until
its answer is in, because its ``id`` may not be used again before then, and is
retired in the cycle after. So a stale answer is never cached and never
returned.

Allocation and matching
'''''''''''''''''''''''

A TLB miss at S5 matches entries with the walk flag on VA[47:12], VMID and
security state, in any state, including entries that already turned into a
descriptor fetch. ASID is left out, so a global page is walked once. A lookup
with another ASID that waited on a non-global walk misses again on replay and
then walks for its own ASID.

A GPC miss at S7 matches entries with the fetch flag on PA[47:16], in any
state.

With a match, the lookup's slot waits on that entry. Without one, the lookup
takes a free entry (S7 takes the lowest free entry, S5 the highest) and its
slot waits on it, or parks if no entry may be taken. An S5 miss may only take
an entry if two are free, or if the op in S6 cannot allocate at S7 in the same
cycle. A port may hold at most three quarters of the entries (6 of 8). The
entries of each port are counted from registers one cycle late, with the last
cycle's allocations added and its retires left out, so the count is never too
low, and the S5 check also counts the op in S6 against the quota of its port.
Entries written at an edge are seen by the match in the next cycle.

The state of an entry follows the match, but its flags, request and
translation do not wait for it. In every cycle the lowest free entry takes the
flags, request and translation of the op in S6 if that op is a lookup that
reads the GPC, and the highest free entry takes the flags and request of the
TLB miss at S5, when there is one. The S7 words win when both land on the one
free entry, which is the case where S5 may not allocate. The stale flag of a
free entry is cleared in every cycle. A free entry is never read, so these
writes only matter when the entry is taken, and the wide payload then hangs on
a few flops and the free vector instead of the tag and table compares.

When a TLB fill's own GPC lookup misses at S7, its entry becomes the descriptor
fetch (fetch send) and keeps its lookup waiting. If another entry already
fetches that descriptor, the lookup waits on that entry instead and the fill's
entry retires.

Retire and wake
'''''''''''''''

An entry retires when its fill op leaves S7 with an answer, when its TLB fill
hands over to another entry's fetch, or when it is stale as described above.
The retire vector is registered, and waiting slots are woken from the
registered copy in the next cycle. A lookup that missed the TLB is matched at
S5 but only written into its slot at S7, so S5 and S6 check the registered
retire vector for the entry that the lookup waits on (or for any entry, if it
parks) and the slot is then written as ready to replay. The port counts are a
cycle late, so a lookup that parks at S5 or at S7 in the cycle after a retire
edge may have been refused for the entry that just retired. Such a park is
taken as woken at once, since the registered retire vector shows that retire
only in that cycle. In every case a lookup that matched an entry in the cycle
the entry retired, or parked in the cycle an entry retired, is woken, never
left behind.

A fault or abort is answered only to the lookup that started the entry, and is
never cached. Lookups waiting on that entry replay and walk or fetch again for
themselves.

Walk and fetch ports
''''''''''''''''''''

Each port has one output register, loaded from the entries in send state,
taking them round-robin, only while the register is empty. The request stays
unchanged until ``ready``, and the entry moves to its wait state when it is
picked. A walk request can therefore go out at most every other cycle. The
descriptor address is ``GPT base[47:3] + PA[47:16]``, added in the cycle after
the entry is picked so that the wide add does not follow the pick, and a
descriptor fetch goes out at most every third cycle. Both response ports are
registered at the boundary and written into their entry in the next cycle, and
``ptw_rsp_ready`` and ``gpt_rsp_ready`` are high whenever the block is out of
reset.

The fill candidate register is loaded with a copy of one entry in walk done or
fetch done state when it is empty. The entry is chosen round-robin a cycle
earlier and registered as a one-hot vector, and the load only checks that the
chosen entry is still done and not stale. The candidate becomes grantable one
cycle after the load, when the TLB victim for its set has been registered.
If a purge marks the candidate's entry stale, the candidate is dropped in the
next cycle. Admission is still closed then, so it cannot be granted first. The
candidate is not loaded in the marking cycle itself, because an entry picked
then could be marked at the same edge and retire at once, and the candidate
would answer its lookup a second time and free the entry again after another
miss had taken it.

Purges
------

Purges are queued two deep and carried out one at a time, in order.

#. The engine closes admission, so the arbiter grants nothing but purge ops.
   Lookups are still accepted into the buffers and queues.
#. It waits until S1 to S6 are empty (an op in S6 has written its result at
   the S7 edge).
#. In one cycle it marks matching outstanding entries stale, marks every queue
   slot that holds an answer, and for kinds 0 and 4 clears all valid flops of
   the TLB or GPC. The strobes for this cycle come from their own flops, set
   when the drain ends, because they reach every valid flop and entry.
#. For kinds 1, 2 and 3 it sends 256 TLB purge ops, one per set, and for kind
   5 one GPC purge op for set PA[23:16].
#. When the pipeline is empty again, the last purge op has cleared its valid
   bits, and admission reopens. A lookup granted after that reads the cleared
   bits.
#. Once both ports have released every marked response, ``inv_ack_valid``
   rises and stays up until ``inv_ack_ready``. The next purge starts after the
   acknowledge has transferred.

A TLB purge op compares each valid way of its set at the size stored in the
data word. The fragment's VA is ``{tag VA[47:20], set VA[19:12]}``, so a 4 KB
entry matches on VA[47:12], a 2 MB entry on VA[47:21] and a 1 GB entry on
VA[47:30]. A GPC purge op compares PA[47:24] in set PA[23:16].

Outstanding entries are matched as follows. Before its walk answer an entry's
page size and global bit are unknown, so the widest match is used. An entry
whose walk was answered with a fault, or with the reserved size 3, is matched
the same way, because the size and global bit of such an answer are ignored.

===========  =============================================================
kind         entries marked stale
===========  =============================================================
0            every entry
1            VMID and security state equal, and VA equal at the stored size
             with equal ASID or a global page once answered, or VA[47:30]
             equal with any ASID before the answer
2            VMID, security state and ASID equal, unless answered as global
3            VMID and security state equal
4            every entry with the fetch flag
5            entries with the fetch flag and PA[47:16] equal
6, 7         none
===========  =============================================================

Entries with the fetch flag hold the translation that their lookup will be
answered with, so the TLB kinds apply to them too. A purge of kinds 0 to 3 on a
busy workload with many fetches in flight therefore also costs some descriptor
fetches.

A kind-1, 2 or 3 purge takes about 260 cycles with the pipeline empty, and the
others a few cycles. The acknowledge can wait on a response held by
``rsp_ready`` low, which is why the core must keep draining responses.

Registers and the register bridge
---------------------------------

The register map is given in the interface specification. ``CTRL``,
``GPT_BASE_LO`` and ``GPT_BASE_HI`` are written by the bridge. ``SYNDROME``
records an answer of fault 3, 5 or 7 in the cycle it is written at S7, with the
port and VA[43:12] of the lookup. A write of 1 to ``SYNDROME[31]`` clears
valid and overflow only, so the fault code and port of the last record can
still be read. If the write comes in the same cycle as such an answer, the
clear goes first and the answer is recorded as the first.

The bridge runs two four-phase handshakes. On the ``clk_reg`` side, ``reg_req``
is registered, and while the link is idle (no request to the core, no
acknowledge from it, ``reg_ack`` low) the address, write flag and write data
are registered too. One cycle later the request to the core rises. The core
side sees it through a two-flop synchronizer, carries out the access in one
cycle (a write, or a read into the core read-data register) and raises its
acknowledge. The ``clk_reg`` side sees that through another two-flop
synchronizer, raises ``reg_ack``, takes the read data and drops the request to
the core. ``reg_ack`` falls once the master has dropped ``reg_req`` and the
core has dropped its acknowledge.

The address, write data and both read-data registers have no reset, so that a
reset in either domain can never change a value that the other domain is
reading. Their values are held by the handshake and cross as qualified data.

Each reset is synchronized in its own domain and also brought into the other
domain through a reset synchronizer and two plain flops, so that its
assertion is synchronous there too.

A core reset alone clears both caches, the outstanding table, the purge queue,
the response queues, the registers and the core side of the handshake, and
holds every core-side ``ready`` and ``valid`` low. On the ``clk_reg`` side it
clears the acknowledge synchronizer and keeps ``reg_ack`` from rising. A
``reg_ack`` that is already high stays high with its read data until the
master drops ``reg_req``, and since the request to the core was dropped when
that acknowledge rose, the access is not repeated. A request not yet
acknowledged is carried out after the core leaves reset, even if the core had
already carried it out just before the reset, because the reset has undone it.

The ``clk_reg`` side takes the core's acknowledge only while two copies of the
core reset are high. The output of the reset synchronizer
(``core_reset_synced_n``) falls as soon as ``rst_n`` falls, so an acknowledge
that is still crossing at that moment never raises ``reg_ack``. The copy two
flops later (``core_reset_in_reg_n``) stays low until the acknowledge
synchronizer has been cleared, so an acknowledge left over from before a short
reset is not taken either. The request to the core drops on that acknowledge
whether ``reg_ack`` rises or not, and is raised again once the acknowledge
synchronizer is clear. The core carries out the access when it leaves reset,
and ``reg_ack`` rises six to seven ``clk_reg`` cycles after ``rst_n`` rises.

Only the acknowledge flop behind ``reg_ack`` samples the asynchronous fall of
``core_reset_synced_n``. If the request flop sampled it as well, a reset
falling close to a ``clk_reg`` edge could be resolved one way by the
acknowledge and the other way by the request,
and the core would repeat a write that had already been acknowledged. The cost
is that after a core reset shorter than about two ``clk_reg`` cycles the core
can carry out the request twice, with the same address and data. This leaves
the same register contents. A second write of 1 to ``SYNDROME[31]`` finds
nothing to clear, because the reset has cleared the syndrome and ``gpc_en`` is
0 until ``CTRL`` is written again.

A register-domain reset alone clears the ``clk_reg`` side and, through its
copy, the core side of the handshake. Lookups go on. The address and data
registers start to follow the master again no sooner than two ``clk_reg``
edges after the reset is asserted, while the core side has been cleared about
three ``clk`` cycles after it. While three ``clk`` periods are shorter than
two ``clk_reg`` periods, which holds whenever ``clk`` runs at least twice as
fast as ``clk_reg``, a cut-off write therefore either took effect whole or not
at all. With ``clk`` at 250 MHz and ``clk_reg`` at 200 MHz, a reset that cuts
a write of ``GPT_BASE_HI`` while the master moves on to a write of ``CTRL``
can make the core write ``CTRL`` with the new data. ``reg_ack`` is the
acknowledge flop gated by the synchronized register reset, so it falls with
``rst_reg_n`` and not at the next ``clk_reg`` edge.

Clocks, resets and clock gating
-------------------------------

``clk`` clocks everything except the ``clk_reg`` side of the bridge. Only the
reset synchronizers have an asynchronous reset. Every other flop resets
synchronously. ``test_mode`` routes the raw reset pins past the synchronizers.

The fall of ``core_reset_synced_n`` reaches the D input of the acknowledge flop
through the clear arc of the synchronizer's second flop. OpenSTA does not time
through clear arcs by default, so this path has no check. Its delay of a few gates
(172 ps from ``rst_n`` at SS in the synthesized netlist) only moves the
instant from which the acknowledge treats the core reset as arrived. The
release of the same net is an ordinary ``clk_reg`` path.

The flops behind the ports reset only at the next edge, so the ten ready and
valid outputs of the core domain are gated by ``core_rst_n`` and ``reg_ack``
by the register domain's synchronized reset. Each output then falls with its
reset pin, through the same untimed clear arcs, and its release is an
ordinary path from the synchronizer's second flop within the port budget.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``clock_gate``, with their
test enable on ``scan_en``. Where a gated group has a reset, its enable is
forced on during reset, and the valid groups also during a flash clear.

==================================  ======  =========================================
group                               gates   enable
==================================  ======  =========================================
TLB way channel registers           4       read issued at S1
GPC way channel registers           2       read issued at S5
TLB valid and PLRU, 16 sets each    16      fill, hit, purge op, flash clear, reset
GPC valid and LRU, 16 sets each     16      fill, hit, purge op, flash clear, reset
outstanding entry request           8       a miss at S5 or S7 that may take
                                            the free entry
outstanding entry translation       8       walk answer, a lookup at S7 that may
                                            take the free entry
outstanding entry descriptor        8       descriptor answer
response queue slot words           32      S7 update of the slot
control registers                   1       register write, reset
syndrome registers                  1       recorded answer, clear, reset
walk request word                   1       walk issued to the walker
descriptor fetch address            1       fetch staged for the port
fill candidate word                 1       next fill candidate loaded
response queue replay request       2       replay offered to the arbiter
==================================  ======  =========================================

The last four groups were gated for power after the RTL freeze (see RTL
freeze). Each of their enables comes from registers, since the gate's enable
pin is checked about 70 ps ahead of a flop's D pin. A bank whose load
condition comes from an input port in the same cycle, such as the walk
answer on ``ptw_rsp_valid``, stays on the free clock.

The macros are held off (``ce_in`` low) while ``scan_en`` is high. The scan
ports are in the RTL and ``scan_out`` is 0 until the flow stitches the chains.

Floorplan
---------

The block is a strip with a 5:1 outline whose long edges face the load-store
unit (north) and the L2 complex (south). Its core area is the scan netlist's
cell area plus the macros' 7,724.6 um2, over a starting utilization of 50%.
At RTL freeze the scan netlist has 8,232.5 um2 of cells (every flop counted
as its SDFH scan twin), which with the macros is 31,914 um2 of core. That
gives a core of 407.592 x 78.300 um and, with 2.16 um of margin on each side,
a die of 411.912 x 82.620 um (4.99:1). The outline is now fixed
(``FLOOR_DIE`` in ``flow/config.mk``); see RTL freeze below.

The twelve macros, each 42 um tall, stand in one row across the middle of the
core, so about 18 um of rows remain above and below them. Each way is a
facing pair: the tag macro mirrored (MY, pins east), a channel of 15 um, then
the data macro (R0, pins west), so that each way compares and masks in its
own channel and sends only its 64 masked bits to the centre. Pairs abut back
to back. From west to east:

===========  =========================  ================================
way          tag macro                  data macro
===========  =========================  ================================
TLB way 0    ``fakeram_256x64``, MY     ``fakeram_256x64``, R0
TLB way 1    ``fakeram_256x64``, MY     ``fakeram_256x64``, R0
GPC way 0    ``fakeram7_256x32``, MY    ``fakeram_256x64``, R0
GPC way 1    ``fakeram7_256x32``, MY    ``fakeram_256x64``, R0
TLB way 2    ``fakeram_256x64``, MY     ``fakeram_256x64``, R0
TLB way 3    ``fakeram_256x64``, MY     ``fakeram_256x64``, R0
===========  =========================  ================================

The row is 4 x 48.4 + 2 x 40.1 = 273.9 um long, which leaves about 67 um of
full-height rows at each end. The GPC pairs sit at the centre, where the
four TLB ways' outputs meet. The macros are placed by a script that finds
them by name and orientation, with a 2 um halo.

Pins are placed by script. The lookup ports are on the north edge over the
centre, the walk, descriptor and invalidation ports on the south edge, and
the register port, clocks, resets and scan ports on the west edge, with
``clk`` at mid-height. The east edge has no pins.

The power grid has M1 and M2 rails along the rows, M5 straps every 5.4 um
running north to south over cells and macros (crossing the macros' M4 supply
bars), M6 straps every 5.4 um east to west, and M7 straps every 2.72 um north
to south. The package bumps land on M7 on a 40 um grid, VDD and VSS in a
checkerboard, in two rows, and are given to sign-off as feed points.

The strap sizes follow from the 3% static drop a rail, which is 21 mV at the
typical corner's 0.7 V. At about 40 mW of logic over the strip plus 16.8 mW of
macros, each of the nine or ten bumps of a rail feeds about 6 mA. A 0.544 um M7
strap of each net every 2.72 um is 2.0 ohm a square a net, so current spread
over 20 um drops about 0.8 mV and over 40 um about 3.2 mV. The 0.288 um M6
pairs every 5.4 um are 7.1 ohm a square a net, 2.8 mV over 20 um. That leaves
most of the budget for the vias and the M5, M2 and M1 rails, 60% of the M7
tracks and 84% of the M6 tracks to signals.

The M7 straps were at first every 5.44 um. On route-01 the worst VSS drop was
24.1 mV (3.44%) at a clock gate in the GPC channel, midway between the two bump
rows. Along the path of least drop from that cell to its bump, M7 took 12 mV,
the M1 and M2 rails about 11 mV, M5 2 mV and the vias the rest. Signals used
1.2% of M7, and the deck allows an M7 strap no wider than 0.64 um (M7.W.2), so
the pitch was halved. On release 1.5 (route-11) the worst drop is 12.7 mV
(1.81%) on VDD, at a macro clock buffer, and 12.1 mV (1.73%) on VSS, at a
GPC tag macro.

Clocking
--------

``clk`` enters on the west edge at mid-height. The tree is built by our own
script, ``flow/cts.tcl``, and every register and macro clock pin sits at the
same depth below the pin:

=========  =========================================  ============  ========
level      place                                      cell          count
=========  =========================================  ============  ========
root       at the pin                                 ``BUFx16f``   1
trunk      along the north edge of the macro row      ``BUFx16f``   1
centre     between the two arms                       ``BUFx16f``   1
arm        between its two regions                    ``BUFx16f``   2
region     middle of each region                      ``BUFx16f``   4
sub        centroid of at most 6 branches, 100 um     ``BUFx16f``   about 30
branch     centroid of at most 10 leaves, 50 um       ``BUFx12f``   about 130
leaf       a chain run of at most 24 pins, 36 um      see below     about 950
=========  =========================================  ============  ========

The trunk is unloaded: the root, the trunk repeater and the centre drive
nothing but the next stage, so latency does not grow with the distance from
the pin. The four regions hold equal numbers of leaf drivers, not equal
widths. The west end, with the walk table, has about twice the leaves of the
other quarters, and with equal widths its region root ran 10 to 15 ps late
under that load. Sub-regions never mix branches north and south of the macro
row. Tree cells that would fall on a macro are moved to the edge of its halo.
Clock wires are estimated on M5.

As routed, the upper tree of the west arm runs slower than that estimate
and that of the east arm faster, which took the skew from 42.7 ps at the
tree stage to 82.1 ps on the routed extraction (route-10). Each ECO round
therefore balances the tree on the routed wires. The clock pins are grouped
by their driver, a leaf buffer or a clock gate. A group whose earliest pin
lies more than 64 ps before the latest pin of the block gets its driver in
RVT instead of LVT, and a group whose latest pin lies more than 64 ps after
the earliest gets its driver in SLVT, unless the driver's output slew at SS
would pass 75 ps. Such a cell keeps its place and wires. Release 1.5 ended
at 69.0 ps at SS.

Leaves follow the scan chains. The stitch gathers the flops of each clock
source (one clock gate, or ``clk`` itself) into groups of at most 24 flops
within 36 um and runs each chain through a group before it moves on. The
tree then cuts its leaves from runs of consecutive chain flops of one source,
in parts of about equal size, and merges a part of one or two flops into the
nearest part of its source that has room. A chain link between two leaves
is a hold path across their skew, and in route-06 such links took 1,460 hold
buffers. A gate whose registers fall into more than one leaf is cloned for
each further leaf, with the same enable and test enable.

The leaf size comes from the Liberty. A full leaf carries 11.8 fF of clock
pins (0.49 fF each) and about 12 fF of wire, where ``BUFx4f`` and ``ICGx4``
give 50 ps of slew at TT, under the limit of 60 ps with room for the wire.
Each leaf driver then takes the smallest size whose output slew at SS is at
most 68 ps (about 45 ps at TT), from ``BUFx2``, ``BUFx3``, ``BUFx4f`` and
``BUFx6f`` for free registers and ``ICGx1`` to ``ICGx4`` for gated ones. A
light leaf therefore runs on a small cell whose delay at its load comes close
to that of a full leaf, 40 to 54 ps at SS, so the sizes even out the leaves as
well as saving power. Each SRAM clock pin (25 fF) gets a ``BUFx6f`` of its
own at the leaf level, which matches the leaf delay at that load.

After the tree, ``flow/cts_repair.tcl`` balances the leaves. The register
and macro clock pins are grouped by their leaf driver. The target lies 30 ps
below the latest group's mean SS arrival, so that a few late groups do not
lengthen the whole tree. Most of the spread comes from the wires above the
branches (branch inputs at 296 to 343 ps before this scheme), so delay goes
first in front of tree cells, from the port down. A cell gets as many delay
buffers (``BUFx4f``, about 22 ps each) as its groups' mean deficit asks for,
but never so many that its latest group would pass the latest group of the
tree. Each group still more than 10 ps below the target then gets a chain of
its own, in front of its clock gate for a gated group, so that the gate's
enable keeps its time. The constraints are read again after the tree, before
repair, so that the port budgets count from the mean register arrival.
``clk_reg`` has leaves of the same kind under one root buffer at their
centroid.

The block is one flat level, so its flat timing is the sign-off timing.

RTL freeze
----------

The RTL is frozen from the commit that declares it in the README. The frozen
design has ``WALK_DEPTH`` 8. Its synthesis has 57,108 cells with 11,038 flops,
and its scan netlist (every flop counted as its SDFH scan twin) has
8,232.5 um2 of cell area beside 7,724.6 um2 of macros. The 5:1 outline at a
starting utilization of 50% then gives:

===========  ==================  ==================
area         width (um)          height (um)
===========  ==================  ==================
die          411.912             82.620
core         407.592             78.300
===========  ==================  ==================

These figures come from ``build/smiltene_tlb/reports/floorplan.txt`` and
``synth_stat.txt`` of the full-pass run route-01 in ``runs/``; the outline is
now a setting (``FLOOR_DIE``) and no longer follows synthesis. No RTL change
was made during the first full pass, whose misses are mostly in the clock
tree. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it. Two such reasons stood at freeze.

The S1 broadcast to the TLB macros misses setup by 4.4 ps on the final
extraction of route-01, with 868.7 ps of logic where the plan allows about
430 ps (``runs/review_runs.rst``, DR-11).

A functional miss was the other: a register write that completed in the core
just before a core reset was acknowledged while ``rst_n`` was still low and
then cleared by the reset, against the interface specification. It was left
for a later change because a change to the bridge re-runs the whole flow,
which did not fit beside the first full pass.

That change has since been made. The bench run ``reset_core`` sweeps a core
reset across a register write at 16 points (check ``core-reset-cut-write``),
and the write was lost at 6 of them. The bridge now raises ``reg_ack`` only
while both ``clk_reg`` copies of the core reset are high, and otherwise sends
the request to the core again after the reset, as described in the section on
the register bridge. Every bench run passes. Flat synthesis of the changed
RTL has 56,793 cells with the same 11,038 flops. The change adds two terms to
the bridge's logic, and the bridge synthesized alone with the same script has
501 cells against 571 before, which is ABC mapping the enables of the data
registers differently.

The first reason led to a change of the grant and of the S5 enables after
freeze. The worst S1 path of route-01 started at
``data_port.entry_valid[0]_reg``. The head valid bit was muxed by the read
pointer, then ranked behind purge op, fill and replay, and only then selected
among the four set index sources, before the two ``BUFx24`` of the broadcast.
Now every input of the arbiter is a flop of its own and the picks are one-hot
terms, as described under Operations. The S5 enables come from flags of the
S4 record, as described under Sorting out the TLB result at S5. No stage was
added. Every port behaves as before in every cycle, and each testbench run
prints the same checks and figures as before the change. The change adds 25
flops, and synthesis gives 57,965 cells.

The table gives the worst setup path into each kind of macro pin, at SS with
ideal clocks, for the frozen RTL and for the changed one, as slack and as the
number of cells between the launch flop and the pin:

========================  ===============  ===============  ===============  ===============
pins                      synthesis,       synthesis,       placement,       placement,
                          before           after            before           after
========================  ===============  ===============  ===============  ===============
S1 ``addr_in``            +190.6 ps, 11    +315.4 ps, 6     +113.3 ps, 15    +239.2 ps, 8
S1 ``ce_in``              +474.8 ps, 9     +588.2 ps, 5     +36.2 ps, 14     +227.6 ps, 8
S1 ``we_in``              +626.8 ps, 4     +683.9 ps, 3     +287.8 ps, 7     +398.1 ps, 6
S1 ``wd_in``              +716.7 ps, 1     +708.2 ps, 1     +514.0 ps, 6     +552.2 ps, 3
S5 ``addr_in``            +719.9 ps, 1     +719.9 ps, 1     +660.9 ps, 3     +672.3 ps, 3
S5 ``ce_in``              +521.7 ps, 8     +555.5 ps, 6     +228.5 ps, 9     +308.5 ps, 6
S5 ``we_in``              +639.0 ps, 6     +653.4 ps, 5     +261.3 ps, 9     +449.1 ps, 5
S5 ``wd_in``              +778.7 ps, 1     +783.6 ps, 1     +663.2 ps, 2     +536.0 ps, 3
========================  ===============  ===============  ===============  ===============

Synthesis has no wires, and its last gate drives all eight macros without a
buffer. The placed figures come from ``make placed`` with the placement's wire
estimate and include its buffers.

A third change after freeze was made for power. ``make gate-coverage`` runs
the bench's ``workload`` run on the RTL and counts, for every register that is
clocked in every cycle, the cycles in which it takes a new value. Of 3,424
free flops in 162 banks, the clock reached about 1,788 a cycle that loaded
nothing. Four banks whose enables come from registers now sit behind clock
gates of their own, 480 flops in all:

====================================  =====  ==============================  ==========
bank                                  flops  enable                          loads in
====================================  =====  ==============================  ==========
``outstanding.fill``                  208    ``fill_load``                   8.5%
``replay_request``, ``replay_slot``   154    ``replay_load``, in each queue  5.0, 6.7%
``ptw_req_va``, ``_asid``, ``_vmid``  73     ``walk_issue``                  5.1%
``ptw_req_sec``, ``ptw_req_id``
``gpt_req_addr``                      45     ``fetch_staged``                3.4%
====================================  =====  ==============================  ==========

The walk answer (``ptw_rsp_valid``), the descriptor answer (``gpt_rsp_valid``),
the purge queue (``inv_req_valid``) and the lookup port entries load on an
input port in the same cycle and stay free. ``fetch_key`` and ``gpt_req_id``
load one cycle ahead of ``gpt_req_addr`` on another condition and stay on
their enable.

A gate added for power must keep 80 ps of setup slack at SS at its enable
pin at the tree stage, since that pin is checked about 70 ps ahead of a
flop's D pin. In route-07 (``make enable-slack``) the replay gates kept
only 71.9 ps, because ``replay_load`` comes through the arbiter's grant.
Taking them out again (run route-07b) left the first ECO round unable to
route, so they stayed. On the tree of release 1.4, measured on route-10,
whose stages up to the tree equal route-08's, the fill, walk, fetch and
replay gates keep 222.8, 326.0, 627.2 and 105.2 ps. The final database
closes setup on every path through them.

Every port behaves as before in every cycle. The bench, the mutants (29 of
30 killed, survivor 9 as before) and coverage (811 of 815 lines, 301 of 304
branches) pass, and so does the four-state run. Synthesis gives 57,594 cells
with 11,063 flops and 101 clock gates, against 57,474 before. Each changed
module alone is smaller, and ABC maps the flat block a little differently.

A fourth change mends three faults at the ports. Each has a bench check that
fails on the RTL before the change (see the test plan). The ten ready and valid
outputs of the core domain, and ``reg_ack``, stayed high until the first edge
after their reset fell, because their flops reset synchronously. They are now
gated by their domain's synchronized reset (Clocks, resets and clock gating).
A miss that parked at S5 or S7 in the cycle after a retire edge, with its port
at its share of entries, was never woken by that retire, and is now taken as
woken (Retire and wake). Synthesis gives 57,545 cells with 11,064 flops, the
added flop being the S5 record's woken bit, which was a constant before.

Budgets
-------

Cells. The first synthesis at ``WALK_DEPTH`` 16 had 70,776 cells and 12,472
flops, and its placement 78,965 cells. At ``WALK_DEPTH`` 8, the lowest that
the plan allows, synthesis gives 57,387 cells with 11,038 flops and placement
58,649. That is the nearest to the planned 48,000, so ``WALK_DEPTH`` is 8.

Timing. Each stage has one core period of 1,000 ps, less 30 ps of uncertainty
and the capture register's setup, with 5% OCV on cells and nets and 10% on the
macros, whose Liberty is a typical-only view. S1 and S5 drive the macros from
the registered grant and need the macros' 50 ps setup, so they carry the least
logic. Their slack at placement is given under RTL freeze.
Port budgets count from the mean clock arrival at the registers.

SLVT cells may be at most 28% of the cells. LVT is the default, and placement
used 0.25% SLVT.

Power. Release 1.3 recovers power without giving up any requirement or
margin. Release 1.2 was measured twice: route-06, and a clean run of its
last commit that took another global-route outcome (setup +15.1 ps, hold
+1.9 ps, core skew 57.6 ps, port skew 20.7 ps, mean arrival 395.7 ps,
72.77 mW, of which 9.58 mW in the clock network). Its targets, on the
release run and the workload's activity:

==============================================  =====================  ==================================
figure                                          release 1.2            release 1.3
==============================================  =====================  ==================================
clock network power (``clock_power_mw``)        9.58 mW                at most 7.0 mW
standard-cell power (``power_mw`` less macros)  21.9 mW                at most 18.5 mW
cells added after placement                     5,085                  at most 3,500
hold buffers on scan inputs                     1,460                  at most 300
setup at SS, hold at FF                         +11.4 and +15.1 ps,    no lower than +11.4 and +1.9 ps
                                                +2.9 and +1.9 ps
core skew at SS                                 77.9 and 57.6 ps       at most 80 ps, about 50 ps at the
                                                                       tree stage
clock port skew                                 47.5 and 20.7 ps       at most 50 ps, port registers within
                                                                       about 40 ps of the mean at the tree
                                                                       stage
mean clock arrival at SS                        387.5 and 395.7 ps     no higher
enable slack of a gate added for power          none added             at least 80 ps at the tree stage
==============================================  =====================  ==================================

The clock target rests on the tree-stage trials of ``runs/cts_05_chain_leaves.rst``.
Balancing buffers, gate clones and branches fall with larger leaves that
follow the chains, and the scan hold buffers with the chain links that join
two leaves. The results of each release stand in the README.
