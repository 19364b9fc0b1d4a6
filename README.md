# Modbury-SST

Modbury-SST tracks the two-dimensional signal subspace of a 16-element
antenna array and finds the direct and the sea-reflected ray of a
low-elevation satellite in it. It is the direction tracker of a maritime
satellite terminal ASIC: one flat block, `modbury_sst`, in IHP SG13G2 with a
140 MHz core clock and 12 SRAM macros. Snapshots arrive on a 96-bit
AXI4-Stream from the despreader; a report with the two rays' bins, their
powers and split, and the direct-path weights leaves once per block of 64
snapshots on a 64-bit AXI4-Stream. A 129-bit soft-decision bus crosses the
block in exactly two cycles.

![Clock-tree database, cells coloured by unit](runs/clock_tree_second.png)

The picture is the database after the clock tree of run `cts_spread` (commit
3eb8af4), drawn by `scripts/layout_picture.py`: the lane and basis memories
in the west column, the steering and power memories in the east column, the
covariance lanes in blue in their channels, the ingress in amber in the
middle west channel, the tracker in green and the resolver in orange in the
field, the egress in pink on the east, the bus registers in white, macros in
dark grey, clock and repair buffers in light grey.

## State

The RTL, the reference model, the testbench, the scan chains and the flow
through global routing are in place. The design is **not signed off**: global
routing of the clock-tree database converges with no overflow, but the hold
repair that follows it, which reroutes incrementally, stops with GRT-0232, so
there is no routed database, GDS, or whole `signoff run` yet. Routing,
antennas, IR drop, current density, DRC, LVS, extraction and the
final-netlist simulations have no figure yet.

