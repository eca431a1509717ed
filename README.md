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

![Routed layout of route-11: registers by unit, macros, M6 and M7 straps](runs/route_11.png)

Release 1.5 is the run route-11 (`runs/route_11.rst`). It lays out the
RTL and constraints of release 1.4, which mend three faults at the ports
and time `scan_en` in shift mode: every ready and valid output of the core
domain, and `reg_ack`, falls with its reset pin instead of at the next
clock edge, and a miss that parks at its port's share in the cycle after an
entry retires is woken by that retire. Release 1.4 missed the core skew
target (83.9 ps at SS against 80 ps). In release 1.5 the ECO rounds balance
the clock on the routed wires by putting the drivers of early clock groups
into RVT and those of late groups into SLVT, they route every signal net
again from its guides while the clock nets keep their wires, and a last
trim stage closes the setup paths by threshold voltage alone. **Release 1.5
is signed off:** its `make signoff` gave `SIGNOFF PASS` (29 checks passed,
`record` among them) and every own check passed, core skew at 69.0 ps at
SS. `make handoff` passed every view check.

The build folder is route-10's (`make` on a clean checkout of 7879867 with
an empty folder), whose stages up to the detailed route have the same
inputs as every later commit. In it, `make signoff` at a3f30b2 ran the ECO
rounds, a first final stage and the GDS (its sign-off run was stopped),
`make gds` at 934334e ran the trim, the final stage and the GDS again,
`signoff run --record` and `make handoff` ran at 934334e, and
`make signoff` ran at 55220dc, which adds only the recorded figures, so no
stage ran again. One `make signoff` from an empty folder at 8a16c90,
which has every flow input of the release, then gave `BLOCK PASS` as well
(route-12, `runs/route_12.rst`: setup +6.7 ps, hold +2.1 ps, core skew
68.8 ps). Three items stand in `signoff/pending`
(below), all plan items or release 1.3's own margins. Earlier releases are
recorded in `runs/`.

## RTL freeze and the changes since

The RTL was frozen at commit cdece66 with `WALK_DEPTH` 8 and the outline
fixed as `FLOOR_DIE` (die 411.912 x 82.620 um, core 407.592 x 78.300 um).
Four changes have been made since, each for a reason from a report or a
failing test, and the specification's section RTL freeze gives them with
their figures. The register bridge no longer loses a write that a core reset
cuts, the S1 and S5 enables come from registered state in fewer levels, four
register banks that load in 3 to 9% of the workload's cycles have clock
gates of their own (release 1.3), and the handshake outputs and the wake
after a retire are mended (release 1.4), each with a bench check that fails
before the change. The outline is unchanged: the scan netlist starts at
50.0% of the core.

## Targets and results

Figures come from each release run's sign-off run and own checks, route-08
for release 1.4 and route-11 for release 1.5.

| target | required | release 1.4 (route-08) | release 1.5 (route-11) |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +1.6 ps | +4.8 ps, +129.9 ps at TT, +191.2 ps at FF |
| hold at every corner, both modes | >= 0 | +1.7 ps at FF | +2.3 ps at FF, +8.2 ps at TT, +11.9 ps at SS |
| `scan_en` in shift mode, 40% budget | setup and hold >= 0 | timed in shift, every check met | setup +4.88 ns at SS, hold as in func (sign-off `slack`) |
| core clock skew, macro clock pins included | <= 80 ps | **83.9 ps at SS (`check-skew`, failed)** | 69.0 ps at SS and 53.6 ps at FF (`check-skew`); sign-off's figure 67.5 ps |
| clock insertion at SS | about 300 ps | mean 388.3 ps, open | mean 388.3 ps (364.7 to 433.7 ps), open |
| clock slew at TT | <= 60 ps | 57.2 ps | 56.1 ps |
| clock port skew at SS | <= 50 ps | 47.5 ps | 38.1 ps |
| slew and capacitance at SS, TT, FF | Liberty's and 320 ps | 0 over | 0 over (sign-off `electrical`) |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | 1.0 (bench, `workload`) |
| lookup latency, hitting both caches | <= 8 cycles | 8 | 8 (bench, `latency`) |
| SLVT share of cells | <= 28% | 0.83% | 0.87% (`check-slvt`) |
| outline | 5:1 at 50% starting utilization | unchanged | unchanged (`check-floorplan`) |
| macros | twelve, 7,724.6 um2 | twelve | twelve |
| pin edges, macro order, scan chains, layers | as the plan | pass | pass (`check-floorplan`) |
| global route | no overflow | 0 | 0 |
| detailed route on M1 to M7 | no violation | 0 | 0, and 0 after each ECO round |
| LVS, routing | clean | pass | pass |
| DRC | no class beyond a stock block's | pass on 76 of 378 windows | pass on 76 of 378 windows (0 violations; 51,119 markers in the 15 rules that stock blocks break too) |
| netlist against RTL, equivalence, crossings, gate-level bench | pass | pass | pass |
| static IR drop per rail | <= 3% | 1.81% (12.7 mV) | VDD 1.81% (12.7 mV), VSS 1.73% at 68.3 mW (macros by their Liberty and the per-macro figures, an estimate) |
| GDS without M8, M9, V7, V8 | no shape | pass | pass (`check-gds-layers`) |
| scan chains | eight, shift through every chain | pass, 3,201 cycles | pass, 3,201 cycles (`make scan-shift`) |
| control outputs after reset | never unknown | pass | pass on the synthesized netlist (`make four-state`) |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 29 of 30 (survivor 9), 20 of 20 |
| RTL coverage | 90% lines and branches | pass | 99.5% lines, 99.0% branches |

