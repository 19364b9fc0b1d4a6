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

![Routed layout of run eco_fourth](runs/routed_fourth.png)

The picture is the final database of run `eco_fourth` (stages up to
detailed routing as at b998966, the ECO as at 36f9f87, the final database
taken from the ECO as at 0e6ca4d), drawn
off screen by `flow/image.tcl` at 5 um a pixel: the lane and basis memories
in the west column, the steering and power memories in the east column,
signal wiring over the field between them, the bus pins on the north and
south edges of the central channel.

## State

The design is routed to GDS and the whole `signoff run` has run on it; it
is **not signed off**. The verdict of that run (run `eco_fourth`):
`SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: parasitics; open: rtl, slack, clocks, electrical`. Parasitics failed only on the pending row of the previous run, which was still in place when the run started and which this commit removes; `signoff run --only parasitics` without it passes (3 of 3 items), so with the current pending list every miss is an open item. The layout passes DRC (density not checked by the tool),
LVS, routing, antenna, grid, IR drop, placement, macros and parasitics;
setup misses by 0.58 ns on 108 endpoints, hold by 12 ps on one, one macro
pin misses its slew limit and one buffer its capacitance limit by 1 fF, and
64 clock pins miss the 150 ps clock slew at the typical corner. The figures
below come from that run and from the project's own checks on its final
database (`build/flow/final.odb`), unless a row names another run;
`runs/fourth_pass.rst` tells how they came about.