The RTL is frozen at 52b756a. Later RTL changes need a reason from a report,
a review or a failing test.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition`, c719b19 |
| Testbench | every run passes | 15 of 15 items pass | `signoff --only bench` in `make ci`, 3eb8af4 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, 30e29c9 and b1f38cb |
| Coverage | 90% of lines and branches | 99.38% of lines, 98.76% of branches | `signoff --only coverage`, 30e29c9 |
| Scan | 8 chains within one flop | 5 x 1,423 and 3 x 1,422, every chain shifts | `make check-scan` on `cts_spread`, 3eb8af4 |
| Setup after the tree, slow corner (func, mbist) | no negative slack at sign-off | -0.463 ns, TNS -9.1 ns (**open**) | `cts_spread`, 3eb8af4 |
| Setup after global routing and repair | no negative slack at sign-off | -0.779 ns, TNS -79.7 ns (**open**) | `grt_spread`, 3eb8af4 |
| Hold after the tree, both corners, every mode | no negative slack | +0.050 ns; -0.90 ns with global-route parasitics before repair (**open**) | `cts_spread`, `grt_spread`, 3eb8af4 |
| Clock insertion, slow corner | at most 3.0 ns, macros included | 2.74 ns at a register, 2.59 ns at a macro (estimate) | `make check-clock-tree` on `cts_spread` |
| Skew at port registers | within 500 ps of the mean | spread 0.20 ns, none beyond 300 ps (estimate) | `make check-clock-tree` on `cts_spread` |
| Utilization of cells and macros | 52% | 51.2% after the tree | `make check-utilization` on `cts_spread` |
| Clock gating | at least 90% of flip-flops | 97.0% | `make check-clock-gates` on `cts_spread` |
| Placed instances | about 32,000 (estimate) | 110,690 after the tree (**far over**) | `cts_spread`, 3eb8af4 |
| Control outputs known after reset | none unknown | none unknown | `make check-reset` on `cts_spread` |
| BIST on the netlist | every macro passes, a stuck bit sets its own fail bit | passes, stuck bit sets bit 5 alone | `make check-bist` on `cts_spread` |
| No macro enabled in idle | every MEN low | 0 active pin-cycles in 12 memories | `make check-bist` on `cts_spread` |
| Idle standard-cell power | at most 15% of acquisition | 7.4% (estimate) | `power_estimate_gated`, b1f38cb |
| Tracking standard-cell power | at most 80% of acquisition | 85.7% (estimate, **open**) | `power_estimate_gated`, b1f38cb |
| Global routing | no overflow | none after 24 extra iterations; hold repair after it stops with GRT-0232 (**open**) | `grt_spread`, 3eb8af4 |
| Netlist against the RTL (`signoff` `rtl`) | proved | 1,231 registers differ, since synthesis renames register bits (**open**) | `signoff --only rtl` on `cts_backs`, b99f55e |
| IR drop, current density, DRC, LVS, antennas | see the specification | not run yet | |

The outline is 2,750.40 x 1,973.16 um (core 2,740.80 x 1,958.04 um,
5.367 mm2), sized from the synthesized cells with scan times a growth of 1.26;
after the tree the cells cover 1.79 mm2 and the macros 0.958 mm2 (run
`cts_spread`). Power figures come from the synthesized netlist with the
typical Liberty, no clock tree and a modelled bus wire load, so they are
estimates, as are the clock figures, which use placement parasitics. The run
records in `runs/` give the details (`runs/second_pass.rst` for this pass,
`runs/first_pass.rst` and `runs/clock_tree.rst` before it), and
`runs/runs.csv` the table of runs. On the clock-tree database of
`cts_backs`, `signoff run --only` passed `size`, `structure`, `crossings`,
`equiv` and `gatesim`, and failed `rtl`; `signoff run --early` passes `sdc`,
`constrained` and `exceptions` in every mode in CI.

Open, in order: the hold repair after global routing (GRT-0232) and the hold
misses that global-route parasitics show, then detailed routing, the final
database, GDS and the whole `signoff run`; setup closure (the tracker's
operand selection and the covariance products are the worst paths); the
synthesis change that lets `rtl` pass (recorded in `runs/second_pass.rst`,
not yet in the flow); the tracking power ratio; the instance count.

The block is flat, so the sign-off's flat timing across a hierarchy does not
apply to it.

## Documents

- `doc/specification.rst`: the plan, floorplan and clocking.
- `doc/interface.rst`: ports, packets, registers, report, resets, BIST.
- `doc/arithmetic.rst`: every computed number, bit for bit.
- `doc/microarchitecture.rst`: units and their connections.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: how the design is verified, and what is not.

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs the design off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs what the machine lacks.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the placement check with its fault run |
| `make place` | synthesis, floorplan, scan flops, power grid, placement and chain stitching into `build/flow/` |
| `make cts` | the clock tree, its repair in the BIST mode and hold repair in shift, with a timing report per mode |
| `make grt-trial` | global routing of the placed database before the tree, with the overflow binned by area (`scripts/congestion_map.py`) |
| `make grt`, `make route`, `make final` | global routing with repair, antenna diodes and fill; detailed routing; the final database, DEF and netlist |
| `make gds`, `make views` | the GDS from the final DEF, and the hand-off views (netlists, abstract LEF, Liberty and SPEF per corner, SDC per mode) |
| `make signoff` | everything to GDS, then `signoff run signoff/modbury_sst.toml` |
| `make check-gates` | scan shift, four-state reset and BIST simulations of a netlist (`GATES_NETLIST`) |
| `make check-physical` | clock insertion and port skew, utilization, clock-gate coverage, current density and power ratios of a database (`PHYSICAL_ODB`) |
| `tests/bench/run.sh` | the top-level testbench, all runs |
| `tests/unit/*/run.sh` | unit tests of each block against the model |
| `scripts/power_estimate.sh` | standard-cell power of the three workloads on a netlist |

Each check of the project's own has a `-fault` target that plants a fault
and must fail. Each flow stage reruns only when the content of its inputs
changes, with four threads (eight for global routing, twelve for detailed routing).
