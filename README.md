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

![Routed layout of route-07: registers by unit, macros, M6 and M7 straps](runs/route_07.png)

Release 1.3 is the run route-07 (`runs/route_07.rst`): one `make signoff`
on a clean checkout of commit 8acb631 with an empty build folder, then
`make handoff`. It recovers power: the block takes 68.40 mW on the
workload against 72.77 mW, the clock network 5.95 mW against 9.58 mW. The
clock tree now cuts its leaves from the scan chains and sizes each leaf
driver by its load, and four register banks have clock gates of their own.
**Release 1.3 is not signed off by its `make signoff`:** that run gave
`SIGNOFF FAIL` on the `record` check alone, because `runs/signoff.csv` at
8acb631 still held release 1.2's figures, and power and cell area moved by
more than its 2% as intended. Every other check and every own check passed.
`signoff run --record` on the same build folder and commit, a whole run that
writes the figures and so compares none, then gave `SIGNOFF PASS`, and a
whole `signoff run` on that build folder from 42a1715, which holds those
figures and the same flow, gave `SIGNOFF PASS` with 29 checks passed,
`record` among them. Four items stand open in
`signoff/pending` (below). Release 1.2 (route-06, `SIGNOFF PASS`) and the
earlier releases are recorded in `runs/`.

## RTL freeze and the changes since

