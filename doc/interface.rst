Smiltene-TLB interface
======================

Smiltene-TLB answers the core's L1 TLB misses. Each lookup is translated by a
1,024-entry translation cache, and the physical address is then checked
against a 512-descriptor granule protection cache (GPC) before the answer
leaves the block. Misses are sent to the page-table walker or to the granule
protection table (GPT) in memory. This document gives what is seen at the
ports and registers, which is all that a testbench needs.

All ports except the register port are synchronous to ``clk`` and are reset by
``rst_n``. The register port is synchronous to ``clk_reg`` and is reset by
``rst_reg_n``. Every valid/ready channel follows the usual rules: a transfer
happens at a rising edge where ``valid`` and ``ready`` are both high, and once
``valid`` is high it stays high, with its payload unchanged, until the
transfer. The block keeps these rules on its outputs and expects them on its
inputs. ``ready`` may rise and fall freely before ``valid`` rises.

Encodings
---------

Security state (``sec``):

======  ==========
value   state
======  ==========
0       secure
1       non-secure
2       root
3       realm
======  ==========

Access type (``access``):

=====  ===================================================
bit    meaning when set
=====  ===================================================
0      write
1      instruction fetch (execute)
2      unprivileged access
=====  ===================================================

Permissions returned by the walker (``ptw_rsp_perm``):

=====  ===================================================
bit    meaning when set
=====  ===================================================
0      read allowed
1      write allowed
2      execute allowed
3      unprivileged access allowed
=====  ===================================================

An access is refused with a permission fault when it writes without bit 1,
fetches without bit 2, is unprivileged without bit 3, or is neither a write
nor a fetch and finds bit 0 clear.

Page size (``ptw_rsp_size``): 0 is 4 KB, 1 is 2 MB, 2 is 1 GB. The value 3 is
reserved and is answered as a walk abort.

Fault codes (``fault``):

=====  ================  ======================================================
code   name              cause
=====  ================  ======================================================
0      none              translated and allowed
1      translation       the walker found no valid mapping
2      permission        the access type is not allowed by ``perm``
3      walk abort        the walker reported an external error, or size 3
4      granule           the granule's protection field refuses the security
                         state
5      GPT abort         the descriptor fetch returned ``gpt_rsp_error``
6      GPC disabled      ``CTRL.gpc_en`` is 0
7      conflict          more than one way of either cache hit
8-15   reserved          never returned
=====  ================  ======================================================

When ``fault`` is not 0, ``pa`` and ``attr`` are 0. Where several faults
apply, the first in this order is returned: 6, 7 from the translation cache,
1 or 3, 2, 7 from the GPC, 5, 4. A lookup refused with fault 2 is not looked
up in the GPC and starts no descriptor fetch.

