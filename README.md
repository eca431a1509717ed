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

![Routed layout, run route-01](runs/route_01.png)

The design is not signed off. The whole flow runs from RTL to a routed,
filled database and GDS on M1 to M7, and the full `signoff run` has run in
both modes at SS, TT and FF (run signoff-01, whose figures are in
`runs/signoff.csv`); every item that it or our own checks find open is
listed in `signoff/pending`. No ECO round has run on the routed database
yet.

## RTL freeze

The RTL is frozen as it stands since commit cdece66, the last that changed
it. `WALK_DEPTH` is 8. The scan netlist (every flop counted as its SDFH scan
twin) has 8,232.5 um2 of cells beside 7,724.6 um2 of macros, and the 5:1 outline at a starting utilization
of 50% gives a die of 411.912 x 82.620 um and a core of 407.592 x 78.300 um,
now fixed as `FLOOR_DIE`. The specification's section RTL freeze gives the
rule for later changes and the two reasons for a change that stand at
freeze: the S1 broadcast's setup miss and a register write lost across a
core reset.

## Targets and results

Flow figures come from run route-01 (`runs/route_01.rst`), the flow from an
empty build folder with the scripts and settings of commit 1a82936, and the
sign-off figures from the whole run signoff-01 on it and the run signoff-02
of the checks that the last final-stage fix touched (`runs/signoff_01.rst`).
Bench figures come from `signoff run --only bench,mutants,coverage` on this
commit's RTL and bench.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | -25.3 ps, 66 endpoints, TNS -0.54 ns (func); S1 into the TLB macros -4.4 ps | signoff-02, `make macro-paths` |
| hold at every corner | >= 0 | -19.5 ps at FF (121 endpoints), -5.1 ps at SS; removal -97.6 ps at SS in shift (rst_n to the reset synchronizers) | signoff-02 |
| core clock skew, macro clock pins included | <= 80 ps | 110.2 ps at SS, 106.3 ps at FF | `make check-skew`, route-01 |
| clock insertion at SS | about 300 ps | 496.8 to 607.0 ps | `make check-skew`, route-01 |
| slew at SS | Liberty's and 320 ps | 62 pins over, worst 412.1 ps | signoff-02 |
| clock slew | 60 ps | 257.7 ps at TT, 723 of 11,038 clock pins over | signoff-01 |
| hit lookups per cycle, both ports | >= 0.99 | 1.0 | bench, `workload` |
| lookup latency, hitting both caches | <= 8 cycles | 8 | bench, `latency` |
| SLVT share of cells | <= 28% | 1.04% | `make check-slvt`, route-01 |
| outline | 5:1 at 50% starting utilization | 411.912 x 82.620 um die, 4.99:1, 50.0% (fixed at RTL freeze) | `make check-floorplan`, route-01 |
| standard cells | about 48,000 placed | 58,336 placed, 77,361 routed, at `WALK_DEPTH` 8, the lowest allowed | route-01 |
| macros | twelve, 7,724.6 um2 | twelve, 7,724.6 um2 | route-01 |
| pin edges, macro order, scan chains, layers | as the plan | pass | `make check-floorplan`, route-01 |
| scan chains | eight, shift through every chain | pass, 3,193 cycles | `make scan-shift`, route-01 |
| control outputs after reset | never unknown | pass, 2,000 cycles | `make four-state` |
| global route | no overflow | 0 | route-01 |
| detailed route on M1 to M7 | no violation | 0 (router and sign-off's checker), no open or short | route-01, signoff-02 |
| DRC | no class beyond a stock block's | pass on the 76 of 378 windows that the deck sampled | signoff-02 |
| LVS (metal traced to the cell pins) | clean | pass | signoff-02 |
| static IR drop per rail | <= 3% | VSS 3.44% (24.1 mV at 176.6, 30.2 um), VDD within; 70.0 mW, of which 50.7 mW macros (estimate) | signoff-02 |
| GDS without M8, M9, V7, V8 | no shape | pass | `make check-gds-layers`, route-01 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `signoff run --only mutants` on this bench |
| RTL coverage (held from RTL freeze) | 90% lines and branches | 99.5% lines, 99.0% branches, in CI | `make test` |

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
| `make tree`, `make cts` | the clock tree with flat gated branches and the macro clock pins on the leaf level, then leaf balancing and timing repair |
| `make groute`, `make droute` | global route with repair, then detailed route on M2 to M7 (M1 for pin access) |
| `make final`, `make gds` | fill, extraction, final netlist and database, then the GDS with the reduced layer map |
| `make` | everything above, with the placed and routed pictures |
| `make signoff` | the full `signoff run` on the final database and GDS |
| `make own-checks` | the project's own checks on the final database: floorplan, SLVT share, core skew, GDS layers, scan shift, four-state run |
| `make macro-paths` | the S1 and S5 paths into the macros on the final extraction (a report) |
| `make handoff` | the hand-off views (`doc/integration.rst`) |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | placement, the floorplan check and the early run, as CI runs them |
| `make check-stack` | shows that the stack script rejects a bad technology file |
| `make model` | the Murphi models (outside CI) |
| `make picture`, `make final-picture` | the placed and the routed layout pictures |

Each stage saves a database and runs again only when the content of one of
its inputs or settings changes. `.ci/run` runs `make test` and then
`make ci-flow` on a clean checkout, which took 1,974 s on the last landed
commit; `make test` alone took 4.5 minutes on a clean checkout of 88d02b8.
The flow after placement is not in CI: from an empty build folder, `make gds`
takes about 4.4 hours (global route with its repair about 1.9 of them, detailed route 1.2) with eight threads, and `make signoff` about
50 minutes with `-j 12`.

## Technology change

`scripts/stack_layers.tcl` writes copies of the kit's technology LEF, layer
RC and KLayout layer map into `build/kit/` without M8, M9, V7 and V8. V9 and
the pad layer, which stand on M9, go with them. The flow and the sign-off
configuration use these copies.
