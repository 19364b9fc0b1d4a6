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

![Placed layout, cells coloured by unit](runs/placement.png)

The picture is the placed database of run `placement_ci` (commit
1e018ec): covariance lanes in blue on the west, tracker in green, resolver in
orange on the east, ingress and egress at the west and east edges, the bus
registers in white in the centre channel, macros in dark grey.

## State

The RTL, the reference model, the testbench and the flow through placement
are in place, and placed timing meets its bar. The design is **not signed
off**: routing, the clock tree, scan stitching and the sign-off run are the
next work, and the tracking power target is not met yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition`, 510e573 |
| Testbench | every run passes | 11 of 11 runs pass | `make ci` from a clean clone, 1e018ec |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, c636333; passed again in `make ci`, 1e018ec |
| Placed setup, slow corner (func, mbist) | WNS no worse than -0.36 ns | -0.235 ns, TNS -0.87 ns | `placement_ci`, 1e018ec |
| Placed hold before the tree | repaired after the tree | -0.75 ns (macro inputs) | `placement_ci`, 1e018ec |
| Utilization of cells and macros | 52% after the tree and repairs | 47.7% at placement of a 5.16 mm2 core, sized for 52% after 17.5% growth | `placement_ci`, 1e018ec |
| Outline | 1.4 to 1, long side east-west | 2,698 x 1,935 um die, 1.39 | `placement_ci`, 1e018ec |
| Placed instances | about 32,000 (estimate) | 99,886 (**far over**) | `placement_ci`, 1e018ec |
| Idle standard-cell power | at most 15% of acquisition | 7.2% (estimate) | `power_estimate`, 18a5d5a |
| Tracking standard-cell power | at most 80% of acquisition | 87.4% (estimate, **open**) | `power_estimate`, 18a5d5a |
| Clock insertion, IR drop, DRC, LVS | see the specification | not run yet | |

Power figures come from the synthesized netlist with the typical Liberty,
no clock tree and a modelled bus wire load, so they are estimates. The run
records in `runs/` give the details, and `runs/runs.csv` the table of runs.

## Documents

- `doc/specification.rst`: the plan, floorplan and clocking.
- `doc/interface.rst`: ports, packets, registers, report, resets, BIST.
- `doc/arithmetic.rst`: every computed number, bit for bit.
- `doc/microarchitecture.rst`: units and their connections.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.

## Tools

The project needs the `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs the design off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Python 3 with pytest, and the IHP SG13G2 kit in
`$PDK_ROOT`. `.ci/run` installs what the machine lacks.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the placement check |
| `make place` | synthesis, floorplan, scan flops, power grid and placement into `build/flow/` |
| `tests/bench/run.sh` | the top-level testbench, all runs |
| `tests/unit/*/run.sh` | unit tests of each block against the model |
| `scripts/power_estimate.sh` | standard-cell power of the three workloads on a netlist |

`make ci` took 20.5 minutes from a clean clone with an empty HOME at
1e018ec. Each flow stage reruns only when the content of its inputs changes, with four
threads.