Granule protection fields. A GPT descriptor is 64 bits and covers 64 KB of
physical address space, one 4-bit field for each 4 KB granule. Field ``i``
(bits ``4i+3`` to ``4i``) belongs to the granule with PA[15:12] equal to
``i``. A field of ``4'b1111`` allows every security state, and a field of
``{2'b10, s}`` allows only state ``s``. Every other value allows none.

Lookup ports
------------

The instruction port (``itlb_``) and the data port (``dtlb_``) are identical.

====================  ===  =====  ==============================================
signal                dir  width  meaning
====================  ===  =====  ==============================================
``*_req_valid``       in   1      request valid
``*_req_ready``       out  1      request accepted at this edge if valid
``*_req_va``          in   36     VA[47:12]
``*_req_asid``        in   16     address space identifier
``*_req_vmid``        in   16     virtual machine identifier, the realm in realm
                                  state
``*_req_sec``         in   2      security state
``*_req_access``      in   3      access type
``*_rsp_valid``       out  1      response valid
``*_rsp_ready``       in   1      response taken at this edge if valid
``*_rsp_pa``          out  36     PA[47:12]
``*_rsp_attr``        out  16     memory attributes, as the walker returned them
``*_rsp_fault``       out  4      fault code
====================  ===  =====  ==============================================

Each port answers every accepted request exactly once, in the order of
acceptance on that port. The two ports are independent: a miss or a stalled
response on one never holds the other's hits. Each port holds at most 16
requests between acceptance and response; ``req_ready`` is low while it holds
16.

The two ports share one lookup a cycle. Hits in both caches sustain one lookup
a cycle in total, taken round-robin when both ports have work. A lookup that
hits both caches, with no other traffic and ``rsp_ready`` high, is answered 8
cycles after acceptance: a request accepted at rising edge 0 transfers its
response at edge 8. Answers that need no walk or fetch, faults 2, 4, 6 and 7
among them, take the same 8 cycles. A response may wait longer behind an older
response of its own port or behind ``rsp_ready`` low, never shorter.

The physical address of a translation is ``{page PA, VA bits below the page
size}``. For a 2 MB page, PA[20:12] of the answer equals VA[20:12] of the
request, whatever the walker returned in those bits, and for a 1 GB page
PA[29:12] equals VA[29:12]. The granule check uses this address.

Page-table walk port
--------------------

====================  ===  =====  ==============================================
signal                dir  width  meaning
====================  ===  =====  ==============================================
``ptw_req_valid``     out  1      walk request valid
``ptw_req_ready``     in   1      walk request taken
``ptw_req_id``        out  5      outstanding-table entry, below ``WALK_DEPTH``
``ptw_req_va``        out  36     VA[47:12]
``ptw_req_asid``      out  16     ASID
``ptw_req_vmid``      out  16     VMID
``ptw_req_sec``       out  2      security state
``ptw_rsp_valid``     in   1      walk response valid
``ptw_rsp_ready``     out  1      high whenever the block is out of reset
``ptw_rsp_id``        in   5      the request's ``id``
``ptw_rsp_pa``        in   36     PA[47:12] of any 4 KB page inside the mapped page
``ptw_rsp_attr``      in   16     memory attributes
``ptw_rsp_perm``      in   4      permissions
``ptw_rsp_size``      in   2      page size
``ptw_rsp_global``    in   1      the page is global (valid for every ASID)
``ptw_rsp_fault``     in   2      0 none, 1 translation fault, 2 or 3 external abort
====================  ===  =====  ==============================================

Responses may return in any order and at any latency. An ``id`` is not used
again until its response has been taken. On an answer with ``ptw_rsp_fault``
not 0, the other payload fields are ignored. A response whose ``id`` has no
outstanding walk is a protocol error of the walker, and its effect is not
defined. The block uses only the PA bits at and above the page size, so the
walker may return either the page's base or the requested 4 KB page.

Descriptor fetch port
---------------------

====================  ===  =====  ==============================================
signal                dir  width  meaning
====================  ===  =====  ==============================================
``gpt_req_valid``     out  1      fetch request valid
``gpt_req_ready``     in   1      fetch request taken
``gpt_req_id``        out  5      outstanding-table entry, below ``WALK_DEPTH``
``gpt_req_addr``      out  45     byte address bits [47:3] of the 8-byte descriptor
``gpt_rsp_valid``     in   1      fetch response valid
``gpt_rsp_ready``     out  1      high whenever the block is out of reset
``gpt_rsp_id``        in   5      the request's ``id``
``gpt_rsp_data``      in   64     the descriptor
``gpt_rsp_error``     in   1      the fetch failed
====================  ===  =====  ==============================================

The descriptor for physical address PA lies at byte address
``GPT base + 8 * PA[47:16]``, so ``gpt_req_addr`` is ``GPT base[47:3] +
PA[47:16]``, modulo 2^45. Walk and fetch requests share one ``id`` space.
Responses may return in any order.

Invalidation port
-----------------

====================  ===  =====  ==============================================
signal                dir  width  meaning
====================  ===  =====  ==============================================
``inv_req_valid``     in   1      purge request valid
``inv_req_ready``     out  1      purge request accepted
``inv_req_kind``      in   3      purge kind
``inv_req_addr``      in   36     VA[47:12] for kind 1, PA[47:12] for kind 5
``inv_req_asid``      in   16     ASID for kinds 1 and 2
``inv_req_vmid``      in   16     VMID for kinds 1, 2 and 3
``inv_req_sec``       in   2      security state for kinds 1, 2 and 3
``inv_ack_valid``     out  1      acknowledge valid
``inv_ack_ready``     in   1      acknowledge taken
====================  ===  =====  ==============================================

=====  ===================  =================================================
kind   name                 removes
=====  ===================  =================================================
0      TLB all              every translation
1      TLB by VA            translations whose page, at its own size, holds
                            ``addr``, with equal VMID and ``sec``, and with
                            equal ASID or global
2      TLB by ASID          non-global translations with equal ASID, VMID
                            and ``sec``
3      TLB by VMID          translations with equal VMID and ``sec``
4      GPC all              every cached descriptor
5      granule transition   the descriptor that covers PA ``addr``
6, 7   reserved             nothing; acknowledged like the others
=====  ===================  =================================================

Every accepted purge gets one acknowledge, in order. The block holds two
purges, counting the one being carried out until its acknowledge rises. Once
the acknowledge has transferred, no lookup response that leaves the block
afterwards uses a translation, walk answer or descriptor that the purge
removes. This holds for answers that were in flight in any form when the purge
arrived: in the pipeline, waiting in a response queue behind ``rsp_ready``, or
outstanding at the walker or the descriptor source. Such a request is walked
or fetched again. The source must keep taking lookup responses while it waits
for the acknowledge, because the acknowledge can wait for them.

A purge stops new lookups, fills and replays from entering the pipeline until
the purge's own operations have passed through it, which takes about 260
cycles for a purge that visits every TLB set and a few cycles otherwise.
Each port's two-entry input buffer still accepts lookups meanwhile, and
further lookups wait with ``req_ready`` low until admission reopens.
Admission reopens before the acknowledge, so an acknowledge held back by
``inv_ack_ready`` low never stops lookups.

Register port
-------------

=================  ===  =====  =================================================
signal             dir  width  meaning
=================  ===  =====  =================================================
``reg_req``        in   1      request, four-phase
``reg_ack``        out  1      acknowledge, four-phase
``reg_write``      in   1      1 write, 0 read
``reg_addr``       in   8      byte address; bits [1:0] are ignored
``reg_wdata``      in   32     write data
``reg_rdata``      out  32     read data, valid while ``reg_ack`` is high
=================  ===  =====  =================================================

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, waits for ``reg_ack`` high, lowers ``reg_req``, and waits
for ``reg_ack`` low before its next request. It holds the other inputs stable
from the rise of ``reg_req`` to the fall of ``reg_ack``. A write has taken
effect in the core domain when ``reg_ack`` rises.

=======  ===============  ======  ====================================================
offset   register         access  contents
=======  ===============  ======  ====================================================
0x00     ``ID``           RO      [7:0] ``WALK_DEPTH``, [15:8] 16 (queue depth),
                                  [31:16] 1
0x04     ``CTRL``         RW      [0] ``gpc_en``, reset 0
0x08     ``GPT_BASE_LO``  RW      [31:12] GPT base [31:12], reset 0; [11:0] read 0
0x0C     ``GPT_BASE_HI``  RW      [15:0] GPT base [47:32], reset 0; [31:16] read 0
0x10     ``SYNDROME``     RW1C    [31] valid, [30] overflow, [11:8] fault code,
                                  [0] port (0 instruction, 1 data); reset 0
0x14     ``SYND_VA``      RO      [31:0] VA[43:12] of the recorded lookup; reset 0
=======  ===============  ======  ====================================================

Other offsets read 0 and ignore writes. Bits that the table does not show
read 0 and ignore writes, as do bits shown as read 0.

The syndrome records the first lookup answered with fault 3, 5 or 7 while
``SYNDROME.valid`` is 0. A later such answer while it is 1 sets the overflow
bit only. Writing 1 to bit 31 clears valid and overflow. Translation,
permission, granule and disabled faults are ordinary results and are not
recorded. The fault code, the port and ``SYND_VA`` keep their values after a
clear until the next record. Writes to other bits of ``SYNDROME`` are
ignored. Answers are recorded in the order in which the block produces them,
which can differ between the two ports from the order of acceptance. When
both ports produce one in the same cycle, the instruction port's answer is
taken as the first.

While ``CTRL.gpc_en`` is 0, which it is after every core reset, each lookup is
answered with fault 6. No walk and no descriptor fetch is started for it, and
nothing is cached for it. The enable is sampled once for each lookup, after
the translation cache has been read. A lookup accepted after ``reg_ack`` rises
for a write of ``CTRL`` sees the new value. A lookup accepted before may see
either value. A descriptor fetch requested after ``reg_ack`` rises for a write
of the base uses the new base, and one requested before may use either.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block.

A core reset (``rst_n`` low) clears both caches, the outstanding table, the
purge queue, the response queues and the registers. While it is low, and for a
few cycles after it rises, every ready and valid output of the core domain is
low. Each ready output that is high when idle is high again at most 8 cycles
after ``rst_n`` rises. Walk, fetch and purge transactions that were in flight
are abandoned, and the partners on those ports, which share ``rst_n``, must
abandon theirs, so no response with an old ``id`` and no old acknowledge is
expected. Lookups accepted before a core reset are abandoned, so the lookup
sources share ``rst_n`` as well. A register request that has not been
acknowledged waits, with ``reg_ack`` low, and is carried out once the core is
out of reset. If ``reg_ack`` is already high when the core reset arrives, it
stays high, with ``reg_rdata`` unchanged, until ``reg_req`` falls, and the
request is not repeated.

A register-domain reset (``rst_reg_n`` low) clears the register port's
handshake and leaves lookups running. ``reg_ack`` is low during it and after
it until a new request. ``clk_reg`` must give at least two edges while
``rst_reg_n`` is low, and it may stop between register requests. While
``clk`` runs at least twice as fast as ``clk_reg``, a write that the reset
cuts off either takes effect whole or not at all, and never writes part of a
value or another register. With a slower ``clk`` it can write the register
that the master's inputs have moved on to.

In test mode (``test_mode`` high) both resets reach the flops directly, with no
synchronization.

Where requests meet
-------------------

Two misses to one page. Lookups that miss on the same VA page, VMID and
security state while a walk for that page is outstanding share the walk. At
most one walk for a given page, VMID and security state is outstanding at a
time. A lookup with another ASID that shares a walk for a non-global page is
walked again for its own ASID after the first walk is answered.

Two misses to one descriptor. At most one fetch for a given descriptor
address is outstanding at a time. Lookups that miss on a descriptor being
fetched wait for that fetch.

A fill racing a lookup. A lookup that reads a set just before a walk's answer
is written there waits for that walk and is not walked again.

Full outstanding table. A miss that finds no free entry waits inside the block
and is walked later. No request is dropped. A waiting miss takes no lookup
slot until an entry retires, so while the table is full and no walk returns,
the other port's hits run at the full rate of one a cycle. The lookup slot of
each cycle goes first to purge operations, then to fills, then to replays of
waiting lookups, and the rest is shared round-robin between the ports. One
port's misses can use at most three quarters of the entries (rounded down),
so the other port's misses always find one.

Same-set fills. Two answers written to one full set in consecutive cycles go to
different ways.

Faults are not cached. Each lookup that shares a walk or fetch that ended in a
fault or abort, other than the lookup that started it, is walked or fetched
again for itself. A walk answer without a fault is cached even when the lookup
that started it is refused with fault 2.

Purge against traffic. A response that transfers before the purge request
uses the old state. One that transfers after the acknowledge uses the new
state. One in between may use either. A response that transfers at the edge
of the acknowledge counts as after it. Walk and fetch answers that arrive
after a matching purge was accepted, and after every earlier purge has been
acknowledged, are never cached.

Enable or base written during traffic. See the register section.

Back-pressure. ``rsp_ready`` low on a lookup port holds that port's response
with its payload unchanged, fills its queue, and then drops its ``req_ready``.
``ptw_req_ready`` or ``gpt_req_ready`` low holds the request unchanged, and
hits continue. ``inv_ack_ready`` low holds the acknowledge, and the next purge
waits behind it.

Replacement
-----------

The translation cache has 256 sets of 4 ways, and a translation is stored in
the set given by VA[19:12]. The GPC has 256 sets of 2 ways, and a descriptor
is stored in the set given by PA[23:16]. A fill takes the lowest-numbered
invalid way of its set. With no invalid way, the translation cache takes the
way that a 3-bit tree pseudo-LRU state ``p`` points to: way ``{1, p[2]}`` if
``p[0]`` is 1, else way ``{0, p[1]}``. Every hit of a lookup in the
translation cache, whatever its fault, and every fill, updates ``p`` for its
way ``w`` so that it points away from ``w``: ``p[0]`` becomes ``~w[1]``, and
``p[2]`` (if ``w[1]`` is 1) or ``p[1]`` (if it is 0) becomes ``~w[0]``. A
lookup that hits more than one way (fault 7) leaves ``p`` unchanged. The
GPC keeps one LRU bit a set, which names the way not used last, and every
GPC hit and fill sets it to the other way. Both states are 0 after a core
reset and are not changed by purges.

A lookup is a hit for this purpose when it is answered from the cache, not
when it is answered from a walk or a fetch. The order holds for accesses that
are spaced so that each one's answer has transferred before the next is
accepted. Close together, the updates follow the pipeline order.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` serve the
eight scan chains. In functional mode ``scan_en`` and ``test_mode`` are 0.
Before chain stitching, ``scan_out`` is 0.

Chains 0 to 6 shift on ``clk`` and chain 7 on ``clk_reg``, both at up to
100 MHz. The tester holds ``test_mode`` at 1 throughout a test, so that
``rst_n`` and ``rst_reg_n`` reach the flops directly, and it holds both resets
inactive (high) for the whole of every shift. A reset may be applied only
between loads, with ``scan_en`` low and the clocks stopped, and both resets
are high again at least one clock period before the next shift starts.

=========  ====================================================
step       tester
=========  ====================================================
reset      ``scan_en`` 0, pulse ``rst_n`` and ``rst_reg_n`` low
load       ``scan_en`` 1, resets high, shift in on every chain
capture    ``scan_en`` 0, one or more clock pulses
unload     ``scan_en`` 1, resets high, shift out (and in)
=========  ====================================================
