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

![Routed layout of route-06: registers by unit, macros, M6 and M7 straps](runs/route_06.png)

Release 1.2 is the run route-06 (`runs/route_06.rst`): `make droute` on a
clean checkout of commit 06a63b9 with an empty build folder, then
`make signoff` on the same build folder from commit 66b5bac, which changed
only the ECO stage, the open items and run records, so no stage before the
ECO ran again. **The block is signed off:** `signoff run` gave
`SIGNOFF PASS` with 28 checks passed, and every own check passed. Two own
items stay open in `signoff/pending` after three attempts each (clock
insertion and placement bands, below), so `signoff run --release` was not
run. Release 1.1 (route-05, `SIGNOFF FAIL` on setup by 2.8 ps) and release
1.0 (route-04) are recorded in `runs/route_05.rst` and `runs/route_04.rst`.

## RTL freeze and the changes since

The RTL was frozen at commit cdece66 with `WALK_DEPTH` 8 and the outline
fixed as `FLOOR_DIE` (die 411.912 x 82.620 um, core 407.592 x 78.300 um).
Two changes have been made since, each for a reason that stood at freeze,
and the specification's section RTL freeze gives both with their figures.
The register bridge no longer loses a write that a core reset cuts (the
bench's sweep of 16 points now passes at all of them), and the S1 and S5
enables come from registered state in fewer levels. The outline is
unchanged: the scan netlist starts at 50.0% of the core.

## Targets and results

Figures come from route-06's sign-off run and own checks. Bench figures come
from the same run.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +11.4 ps (func), from `ptw_rsp_valid` to the outstanding table; +142.1 ps at TT, +206.1 ps at FF | route-06 |
| S1 and S5 into the macros | setup >= 0 | S1 +73.6 ps, S5 +264.7 ps on the final extraction | `make macro-paths`, route-06 |
| hold at every corner, both modes | >= 0 | +2.9 ps at FF, +7.0 ps at TT, +14.0 ps at SS | route-06 |
| core clock skew, macro clock pins included | <= 80 ps | 77.9 ps at SS, 64.7 ps at FF; sign-off's figure 76.1 ps | `check-skew`, route-06 |
| clock insertion at SS | about 300 ps | mean 387.5 ps (366.2 to 444.1 ps), open | route-06 |
| clock slew at TT | <= 60 ps | 34.8 ps, 0 of 11,063 clock pins over | route-06 |
| clock port skew at SS | <= 50 ps | 47.5 ps over 866 port registers | route-06 |
| slew and capacitance at SS, TT, FF | Liberty's and 320 ps | 0 pins over; worst slew 292.8 ps at SS | route-06 |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | bench, `workload` |
| lookup latency, hitting both caches | <= 8 cycles | 8 | bench, `latency` |
| SLVT share of cells | <= 28% | 1.88% | `check-slvt`, route-06 |
| outline | 5:1 at 50% starting utilization | 411.912 x 82.620 um die (34,032 um2), 4.99:1, 50.0% | `check-floorplan`, route-06 |
| standard cells | about 48,000 placed (the statement's estimate) | see below | |
| macros | twelve, 7,724.6 um2 | twelve, 7,724.6 um2 | route-06 |
| pin edges, macro order, scan chains, layers | as the plan | pass | `check-floorplan`, route-06 |
| global route | no overflow | 0 | route-06 |
| detailed route on M1 to M7 | no violation | 0, and 0 after each ECO round | route-06 |
| LVS, routing | clean | pass, 0 opens and 0 shorts | route-06 |
| DRC | no class beyond a stock block's | pass on the 76 of 378 windows that the deck drew | route-06 |
| netlist against RTL, equivalence, crossings, gate-level bench | pass | pass | route-06 |
| static IR drop per rail | <= 3% | VSS 1.92% (13.4 mV at a macro clock buffer, 146.8, 62.1 um), VDD 1.79% (12.6 mV at 176.6, 61.3 um), at 72.8 mW on the workload (macros by their Liberty and the per-macro figures, an estimate) | route-06 |
| GDS without M8, M9, V7, V8 | no shape | pass | `check-gds-layers`, route-06 |
| scan chains | eight, shift through every chain | pass, 3,201 cycles, chains of 1,568 to 1,569 flops and 78 | `make scan-shift`, route-06 |
| control outputs after reset | never unknown | pass on the synthesized netlist | `make four-state`, route-06 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30 (survivor 9 equivalent), 20 of 20 | route-06 |
| RTL coverage (held from RTL freeze) | 90% lines and branches | 99.5% lines, 99.0% branches | route-06 |

Cells, with the statement's estimate, the plan corrected at trial synthesis,
and what the runs measured:

| cells | estimate | corrected plan (`WALK_DEPTH` 8) | measured (route-06) |
|---|---|---|---|
| synthesized | | 57,096 | 57,474 |
| placed | about 48,000 | about 58,300 | 60,665 |
| added after placement: clock, delay, hold and repair buffers | | kept low | 5,085, among them 2,179 hold buffers (1,460 on scan inputs, 724 on data, 1 on a macro) and 807 clock delay buffers |

## What is closed and what is open

Every target that sign-off and the own checks judge passed in route-06,
with DRC run on a sample of the die's windows. Setup, the
last miss of release 1.1, now closes because the ECO rounds repair setup by
sizing alone and read the routed extraction again after each pass
(`runs/eco_09_sizing.rst`). Pin swaps and buffers had let each round count
gains on nets that it judged without their wires.

Two items of the plan, not of the requirements, stay in `signoff/pending`
with their figures after three attempts each: the clock insertion of about
388 ps at SS against the plan's 300 ps, and the placement, which does not
hold the units to the plan's bands. The core clock skew (77.9 ps against
80 ps) and the clock port skew (47.5 ps against 50 ps) pass with little
margin. They rose from 56.4 and 20.7 ps in route-05 after routing and the
ECO rounds, and the cause was not traced.

The release run is two make commands on one build folder (`make droute`
at 06a63b9, `make signoff` at 66b5bac). Each stage runs again when the
content of an input changes, and the second command began at the ECO
stage, so every earlier stage's inputs were the same at both commits.
Global route does not repeat exactly at eight threads (route-05 and
route-06 parted there on the same inputs), so a new run from an empty
build folder can end with other figures.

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
| `make eco` | two rounds of slew, setup and hold repair on the routed database, each on its own extraction, with setup repaired by sizing and incremental routing |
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
placement 10.4 of them), on 2424e38 in 31.4 minutes beside the release
run, on 28f53d3 in 28.8 minutes, on 66b5bac in 31.7 minutes beside the
release run, and on c5716c8, whose successor changes only a run record, in
31.2 minutes. From an empty build folder at eight threads, release 1.0 (route-04)
took 2 hours 44 minutes to the GDS with one ECO round: 2 minutes for
synthesis, 13 for global placement, 6 for stitching, legalization and
repair, 22 for the clock tree and its repair, 33 for global route with its
repair, 50 for detailed route, 29 for the ECO round and 6 for the final
stage and the GDS. `signoff run` then took 41 minutes and `make handoff`
10. Release 1.1 (route-05) ran beside side trials and took 3 hours 36
minutes, 65 of them for the two ECO rounds, and `signoff run` 49 minutes.
Release 1.2 (route-06), beside a side trial and CI, took 3 hours 43
minutes of stage time to the GDS, 75 of them for the two ECO rounds, and
`signoff run` 35 minutes.

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
