Design review
=============

The architecture plan was reviewed against the statement of work before any
design work, and reviewed again later for cases at the resets, the purge
sequence and the walker's answer. Each row gives the failing case in short,
its severity, what the design does about it, and the test or run that shows
it. Bench checks are printed by the testbench as ``CHECK <id> pass`` in the
run named in the last column. Runs are listed in the run table in ``runs/``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - An outstanding entry reserved for every lookup in flight lets one
       port's misses throttle both ports' hits, and a full table stops all
       admission until a walk returns.
     - No reservation. A lookup needs only its response-queue slot. A miss
       with no free entry parks in its slot and replays when an entry
       retires. One port may hold at most three quarters of the entries.
     - bench run ``misses``, check DR-1 (hit rate of the other port while one
       port fills the table)
   * - DR-2
     - high
     - A fill that misses the GPC while the table is full has nowhere to go,
       its answer is lost and the port's in-order release stops.
     - The fill's own entry becomes the descriptor fetch. No op is dropped.
     - bench run ``gpc``, check DR-2 (full table with a cold GPC); the
       pipeline model
   * - DR-3
     - high
     - A purge by VA compares 4 KB pages and misses a walk in flight that
       returns a 2 MB or a global page, which is then cached after the
       acknowledge.
     - Before its answer an entry matches a purge by VA at VA[47:30] with
       ASID ignored. After it, the returned size and global bit are used.
     - bench run ``purge``, check DR-3; the message model
   * - DR-4
     - high
     - Two GPC misses on one descriptor fetch it twice and store it in both
       ways, which then multi-hit.
     - GPC misses match outstanding fetches on PA[47:16] and wait.
     - bench run ``gpc``, check DR-4 (one fetch per descriptor, no conflict
       fault); the pipeline model
   * - DR-5
     - high
     - After a core reset alone a late walk answer with an old ``id`` lands
       in a new entry.
     - The walk, descriptor and invalidation partners share ``clk`` and
       ``rst_n`` and abandon their transactions on a core reset. The
       interface specification says so.
     - bench run ``reset_core``, check DR-5
   * - DR-6
     - medium
     - A response built before a purge waits behind ``rsp_ready`` low and
       leaves after the acknowledge.
     - A stale entry answers nobody. The acknowledge waits until each port
       has released every response written before the drain ended.
     - bench run ``purge``, check DR-6 (purge with response back-pressure)
   * - DR-7
     - high
     - A clock spine fed from the west edge gives about 168 ps of
       west-to-east skew.
     - An unloaded trunk to the centre, then balanced east and west arms.
     - ``make check-skew`` (``scripts/clock_skew.tcl``) on the tree of
       cts-03 and on the routed and extracted database of route-01, recorded
       in ``runs/review_runs.rst``; cts-01 measured 126.5 ps at SS with the
       stock tree. The stock builder gave the clock gates a trunk of their
       own, so the tree is now built by ``flow/cts.tcl`` as the plan has it
       (cts-04: 40 to 44 ps at SS on placement estimates). On the final
       extraction of release 1.0 (route-04) it gave 79.4 ps at SS and
       65.9 ps at FF, on release 1.1 (route-05) 56.4 ps at SS and
       43.6 ps at FF, on release 1.2 (route-06) 77.9 ps at SS and
       64.7 ps at FF, and on release 1.4 (route-08) 83.9 ps at SS, above
       the limit of 80 ps, because the routed upper tree runs slower in
       the west arm and faster in the east than its estimate
       (``runs/route_10.rst``). The ECO rounds now balance the clock on
       the routed wires by the threshold voltage of the group drivers:
       release 1.5 (route-11) gave 69.0 ps at SS and 53.6 ps at FF
   * - DR-8
     - medium
     - An outline fixed at first synthesis starts at 52 to 55% once scan
       flops and a larger table are added.
     - ``WALK_DEPTH`` is set first, and the outline is fixed at RTL freeze
       from the scan netlist's area.
     - the floorplan check script in CI (starting utilization), and the
       utilization at each stage of the full pass in
       ``runs/review_runs.rst``
   * - DR-9
     - medium
     - A registered ``ready`` repeats a beat or halves the response rate.
     - ``rsp_ready`` drives the load enable of its own output register.
     - bench runs ``workload`` (single-port phase) and ``backpressure``,
       check DR-9
   * - DR-10
     - medium
     - A "spare" eighth stage makes a hit take 9 cycles to the transfer.
     - Latency counts from the acceptance edge to the transfer edge. A
       hit in both caches takes exactly 8, and there is no spare stage.
     - bench run ``latency``, check DR-10 and the figure
       ``hit_latency_cycles``
   * - DR-11
     - medium
     - S1 and S5 cannot hold 600 ps of logic beside the address broadcast,
       hold buffers and macro setup.
     - S1 and S5 get about 430 ps of logic. The grant comes from registered
       state, and the fill victim is chosen a cycle ahead.
     - placed timing at SS, with the S1 and S5 paths in the run record
       place-02 (+31.6 ps and +269.7 ps with ideal clocks), and on the final
       extraction of route-01 by ``make macro-paths``, recorded in
       ``runs/review_runs.rst``. The S1 miss there (-4.4 ps, 868.7 ps of
       logic) led to an RTL change: every arbiter input is a flop and the
       picks are one-hot terms, giving +227.6 ps on S1 and +308.5 ps on S5
       at placement with ideal clocks (specification, RTL freeze), and
       +73.6 ps and +264.7 ps on the final extraction of release 1.2
       (route-06 in ``runs/route_06.rst``)
   * - DR-12
     - low
     - Two fills to one full set in consecutive cycles read the same
       pseudo-LRU state and overwrite each other.
     - A fill sets valid and pseudo-LRU in its own write cycle.
     - bench run ``misses``, check DR-12; the pipeline model