The RTL was frozen at commit cdece66 with `WALK_DEPTH` 8 and the outline
fixed as `FLOOR_DIE` (die 411.912 x 82.620 um, core 407.592 x 78.300 um).
Three changes have been made since, each for a reason from a report or a
failing test, and the specification's section RTL freeze gives them with
their figures. The register bridge no longer loses a write that a core reset
cuts (the bench's sweep of 16 points now passes at all of them), the S1 and
S5 enables come from registered state in fewer levels, and, for power in
release 1.3, four register banks that load in 3 to 9% of the workload's
cycles (the fill candidate, the replay request of each response queue, the
walk request and the fetch address, 480 flops) have clock gates of their
own. The outline is unchanged: the scan
netlist starts at 50.0% of the core.

## Targets and results

Figures come from each release run's sign-off run and own checks, route-06
for release 1.2 and route-07 for release 1.3.

| target | required | release 1.2 (route-06) | release 1.3 (route-07) |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +11.4 ps | +7.7 ps, `inv_req_asid[1]` into the purge queue; +122.4 ps at TT, +176.9 ps at FF |
| S1 and S5 into the macros | setup >= 0 | S1 +73.6 ps, S5 +264.7 ps | S1 +107.1 ps, S5 +261.7 ps (`make macro-paths`) |
| hold at every corner, both modes | >= 0 | +2.9 ps at FF | +2.3 ps at FF, +9.5 ps at TT, +14.0 ps at SS |
| core clock skew, macro clock pins included | <= 80 ps | 77.9 ps at SS (`check-skew`) | 54.7 ps at SS, 45.1 ps at FF (`check-skew`); sign-off's figure 50.8 ps |
| clock insertion at SS | about 300 ps | mean 387.5 ps, open | mean 390.4 ps (371.4 to 426.1 ps), open |
| clock slew at TT | <= 60 ps | 34.8 ps | 58.5 ps, 0 of 11,063 clock pins over |
| clock port skew at SS | <= 50 ps | 47.5 ps | 24.7 ps over 869 port registers |
| slew and capacitance at SS, TT, FF | Liberty's and 320 ps | 0 over, worst 292.8 ps | 0 over, worst 281.1 ps |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | 1.0 (bench, `workload`) |
| lookup latency, hitting both caches | <= 8 cycles | 8 | 8 (bench, `latency`) |
| SLVT share of cells | <= 28% | 1.88% | 0.92% (`check-slvt`) |
| outline | 5:1 at 50% starting utilization | 411.912 x 82.620 um, 50.0% | unchanged, 50.2% (`check-floorplan`) |
| macros | twelve, 7,724.6 um2 | twelve | twelve |
| pin edges, macro order, scan chains, layers | as the plan | pass | pass (`check-floorplan`) |
| global route | no overflow | 0 | 0 |
| detailed route on M1 to M7 | no violation | 0 | 0, and 0 after each ECO round |
| LVS, routing | clean | pass | pass, 0 opens and 0 shorts |
| DRC | no class beyond a stock block's | pass on 76 of 378 windows | pass on 76 windows, and on 208 of 378 over five draws |
| netlist against RTL, equivalence, crossings, gate-level bench | pass | pass | pass |
| static IR drop per rail | <= 3% | VSS 1.92%, VDD 1.79% | VDD 1.91% (13.4 mV at a macro clock buffer), VSS 1.74%, at 68.4 mW (macros by their Liberty and the per-macro figures, an estimate) |
| GDS without M8, M9, V7, V8 | no shape | pass | pass (`check-gds-layers`) |
| scan chains | eight, shift through every chain | pass, 3,201 cycles | pass, 3,201 cycles, chains of 1,568 to 1,569 flops and 78 (`make scan-shift`) |
| control outputs after reset | never unknown | pass | pass on the synthesized netlist (`make four-state`) |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | 29 of 30 (survivor 9 equivalent), 20 of 20 |
| RTL coverage | 90% lines and branches | 99.5%, 99.0% | 99.5% lines, 99.0% branches |

Release 1.3's own targets, from the specification:

| target | release 1.2 | release 1.3 target | release 1.3 (route-07) |
|---|---|---|---|
| clock network power (`clock_power_mw`) | 9.58 mW | at most 7.0 mW | 5.95 mW |
| standard-cell power (`power_mw` less `macro_power_mw`) | 21.9 mW | at most 18.5 mW | 17.58 mW |
| cells added after placement | 5,085 | at most 3,500 | 2,345 (60,338 placed, 62,683 final) |
| hold buffers on scan inputs | 1,460 | at most 300 | 198 of 792 (`make hold-classes`) |
| setup at SS / hold at FF | +11.4 and +15.1 / +2.9 and +1.9 ps | no lower than +11.4 / +1.9 ps | +7.7 ps (missed, open) / +2.3 ps |
| core skew at SS | 77.9 and 57.6 ps | at most 80 ps, about 50 ps at the tree stage | 54.7 ps; 44.7 ps at the tree stage |
| clock port skew | 47.5 and 20.7 ps | at most 50 ps, port registers within about 40 ps of the mean at the tree stage | 24.7 ps; 15.6 ps at the tree stage |
| mean clock arrival at SS | 387.5 and 395.7 ps | no higher | 390.4 ps: above route-06's, below the clean run's |
| enable slack of gates added for power, tree stage | | at least 80 ps | fill 268.6, walk 321.5, fetch 592.5 ps; replay 71.9 ps (missed, open) |

The two figures for release 1.2 are route-06 and a clean run of its last
commit, which took another global-route outcome (the specification's
section Budgets gives both).

Cells, with the statement's estimate, the plan corrected at trial synthesis,
and what the runs measured:

| cells | estimate | corrected plan (`WALK_DEPTH` 8) | route-06 | route-07 |
|---|---|---|---|---|
| synthesized | | 57,096 | 57,474 | 57,594 |
| placed | about 48,000 | about 58,300 | 60,665 | 60,338 |
| added after placement | | kept low | 5,085 | 2,345, among them 792 hold buffers and 274 clock balancing buffers |

## What is closed and what is open

Every requirement that sign-off and the own checks judge passed in
route-07. The one failed check, `record`, compared the run with release
1.2's recorded figures. With route-07's figures recorded, a whole sign-off
run on the same database passed every check (42a1715), but that is not one
`make signoff` from an empty build folder.

Four items stand in `signoff/pending` with their figures:
- setup at SS of +7.7 ps against the +11.4 ps that this release was to
  keep, on an input path into the purge queue, from one run;
- the replay gates' enable slack of 71.9 ps at the tree stage against
  80 ps. Taking them out (route-07b) left the first ECO round unable to
  route, so they stay;
- the clock insertion of about 390 ps against the plan's 300 ps, and the
  placement bands, both plan items with three attempts each.

The clock slew at TT rose to 58.5 ps against 60 ps, because the heaviest
leaves already sit on `ICGx4`, the largest gate in the sizing list. The ECO
stage's retry after a failed route (route-07b) had never run before and
did not recover. Global route repeated exactly on this machine at one and
at eight threads (`runs/groute_repeat.rst`), so route-05 and route-06 parted
for a reason that was not found here.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; the top is `smiltene_tlb` |
| `tb/` | the self-checking testbench and its reference model |
| `tests/cases/` | planted faults for each own check, and their generators |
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
| `make power-classes` | power and cells by class (tree levels, balancing, gates, registers, placement and hold buffers, logic), from sign-off's table (`POWER_TABLE`) or the timer (a report) |
| `make gate-coverage` | free register banks by how rarely they load in the bench's workload (a report) |
| `make enable-slack` | setup slack at the enable pins of the clock gates added for power, against 80 ps at the tree stage |
| `make tree-picture` | the clk tree drawn from its edges |
| `make check-cases`, `make check-cases-ci` | every own check run on its planted fault in `tests/cases/`; a case passes only when its check fails (CI runs the cheap ones) |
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
`make ci-flow` side by side, then runs `make check-cases-ci` on the placed
database. On clean checkouts with an empty HOME it passed on 8acb631 in
20.3 minutes beside the release run, and on 6728e23 in 23.7 minutes beside
a sign-off run; earlier runs without the cases took 21.4 to 31.7 minutes. From an empty build folder at eight threads, release
1.3 (route-07) took 84 minutes of stage time to the GDS beside other runs:
1 minute for synthesis, 9 for global placement, 4 for stitching,
legalization and repair, 8 for the clock tree and its repair, 8 for global
route with its repair, 22 for detailed route, 28 for the two ECO rounds and
3 for the final stage and the GDS. The whole `make signoff`, sign-off and
own checks included, took 1 hour 47 minutes, and `make handoff` about
20 minutes beside the DRC draws. Release 1.2 (route-06) took 3 hours 43
minutes of stage time to the GDS, and a clean run of its last commit on
this machine 93 minutes.

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
