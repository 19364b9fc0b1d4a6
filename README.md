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

![Routed layout of run eco_fifth](runs/routed_fifth.png)

The picture is the final database of run `eco_fifth` (RTL and flow as at
1475554, the netlist from a synthesis before ce8364c), drawn off screen by
`flow/image.tcl` at 5 um a pixel: the lane and basis memories in the west
column, the steering and power memories in the east column, signal wiring
over the field between them.

## State

The design is routed to GDS and the whole `signoff run` has run on it; it
is **not signed off**. The verdict of that run (run `eco_fifth`):
`SIGNOFF FAIL modbury_sst (not signed off): 23 passed; failed: ir, parasitics; open: rtl, slack, clocks, electrical`.
IR failed because the configuration's tap points are those of the outline
that a clean `make` builds, while this run's outline came from its own
synthesis; with this run's tap points (`signoff/fifth_taps.toml`,
`--only power,ir`) IR passes. Parasitics fails on one net that extraction
leaves without resistance (LVS passes). Both now have pending rows. The
layout passes DRC (density not checked by the tool), LVS, routing, antenna,
grid, placement and macros; setup misses by 0.311 ns on 58 endpoints, hold
by 15 ps on 2, five macro pins miss their slew limit and one register its
capacitance limit, and 70 clock pins miss the 150 ps clock slew at the
typical corner. The figures below come from that run and from the
project's own checks on its final database, unless a row names another
run; `runs/fifth_pass.rst` tells how they came about, and
`runs/fourth_pass.rst` the pass before.