Lesser findings of the first review
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Case
     - Handling
     - Covered by
   * - Gated flops reset synchronously, so a closed gate keeps their state
       through a reset or a flash clear.
     - Clock-gate enables are forced on during reset and during a flash
       clear.
     - bench runs ``reset_core`` and ``purge``
   * - A lookup that matches an entry in the cycle the entry retires is
       never woken.
     - It is woken with the retiring entry.
     - the pipeline model
   * - Faulting walks are not cached, so k waiters on an unmapped page take
       k walks one after another.
     - Accepted. It costs time only.
     - bench run ``misses`` (fault answers)
   * - The core-side read data must stay stable while the ``clk_reg`` side
       may still capture it, through a core reset too.
     - The acknowledge and read data are held on the ``clk_reg`` side until
       ``reg_req`` falls.
     - bench runs ``reset_core`` and ``reset_reg``
   * - The flop estimate was low.
     - Raised to about 10,500, and the macro clock pins hang on the ``clk``
       leaf level.
     - cell count of the first synthesis, in the run table

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The plan did not say when admission reopens after a purge. Held
       closed until the acknowledge, a port whose older slot waits for a
       walk hangs, because the acknowledge waits for a younger response
       behind it. Reopened when the last purge op issues, a lookup of the
       last set one cycle later still reads the old valid bit and leaves
       after the acknowledge with a purged translation.
     - Admission reopens once the last purge op has retired and its valid
       clears are visible, before and independently of the acknowledge.
     - bench run ``purge``, check purge-admission; the pipeline model,
       with both wrong readings as switches
   * - SR-2
     - high
     - After a core reset alone, lookups ran with the protection enable and
       the table base cleared, so hits went unchecked or fetched
       descriptors from address 0.
     - The reset values are stated, and while ``CTRL.gpc_en`` is 0 every
       lookup is answered with fault 6, with no walk, no fetch and nothing
       cached.
     - bench run ``regs``, check gpc-disabled, and run ``reset_core``
   * - SR-3
     - medium
     - The walk answer's PA could be the large page's base or the requested
       4 KB page, and a block that stored it unchanged would answer every
       fragment with the base.
     - The PA bits below the returned page size are taken from the
       requested VA. The walker may return either form.
     - bench run ``misses``, check large-pages (2 MB and 1 GB answers in
       both forms)
   * - SR-4
     - medium
     - A register-domain reset during a crossing write cleared the bridge's
       address and data flops asynchronously to ``clk``, so the core could
       load a mixture of values or another register.
     - The bridge's address and data flops have no reset, and each reset
       that enters the other domain passes two plain flops after its
       synchronizer, so its assertion is synchronous too.
     - bench run ``reset_reg``, check register-reset-cut-write (the race
       itself needs real delays and is covered by the structure)
   * - SR-5
     - medium
     - A core reset dropped ``reg_ack`` while ``reg_req`` was still high,
       so the bridge repeated the finished request and the master took
       its acknowledge as the next request's.
     - An acknowledge already high is held, with its read data, until
       ``reg_req`` falls. Only requests not yet acknowledged wait.
     - bench run ``reset_core``, checks reg-ack-across-core-reset and
       core-reset-cut-write. A write carried out just before a core reset
       was acknowledged during the reset and lost at 6 of 16 swept points,
       until the bridge held ``reg_ack`` back from the reset's first
       instant and sent the request again after it (RTL freeze changes in
       the specification)

