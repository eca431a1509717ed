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

![Placed layout, run place-03](runs/place_03.png)

The design is not signed off. The flow ends at a placed database; the clock
tree, routing, GDS and the full sign-off run are still to come, and every open
item is listed in `signoff/pending`.

## Targets and results

Flow figures come from run place-03 (`runs/place_03_clean.rst`), which is
`make ci-flow` on a clean checkout of commit 3b50c90; its RTL and placement
flow are those of this commit. Bench figures come from `make test` on a clean
checkout of commit 22d0aaa, whose RTL and bench are also this commit's. Timing
is at placement, with ideal clocks.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +7.1 ps, TNS 0 (placed, ideal clocks) | place-03 |
| hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps (placed, ideal clocks) | place-03 |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | bench, `workload` |
| lookup latency, hitting both caches | <= 8 cycles | 8 | bench, `latency` |
| SLVT share of cells | <= 28% | 0.00% | place-03 |
| outline | 5:1 at 50% starting utilization | 411.9 x 82.6 um die, 4.99:1, 50.0% (provisional until RTL freeze) | place-03 |
| placed standard cells | about 48,000 | 58,336 at `WALK_DEPTH` 8, the lowest allowed | place-03 |
| macros | twelve, 7,724.6 um2 | twelve, 7,724.6 um2 | place-03 |
| pin edges, macro order, scan chains, layers | as the plan | pass | `make check-floorplan`, place-03 |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | `make test` |
| RTL coverage (held from RTL freeze) | 90% lines and branches | 99.5% lines, 99.0% branches | `signoff run --only coverage` on this RTL and bench, not in CI |
| core clock skew | <= 80 ps | 126.5 ps at SS with the stock tree (trial, before repair) | cts-01 |
| static IR drop per rail | <= 3% | not run | |
| signal and supply layers | M1 to M7 | M2 to M7 set for routing; not routed | |
| GDS without M8, M9, V7, V8 | no shape | no GDS yet | |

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
KLayout, rumur and the `signoff` command, which is the project's sign-off
tool. The ASAP7 platform is read in place from `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run` of the lock, design, bench and mutant checks |
| `make placed` | stack script, synthesis, floorplan, scan swap, power grid, placement, scan stitch, legalization and repair, into `build/smiltene_tlb/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | the three above, as CI runs them |
| `make check-stack` | shows that the stack script rejects a bad technology file |
| `make model` | the Murphi models (outside CI) |
| `make picture` | the placed layout picture |
| `make cts` | the clock-tree stage, on trial and outside CI |

Each stage saves a database and runs again only when the content of one of
its inputs or settings changes. `.ci/run` runs `make test` and then
`make ci-flow` on a clean checkout, which takes about 40 minutes (global
placement alone about 16).

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
