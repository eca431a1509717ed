# Smiltene-TLB

Smiltene-TLB is a level-2 translation cache that sits beside one core. It
takes the core's instruction and data L1 TLB misses on two valid/ready ports,
translates them in a 1,024-entry, 4-way translation cache and checks every
physical address against a 512-descriptor granule protection cache before it
answers. Misses go to the page-table walker and to the granule protection
table in memory, and an invalidation engine applies TLB, protection-cache and
granule-transition purges. The block is built in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) on metal layers M1 to M7 only, with twelve SRAM macros, as one
flat level.

![Routed layout of route-02: registers by unit, macros, M6 and M7 straps](runs/route_02.png)

The design is not signed off. No run of the current scripts and RTL has yet
gone from an empty build folder through `make signoff`; the figures below
name the runs that gave them, and every open item is listed in
`signoff/pending`.

## RTL freeze and the changes since

The RTL was frozen at commit cdece66 with `WALK_DEPTH` 8 and the outline
fixed as `FLOOR_DIE` (die 411.912 x 82.620 um, core 407.592 x 78.300 um).
Two changes have been made since, each for a reason that stood at freeze,
and the specification's section RTL freeze gives both with their figures.
The register bridge no longer loses a write that a core reset cuts (the
bench's sweep of 16 points now passes at all of them), and the S1 and S5
enables come from registered state in fewer levels (+227.6 ps on S1 and
+308.5 ps on S5 at placement with ideal clocks, from +36.2 ps and
+228.5 ps). The outline is unchanged: the scan netlist now starts at 50.0%
of the core.

## Targets and results

Three runs give the figures. route-01 is the first full pass (commit
1a82936, frozen RTL, the stock clock tree). route-02 is a side run of the
frozen RTL with the placement density and clock tree of commit f2913f1,
taken through detailed route, an ECO round, the final stage and a partial
sign-off run (`runs/route_02.rst`). route-03 is the changed RTL from an
empty build folder (`make gds`) with the flow of commit 316b57e and the M7
pitch of a38147c, stopped in detailed route (`runs/route_03.rst`). The fixes made after those runs (scan enable nets
rebuilt after the tree, the ECO route's retries) have not run through a
sign-off run. Bench figures come from `signoff run --only
bench,mutants,coverage` on this commit.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | -60.4 ps, 8 endpoints, TNS -0.40 ns (func), from `inv_req_valid` to the purge queue through a 202 ps hold cell; route-03 -76.7 ps after global route, before routing and ECO | route-02 sign-off; route-03 |
| S1 and S5 into the macros | setup >= 0 | +227.6 ps and +308.5 ps at placement, ideal clocks (changed RTL) | placed run of the S1 change |
| hold at every corner, both modes | >= 0 | pass (removal in shift no longer timed: resets held high through shift) | route-02 sign-off |
| core clock skew, macro clock pins included | <= 80 ps | 45.7 ps at SS, 40.6 ps at FF after routing; 40.3 and 41.4 ps on estimates in route-03 | `check-skew` on route-02; route-03 cts |
| clock insertion at SS | about 300 ps | 384.9 to 430.6 ps | `check-skew` on route-02 |
| slew at SS | Liberty's and 320 ps | 1,800 pins over, all SE pins of cloned clock gates (2.1 ns); the flow now rebuilds those nets after the tree | route-02 sign-off |
| clock slew | 60 ps | 42.3 ps at TT, 0 of 11,038 clock pins over; clock port skew 18.9 ps at SS against 50 | route-02 sign-off |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | bench, `workload` |
| lookup latency, hitting both caches | <= 8 cycles | 8 | bench, `latency` |
| SLVT share of cells | <= 28% | 0.49% at placement | route-03 |
| outline | 5:1 at 50% starting utilization | 411.912 x 82.620 um die (34,032 um2), 4.99:1, 50.0% | `check-floorplan` on route-03 |
| standard cells | about 48,000 placed (the statement's estimate) | see below | |
| macros | twelve, 7,724.6 um2 | twelve, 7,724.6 um2 | route-03 |
| pin edges, macro order, scan chains, layers | as the plan | pass | `check-floorplan` on route-03 |
| global route | no overflow | 0 | route-02, route-03 |
| detailed route on M1 to M7 | no violation | 0, and 0 after the ECO round | route-02 |
| LVS, routing | clean | pass | route-02 sign-off |
| DRC | no class beyond a stock block's | pass on the 76 of 378 windows that the deck sampled | route-02 sign-off |
| static IR drop per rail | <= 3% | VSS 2.42% (16.9 mV at a GPC tag macro pin, 170.1, 41.1 um), VDD 2.31%, at 72.8 mW (macros a Liberty estimate); with M7 straps every 5.44 um, where the flow now draws them every 2.72 um | route-02 sign-off |
| GDS without M8, M9, V7, V8 | no shape | pass on route-01; not rerun since | `make check-gds-layers` |
| scan chains | eight, shift through every chain | pass on route-01 (3,193 cycles); not rerun on the changed RTL | `make scan-shift` |
| control outputs after reset | never unknown | pass on route-01's netlist; not rerun on the changed RTL | `make four-state` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (2 proved equivalent), 20 of 20 | `make test` checks on this commit |
| RTL coverage (held from RTL freeze) | 90% lines and branches | 99.5% lines, 99.0% branches | `make test` checks on this commit |

Cells, with the statement's estimate, the plan corrected at trial synthesis,
and what the runs measured:

| cells | estimate | corrected plan (`WALK_DEPTH` 8) | measured |
|---|---|---|---|
| synthesized | | 57,096 | 57,965 (changed RTL) |
| placed | about 48,000 | about 58,300 | 59,704 (route-03) |
| added after placement: clock, delay, hold and repair buffers | | kept low | 5,245 up to global route in route-03 (1,338 delay and 1,705 hold buffers among them); route-01 added 19,025 to its final stage |

## What is open

Everything that fails stands in `signoff/pending` with its figure and
cause: the setup misses after routing (one path family through a slow hold
cell in route-02, and paths across the strip in route-03 before its ECO
round, where the placer put the units far from their bands, which is
itself open), the slew of
the cloned gates' scan enable pins, which the flow now rebuilds, and the
clock insertion of about 385 to 430 ps against the plan's 300 ps. A whole
`make signoff` from an empty build folder on one commit has not run yet, so
the checks of the changed RTL's netlists (equivalence, gate-level bench,
scan shift, four-state run) stand on route-01's and on the bench alone.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; the top is `smiltene_tlb` |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | two Murphi models of the purge, walk and fill protocol |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | the stack script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, models, test plan |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The tools are the machine's: Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout with its Python module, rumur and the `signoff` command, which is the project's sign-off
tool. The ASAP7 platform is read in place from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run` of the lock, design, bench, mutant and coverage checks |
| `make placed` | stack script, synthesis, floorplan, scan swap, power grid, placement, scan stitch, legalization and repair, into `build/smiltene_tlb/` |
| `make tree`, `make cts` | our own clock tree (trunk, arms, regions, branches, leaves, cloned clock gates), then leaf balancing and timing repair |
| `make groute`, `make droute` | global route with repair, then detailed route on M2 to M7 (M1 for pin access) |
| `make eco` | one round of slew, setup and hold repair on the routed database, on its own extraction, with incremental routing |
| `make final`, `make gds` | fill, extraction, final netlist and database, then the GDS with the reduced layer map |
| `make` | everything above, with the placed and routed pictures |
| `make signoff` | the full `signoff run` on the final database and GDS, then every own check; it fails if any of them failed |
| `make own-checks` | the project's own checks on the final database: floorplan, SLVT share, core skew, GDS layers, scan shift, four-state run |
| `make hold-classes` | hold buffers of a database by the pins that they end on (a report) |
| `make macro-paths` | the S1 and S5 paths into the macros on the final extraction (a report) |
| `make handoff` | the hand-off views (`doc/integration.rst`) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | placement, the floorplan check and the early run, as CI runs them |
| `make check-stack` | shows that the stack script rejects a bad technology file |
| `make model` | the Murphi models (outside CI) |
| `make picture`, `make final-picture` | the placed and the routed layout pictures |

Each stage saves a database and runs again only when the content of one of
its inputs or settings changes. `.ci/run` starts `make test` and
`make ci-flow` side by side; on a clean checkout of 2a19b1e with an empty
HOME it passed in 21.4 minutes on an otherwise idle machine (global
placement 10.4 of them), and the placed database equalled route-03's (setup
+2.0 ps, hold +9.8 ps, 59,704 cells). From an empty build folder, with eight
threads and other runs beside it, run route-03 took 4 minutes for synthesis,
18 for global placement, 8 for legalization and repair, 25 for the clock
tree and its repair, and 41 for global route with its repair; detailed route
of the probe route-02 took 65. `make signoff` took about 50 minutes with
`-j 12` on route-01.

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