Findings of the power recovery review
-------------------------------------

The plan's power recovery for release 1.3 was reviewed against the budgets
that it protects, from the plan, the release 1.2 run record and the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PR-1
     - high
     - The first clock target needed about two thirds of the 807 balancing
       buffers gone. Without balancing the tree had 72.4 ps of skew at SS
       on estimates (cts-04), and routing and the ECO rounds added 24 ps
       in route-06, about 96 ps against 80.
     - Skew comes first: about 50 ps at the tree stage, port registers
       within about 40 ps of the mean, port skew 50 ps at sign-off. The
       spread is corrected above the branches, the clock target is 7.0 mW,
       and at most 3,500 cells are added after placement.
     - tree-stage trials in ``runs/cts_05_chain_leaves.rst`` (skew, port
       registers and clock power before routing); route-07: 44.7 ps at the
       tree stage, 54.7 ps final, port skew 24.7 ps, 5.95 mW; route-11: 42.7
       ps at the tree stage, 82.1 ps routed, 69.0 ps final after the
       balance on the routed wires, port skew 38.1 ps, 5.49 mW
   * - PR-2
     - medium
     - The plan quoted the clean run of release 1.2 as if it were route-06,
       but the two took different global-route outcomes (skew 57.6 against
       77.9 ps, setup +15.1 against +11.4 ps), a spread larger than the
       margins.
     - Both runs are named with their figures, setup and hold may not fall
       below the lower of the two, and ideas are compared at the tree stage
       or on runs with the same global-route outcome.
     - ``runs/groute_repeat.rst``: global route twice at eight threads and
       twice at one, and the whole stage twice, on one tree database
   * - PR-3
     - high
     - Gating the walk answer, the descriptor answer or the purge queue
       moves their check to a gate's enable pin, about 70 ps ahead of a
       flop's D pin, on paths from input ports. The worst path of release
       1.2 is ``ptw_rsp_valid`` into the walk answer at +11.4 ps.
     - No bank whose enable comes from an input port is gated, and a new
       gate keeps at least 80 ps of enable slack at SS at the tree stage.
     - ``make enable-slack`` on the tree stage: route-07's replay gates
       kept 71.9 ps; on release 1.4's tree (measured on route-10, equal to
       route-08's) every gate keeps 105.2 ps or more
   * - PR-4
     - low
     - A mean arrival of 320 ps needs 68 to 76 ps off an eight-level tree,
       which only taking balancing out reaches, against PR-1.
     - No insertion target in this release. The mean arrival may not rise,
       and the plan's 300 ps stays open.
     - mean arrival at SS in route-07's record: 390.4 ps against 387.5 and
       395.7 ps for release 1.2
   * - PR-5
     - medium
     - Stitching the chains again after the tree leaves CI checking chains
       that are later replaced, or puts the tree into CI past its time.
     - The chains are stitched once, after global placement, in groups that
       the tree then takes as leaves.
     - ``make hold-classes`` on route-07 (198 hold buffers on scan inputs,
       against 1,460), and the CI floorplan check of the chains