The RTL was frozen at 52b756a; later RTL changes need a reason from a report,
a review or a failing test. Since then 1475554 encodes the tracker's Booth
digits as its multipliers load, for the worst placed path of `place_fourth`
(`runs/fifth_pass.rst`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition`, c719b19 |
| Idle standard-cell power | at most 15% of acquisition | 9.7% on the routed netlist of `eco_fourth` (7.4% estimated on the synthesized netlist); not measured on `eco_fifth`, whose extraction lacks one net | `make check-power-ratios`, `eco_fourth` |
| Tracking standard-cell power | at most 80% of acquisition | 82.4% on the routed netlist of `eco_fourth` (**open**; 85.7% estimated on the synthesized netlist, b1f38cb); not measured on `eco_fifth` | `make check-power-ratios`, `eco_fourth` |
| Testbench | every run passes | 15 of 15 items pass | `signoff run`, `eco_fifth` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | `signoff run`, `eco_fifth` |
| Coverage | 90% of lines and branches | 99.38% of lines, 98.76% of branches | `signoff --only coverage`, 30e29c9 |
| Scan | 8 chains within one flop | 5 x 1,429 and 3 x 1,428; every chain shifts on the final netlist | `make check-scan`, `eco_fifth` |
| Placed setup, slow corner, `func` and `mbist` | within 5% of the period (WNS no worse than -0.36 ns) | -0.088 ns, TNS -0.41 ns on 8 endpoints (-0.61 ns on `place_fourth`, b998966); 0.000 ns on the repeatable netlist (`place_sorted`, ce8364c) and +0.001 ns in the clean-clone CI of 1475554 (`place_ci8`) | `make place`, `place_fifth`, 1475554 |
| Setup, slow corner, extracted | no negative slack | -0.311 ns, 58 of 25,310 endpoints, 5.19 ns in all (**open**; -0.582 ns on `eco_fourth`) | `signoff run`, `eco_fifth` |
| Recovery, slow corner | no negative slack | met | `signoff run`, `eco_fifth` |
| Hold, every mode | no negative slack | -0.015 ns at the fast corner on 2 endpoints (**open**) | `signoff run`, `eco_fifth` |
| Slew, capacitance, fanout | Liberty and SDC limits | 5 macro pins over slew (worst 0.805 ns against 0.595 ns), 1 register output over capacitance (348.5 fF against 300 fF), fanout met (**open**) | `signoff run`, `eco_fifth` |
| Clock-pin slew at typical | at most 150 ps | 459.0 ps, 70 of 11,429 pins over (**open**) | `signoff run`, `eco_fifth` |
| Clock insertion, slow corner, extracted | at most 3.0 ns, macros included | 2.561 ns at a register, 2.019 ns at a macro | `make check-clock-tree`, `eco_fifth` |
| Skew at port registers | within 500 ps of the mean (sign-off) | sign-off passes; the project's own check, at 300 ps of the mean, fails: clk spread 0.533 ns, 66 egress registers early (**open**); desp_clk spread 0.098 ns | `signoff run`, `make check-clock-tree`, `eco_fifth` |
| Utilization of cells and macros | 52% | 51.9% | `make check-utilization`, `eco_fifth` |
| Clock gating | at least 90% of flip-flops | 97.0% | `make check-clock-gates`, `eco_fifth` |
| Placed instances | about 32,000 (estimate) | 111,920 without fill (**far over**) | `eco_fifth` |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-reset`, `eco_fifth` |
| BIST on the final netlist | every macro passes, a stuck bit sets its own fail bit | passes | `make check-bist`, `eco_fifth` |
| No macro enabled in idle | every MEN low | 0 active pin-cycles in 12 memories | `make check-bist`, `eco_fifth` |
| IR drop | see the limits | passes at 117.1 mW with this run's tap points (`signoff/fifth_taps.toml`); the full run failed on the configuration's tap points, which are the clean build's (**open**, pending) | `signoff run --only power,ir`, `eco_fifth` |
| Current density | technology LEF limits | not measured on `eco_fifth`; on `eco_fourth` 5 Metal1 VSS rail segments beside the west tap over by up to 12.7% (**open**) | `make check-current-density`, `eco_fourth` |
| Global routing | no overflow | none after 17 extra iterations | `grt_fifth`, 1475554 |
| Detailed routing | no violations | 0 after the last pass, 0 antenna violations | `eco_fifth`, 1475554 |
| Antenna | no violations | passes | `signoff run`, `eco_fifth` |
| LVS | clean | 13 of 13 items pass (macros as black boxes) | `signoff run`, `eco_fifth` |
| Parasitics | every loaded net annotated | 1 of 104,300 nets (net16588) without resistance at every corner (**open**) | `signoff run`, `eco_fifth` |
| Netlist against the RTL (`signoff` `rtl`) | proved | 1,307 registers differ, since synthesis renames register bits (**open**, pending) | `signoff run`, `eco_fifth` |
| DRC | clean | 3 of 3 items pass (4,006 s), macros as black boxes; density not checked | `signoff run`, `eco_fifth` |

The outline of `eco_fifth` is 2,743.20 x 1,969.38 um (core 2,733.60 x
1,954.26 um, 5.342 mm2), sized from that run's synthesized area; a clean
`make` at HEAD synthesizes the repeatable netlist and gets the outline of
2,750.40 x 1,973.16 um, whose tap points `signoff/modbury_sst.toml` holds.
The run records in `runs/` give the details (`runs/fifth_pass.rst` for this
pass, then `fourth_pass.rst`, `third_pass.rst`, `second_pass.rst` and
`first_pass.rst`), `runs/runs.csv` the table of runs, and `runs/signoff.csv`
the figures that `signoff run --record` wrote for `eco_fifth`.

Open, in order: setup (-0.311 ns on 58 endpoints, the worst through the
synthesis buffer chain of `published_select`) and hold (15 ps on 2
endpoints); the five macro-pin slews and one capacitance; clock-pin slew of
clock nets that global routing detours; the one net that extraction leaves
without resistance; IR with the configuration's tap points (the outline
still follows the synthesized area); the project's own 300 ps port-skew bar
at the egress registers; the current density beside the west tap and the
power ratios, not measured on this run (tracking 82.4% on `eco_fourth`);
the synthesis change that lets `rtl` pass; the instance count; and antenna
diodes beside the macros' inputs before global routing (not done).
Synthesis now gives the same `synth.v` byte for byte from run to run
(ce8364c); `eco_fifth` used a netlist from before that change, so a clean
`make` rebuilds the same design and flow on another netlist, measured only
at placement (`place_sorted` and `place_ci9`: WNS 0.000 ns).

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
| `make grt`, `make route`, `make eco`, `make final` | global routing with setup repair and hold repair in both modes on the global routes, antenna diodes and fill; detailed routing with antenna rounds; timing repair on the extracted layout and the layout routed again from its global routes; the final database (from the ECO), DEF and netlist |
| `make gds`, `make views` | the GDS from the final DEF, and the hand-off views (netlists, abstract LEF, Liberty and SPEF per corner, SDC per mode) |
| `make signoff` | everything to GDS, then `signoff run signoff/modbury_sst.toml` |
| `make check-gates` | scan shift, four-state reset and BIST simulations of a netlist (`GATES_NETLIST`) |
| `make check-physical` | clock insertion and port skew, utilization, clock-gate coverage, current density and power ratios of a database (`PHYSICAL_ODB`) |
| `tests/bench/run.sh` | the top-level testbench, all runs |
| `tests/unit/*/run.sh` | unit tests of each block against the model |
| `scripts/power_estimate.sh` | standard-cell power of the three workloads on a netlist |

Each check of the project's own has a `-fault` target that plants a fault
and must fail. Each flow stage reruns only when the content of its inputs
changes. Stages run on four threads, global routing on eight and detailed
routing on twelve (`STAGE_THREADS`, set by the Makefile); the counts are
pinned, so a stage repeats exactly. Before b998966 `flow/common.tcl` held
every stage to four.