The RTL was frozen at 52b756a; later RTL changes need a reason from a report,
a review or a failing test. Since then 1475554 encodes the tracker's Booth
digits as its multipliers load, for the worst placed path of `place_fourth`
(`runs/fifth_pass.rst`). The routed figures below are from `eco_fourth`,
whose RTL is that of the freeze; the flow of the fifth pass, on 1475554, has
so far been measured at placement (`place_fifth`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition`, c719b19 |
| Idle standard-cell power | at most 15% of acquisition | 9.7% on the routed netlist with extracted parasitics (7.4% estimated on the synthesized netlist) | `make check-power-ratios`, `eco_fourth` |
| Tracking standard-cell power | at most 80% of acquisition | 82.4% on the routed netlist (**open**; 85.7% estimated on the synthesized netlist, b1f38cb) | `make check-power-ratios`, `eco_fourth` |
| Testbench | every run passes | 15 of 15 items pass | `signoff run`, `eco_fourth` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | `signoff run`, `eco_fourth` |
| Coverage | 90% of lines and branches | 99.38% of lines, 98.76% of branches | `signoff --only coverage`, 30e29c9 |
| Scan | 8 chains within one flop | 5 x 1,423 and 3 x 1,422; every chain shifts on the final netlist | `make check-scan`, `eco_fourth` |
| Placed setup, slow corner, `func` and `mbist` | within 5% of the period (WNS no worse than -0.36 ns) | -0.088 ns, TNS -0.41 ns on 8 endpoints (-0.61 ns on `place_fourth`, b998966); 0.000 ns on the repeatable netlist (`place_sorted`, ce8364c) and +0.001 ns in the clean-clone CI of 1475554 (`place_ci8`) | `make place`, `place_fifth`, 1475554 |
| Setup, slow corner, extracted | no negative slack | -0.582 ns, 108 of 25,253 endpoints, 15.07 ns in all (**open**; -2.640 ns on `route_third`) | `signoff run`, `eco_fourth` |
| Recovery, slow corner | no negative slack | met (-0.595 ns on `route_third`) | `signoff run`, `eco_fourth` |
| Hold, every mode | no negative slack | -0.012 ns at the slow corner on one endpoint (**open**); fast-corner hold and output hold met (-1.202 ns on `route_third`) | `signoff run`, `eco_fourth` |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 macro pin over slew (0.661 ns against 0.595 ns), 1 buffer over capacitance (301.1 fF against 300 fF), fanout met (**open**) | `signoff run`, `eco_fourth` |
| Clock-pin slew at typical | at most 150 ps | 352.8 ps, 64 of 11,381 pins over (**open**) | `signoff run`, `eco_fourth` |
| Clock insertion, slow corner, extracted | at most 3.0 ns, macros included | 2.56 ns at a register, 2.11 ns at a macro | `make check-clock-tree`, `eco_fourth` |
| Skew at port registers | within 500 ps of the mean (sign-off) | sign-off passes; the project's own check, at 300 ps of the mean, fails: clk spread 0.425 ns, 59 egress registers 0.34 ns early (**open**); desp_clk spread 0.098 ns | `signoff run`, `make check-clock-tree`, `eco_fourth` |
| Utilization of cells and macros | 52% | 52.05% (**over by 0.05 points**) | `make check-utilization`, `eco_fourth` |
| Clock gating | at least 90% of flip-flops | 97.0% | `make check-clock-gates`, `eco_fourth` |
| Placed instances | about 32,000 (estimate) | 113,295 without fill (**far over**) | `eco_fourth` |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-reset`, `eco_fourth` |
| BIST on the final netlist | every macro passes, a stuck bit sets its own fail bit | passes, a stuck bit in `u_tracker/u_basis1` sets bit 5 alone | `make check-bist`, `eco_fourth` |
| No macro enabled in idle | every MEN low | 0 active pin-cycles in 12 memories | `make check-bist`, `eco_fourth` |
| IR drop | see the limits | 0.66% (VDD), 0.67% (VSS), static, 118.5 mW | `signoff run`, `eco_fourth` |
| Current density | technology LEF limits | 5 Metal1 VSS rail segments beside the west tap over by up to 12.7% (**open**) | `make check-current-density`, `eco_fourth` |
| Global routing | no overflow | none after 10 extra iterations | `grt_fourth`, b998966 |
| Detailed routing | no violations | 0 after the last pass, 0 antenna violations | `eco_fourth`, 36f9f87 |
| Antenna | no violations | passes | `signoff run`, `eco_fourth` |
| LVS | clean | 13 of 13 items pass (macros as black boxes) | `signoff run`, `eco_fourth` |
| Parasitics | every loaded net annotated | passes | `signoff run`, `eco_fourth` |
| Netlist against the RTL (`signoff` `rtl`) | proved | 1,228 registers differ, since synthesis renames register bits (**open**, pending) | `signoff run`, `eco_fourth` |
| DRC | clean | 3 of 3 items pass (4,452 s), macros as black boxes; density not checked | `signoff run`, `eco_fourth` |

The outline is 2,750.40 x 1,973.16 um (core 2,740.80 x 1,958.04 um,
5.367 mm2), a 1.39 to 1 rectangle, long side east-west; the cells and macros
cover 52.05% of the core after routing (run `eco_fourth`). The power ratios
on the routed netlist use the typical Liberty and the extracted parasitics
of the final layout (`make check-power-ratios`); the earlier figures on the
synthesized netlist are estimates. The run records in `runs/` give the
details (`runs/fourth_pass.rst` for this pass, `runs/third_pass.rst`,
`runs/second_pass.rst` and `runs/first_pass.rst` before it), and
`runs/runs.csv` the table of runs; `runs/signoff.csv` holds the figures that
`signoff run --record` wrote for `eco_fourth`.

Open, in order: setup (-0.58 ns on 108 endpoints), where the paths left are
long in logic (the lane 1 column select into the covariance products, the
resolver's serial divider step and the tracker's multiplier, up to 57
stages) and need pipelining in the RTL, which is frozen; one hold endpoint
(12 ps), one macro pin's slew and one buffer's capacitance, which appeared
in the ECO's routing; the clock-pin slew of clock nets that global routing
detours around congestion; the project's own 300 ps port-skew bar at the
egress output registers; utilization 0.05 points over 52%; the current
density of the Metal1 VSS rails beside the west tap; the tracking power
ratio (82.4%); the synthesis change that lets `rtl` pass; the instance
count; and antenna diodes beside the macros' inputs before global routing (not
done). Synthesis now gives the same `synth.v` byte for byte from run to run
(ce8364c, `sort` after `splitnets`); the runs recorded here used netlists
from before that change, so a clean `make` rebuilds the same design and flow
on another netlist, whose layout and sign-off figures were measured only at
placement (`place_sorted`: WNS 0.000 ns, `runs/fifth_pass.rst`).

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