Release 1.3's power targets, measured again:

| target | release 1.3 target | release 1.4 (route-08) | release 1.5 (route-11) |
|---|---|---|---|
| clock network power (`clock_power_mw`) | at most 7.0 mW | 5.49 mW | 5.49 mW |
| standard-cell power (`power_mw` less `macro_power_mw`) | at most 18.5 mW | 17.52 mW | 17.50 mW |
| cells added after placement | at most 3,500 | 2,347 (60,303 placed, 62,650 final) | 2,361 (60,303 placed, 62,664 final) |
| setup at SS / hold at FF | no lower than +11.4 / +1.9 ps | +1.6 / +1.7 ps (both missed, open) | +4.8 / +2.3 ps (setup missed, open) |

Cells, with the statement's estimate and what the runs measured:

| cells | estimate | route-08 | route-11 |
|---|---|---|---|
| synthesized | | 57,545 | 57,545 |
| placed | about 48,000 | 60,303 | 60,303 |
| added after placement | | 2,347 | 2,361 |

## What is closed and what is open

Every requirement that sign-off judges passed in route-11, and every own
check passed, core skew among them (69.0 ps at SS against 80 ps). Three
items stand in `signoff/pending` with their figures, so `signoff run
--release` was not run:
- setup at SS of +4.8 ps against the +11.4 ps that release 1.3 was to keep
  (hold at FF, +2.3 ps, now keeps its +1.9 ps); the worst paths are input
  ports into the purge queue, whose budgets count from the mean clock
  arrival, behind hold buffers;
- the clock insertion of about 390 ps against the plan's 300 ps, and the
  placement bands, both plan items with three attempts each.

The replay gates' enable slack, open since route-07, is 105.2 ps at the
tree stage of this build (measured on route-10, whose stages are route-11's
up to the detailed route), against 80 ps.

Not run for this release: the DRC draws beyond the windows of the sign-off
run. `make enable-slack`, `make hold-classes`, `make power-classes` and
`make macro-paths` were not run on route-11. Each ECO round now routes every
signal net again, which takes about 28 minutes a round against 12 for an
incremental route, because the router does not resume from a routed
database saved by another session (`runs/route_11.rst`). The clock slew at
TT stays close to its limit, because the heaviest leaves already sit on
`ICGx4`, the largest gate in the sizing list.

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
| `make eco` | two rounds of slew, setup and hold repair on the routed database, each on its own extraction, with setup repaired by sizing; each round routes every signal net again from its guides, and the clock nets keep their wires |
| `make trim` | the last setup trim: cells of the worst paths at SS move to a faster threshold voltage on the second round's extraction, which keeps every wire, until the paths have 8 ps |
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
database. On clean checkouts with an empty HOME it passed on a3f30b2 in
21.5 minutes beside the first ECO round of the release run, and on 8a16c90
in 21.0 minutes beside a flow run from an empty folder. At eight
threads, release 1.5 (route-11) took 2 hours 11 minutes of stage time to
the GDS: 68 minutes for route-10's stages up to the detailed route (3 for
synthesis, floorplan, scan swap and grid, 10 for global placement, 4 for
stitching, legalization and repair, 6 for the clock tree and its repair, 14
for global route and 31 for detailed route and its extraction), 57 for the
two ECO rounds with their extractions, 2 for the trim and 3 for the final
stage and the GDS. A whole sign-off run took 11 minutes, and `make handoff`
5 minutes beside it.

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
