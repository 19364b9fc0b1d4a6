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

![Routed layout of run clean_seventh](runs/routed_seventh.png)

The picture is the final database of run `clean_seventh`, drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`: standard cells
by unit as their share of the area, the twelve memories named (lane,
basis, steering and power memories in the west and east columns), the two
bus-stage regions in the central channel and the five VDD and VSS tap pins
on the centreline.

## State

The design is routed to GDS and the whole `signoff run` has run on it; it is
**not signed off**. Run `clean_seventh` is one `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder, with
the flow of 48dc740 (`runs/seventh_pass.rst`). Its sign-off ended:

`SIGNOFF FAIL modbury_sst (not signed off): 23 passed; failed: rtl, antenna; open: slack, clocks, electrical`.

Antenna failed only on its pending row, since no net breaks the rule any
more, and the row is gone. The rtl proof failed in that run (486 registers
unmatched while a second sign-off run shared the machine), and passed 7 of
7 items on the same build in the release run and alone; the miss is listed
in the run record. The open items each have a row in `signoff/pending`:
setup misses by 0.473 ns on 81 endpoints, one output is over its
capacitance limit, two port registers sit just over 0.5 ns from their
clock's mean and one clock pin reads 152.56 ps at typical. Two of the
project's own checks fail and have rows too: the clock insertion delay
(4.770 ns against the specification's 3.0 ns) and tracking power (80.1% of
acquisition against 80%).

Figures below are from `clean_seventh` unless a row names another run. The
commits after 48dc740 change the flow as well (the eighth to eleventh
passes, whose runs are described below the table, the latest `clean11`).
The table and the release are still 48dc740's: `clean11` (7ba0a0e) has
the better figures (setup -0.183 ns on 20 endpoints, hold met, shift port
skew met; see below and `signoff/pending`), but it is not one run from an
empty build folder at a single commit, which the release asks for.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition`, `clean_seventh` |
| Idle standard-cell power | at most 15% of acquisition | 10.9% (9.783 of 89.575 mW, windows of three blocks) | `make check-power-ratios`, `clean_seventh` |
| Tracking standard-cell power | at most 80% of acquisition | 80.1% (71.776 of 89.575 mW, routed netlist, extracted parasitics, zero-delay activity, typical corner, estimate) (**open**) | `make check-power-ratios`, `clean_seventh` |
| Testbench | every run passes | 15 of 15 items pass | `signoff run`, `clean_seventh` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | `signoff run`, `clean_seventh` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run`, `clean_seventh` |
| Scan | 8 chains within one flop | 6 x 1,425 and 2 x 1,424; every chain shifts on the final netlist | `make check-scan`, `clean_seventh` |
| Placed setup, slow corner, `func` and `mbist` | within 5% of the period (WNS no worse than -0.36 ns) | -0.056 ns on 1 endpoint; the same in the clean-clone CI of 1d23f6a | `make place`, `place_sixth`, `place_ci10` |
| Setup, slow corner, extracted | no negative slack | -0.473 ns, 81 of 25,373 endpoints, 8.57 ns in all (**open**; -0.729 ns on `eco_sixth`) | `signoff run`, `clean_seventh` |
| Hold, every mode and corner | no negative slack | met, worst +0.005 ns | `signoff run`, `clean_seventh` |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 output over capacitance (348.3 fF against 300 fF) (**open**); slew and fanout met | `signoff run`, `clean_seventh` |
| Clock-pin slew at typical | at most 150 ps | 152.56 ps on 1 of 11,398 pins (**open**) | `signoff run`, `clean_seventh` |
| Skew at port registers | within 500 ps of the mean (sign-off's bar, which the specification takes) | `clk` 1 of 341 at 0.559 ns, `desp_clk` 8 of 792, worst 0.535 ns (**open**) | `signoff run`, `clean_seventh` |
| Clock insertion, slow corner, extracted | at most 3.0 ns, macros included | 4.770 ns at a register, 3.939 ns at a memory (**open**) | `make check-clock-tree`, `clean_seventh` |
| Utilization of cells and macros | 52% | 49.9% of the fixed core | `make check-utilization`, `clean_seventh` |
| Outline | die at most 5,440,000 um2 | 2,750.40 x 1,973.16 um, 5,426,979 um2 | `flow/settings.tcl`, `clean_seventh` |
| Clock gating | at least 90% of flip-flops | 97.0% | `make check-clock-gates`, `clean_seventh` |
| Placed instances | about 32,000 (plan, corrected in the specification) | 98,308 final without fill cells (macros and antenna diodes in) | `make check-utilization`, `clean_seventh` |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-reset`, `clean_seventh` |
| BIST on the final netlist | every macro passes, a stuck bit sets its own fail bit | passes | `make check-bist`, `clean_seventh` |
| IR drop | 2% at 1.25 times acquisition | passes at 120.56 mW (sign-off's acquisition power, memories included, typical corner, estimate) | `signoff run`, `clean_seventh` |
| Current density | technology LEF limits | worst at 81.5% of its limit | `make check-current-density`, `clean_seventh` |
| Global routing | no overflow | none | `grt_seventh` |
| Detailed routing | no violations | 0 after the ECO's routing | `clean_seventh` |
| Antenna | no violations | none | `signoff run`, `clean_seventh` |
| LVS | clean | 13 of 13 items pass (macros as black boxes) | `signoff run`, `clean_seventh` |
| Parasitics | every loaded net annotated | passes | `signoff run`, `clean_seventh` |
| Netlist against the RTL (`signoff` `rtl`) | proved | failed in the make run (486 registers unmatched); 7 of 7 items pass in the release run and alone on the same build | `signoff run`, `clean_seventh` |
| DRC | clean | 3 of 3 items pass, macros as black boxes; density not checked | `signoff run`, `clean_seventh` |

The project's clock check read 3.225 ns on `eco_sixth` because it never
loaded its extraction into the timer; corrected, it reads 5.683 ns there
(13ab98a). The outline is fixed in `flow/settings.tcl` (core 2,740.80 x
1,958.04 um) from the figures of the RTL freeze, so the tap points that
`signoff/modbury_sst.toml` holds stay put. The run records in `runs/` give
the details (`runs/seventh_pass.rst` for this pass, then the earlier
passes), `runs/runs.csv` the table of runs, and `runs/signoff.csv` the
figures that `signoff run --record` wrote for `clean_seventh`.

Open, in order: setup (-0.473 ns, whose worst paths now carry hold delay
cells from the tree stage and chains of the repair's smallest buffers, with
their clocks balanced), clock insertion (4.770 ns), tracking power (80.1%),
the port registers, one capacitance and one clock-pin slew.

The eighth pass (`runs/eighth_pass.rst`) took the tree builder's delay
buffers out and repaired setup on every failing endpoint after the tree and
in the ECO; its best database, `eco_eighth` (flow of 742c05b, not from an
empty build folder), read -0.291 ns of setup but put `clk`'s port registers
up to 1.019 ns from their mean.

The ninth pass (`runs/ninth_pass.rst`) cloned the unit clock gates by
region, gave scan inputs that miss hold in `shift` a buffer of their own in
the ECO, took hold cells off failing setup paths where hold allows, and
split slow clock pins by place. Its run `clean_ninth` is one `make signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder at
cffb8c5 (flow of 9beee64). It ended
`SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: rtl; open:
slack, clocks, electrical`. The rtl proof failed again as in the earlier make
runs (486 registers unmatched, after the check moved to its optimised
reading 84 minutes in), although the sign-off's patience was raised from 4
to 12; the same check alone on the same build (`signoff run --only rtl`)
passed 7 of 7 items in 558 s. It stands as a `tool:` row in
`signoff/pending`, with the check run alone standing in.
Clock-pin slew now passes, and the clock insertion fell to 4.344 ns, but
setup is far worse than `clean_seventh`'s: -1.941 ns on 140 of 25,382
endpoints. The worst path starts at an ungated register that the unsplit
root clocks at 1.45 ns, while the registers behind the unit gates arrive up
to 4.344 ns; hold repair filled that spread with 2.84 ns of delay cells on
its Q net, one of them from the ECO's `shift` session, which the isolation
of scan inputs did not prevent (the endpoint it serves was not read). One scan input misses
hold by 0.031 ns at the fast corner, five outputs exceed the capacitance
limit (worst 347 fF), and `u_egress.skid_valid_reg` sits 0.788 ns before
`clk`'s mean (the same ungated branch). Own checks on the same database:
tracking 80.3% (open), idle 11.3%, utilization 49.9%, gating 97.0%,
insertion 4.344 ns (open), current density at 85.5% of its limit, BIST
passes with its paths 0.100 ns clear at the slow corner in `mbist`, and
every scan chain shifts. The rows of `signoff/pending` carry these
figures; the release stays on `clean_seventh`, whose setup is better. The
next pass balances the ungated registers' branch against the gated ones and
isolates every endpoint that misses hold in `shift`, memory inputs
included, before each `shift` hold repair. Its routed picture is
`runs/routed_ninth.png`.

The tenth pass (`runs/tenth_pass.rst`) moved the ECO's hold repair to the
pins that need it: every hold cell on a failing setup path comes off, and
each endpoint that then misses hold gets delay cells in front of its own
pin, as far as that pin's setup slack allows, in an `mbist`, a new `func`
and a `shift` session, each guarding the next with its setup slacks. Its
run `eco_tenth` is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone
at 0e68ecf whose build folder was a copy of `clean_ninth`'s, so only the
ECO, the final database and the sign-off ran again (not a run from an empty
build folder). It ended
`SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack,
clocks, electrical`. Setup went from -1.941 to -1.109 ns (62 of 25,382
endpoints, 15.66 ns in all); the worst path is now logic and wire into the
ingress clock gates from `u_ingress.u_sync_request.stage2_reg`, whose clock
the branch balance delayed by 0.93 ns. Hold misses by 0.160 ns in `shift`
at the slow corner from `s_axis_tvalid` (7 endpoints), behind the ingress
clock multiplexer, whose output drives 367.4 fF at 1.17 ns of slew, and by
0.049 ns on one scan input at the fast corner. Two outputs exceed the
capacitance limit, one of them a new hold cell placed at a memory's origin
(7a03b38 places them in the channel). The clocks' misses are
`clean_ninth`'s, as the tree is the same. The rtl proof failed in the whole
run as before (its `tool:` row). Own checks: tracking 80.4% (open), idle
11.3%, insertion 4.365 ns (open), utilization 50.0%, gating 97.0%, current
density at 86.0% of its limit, scan and reset pass, BIST passes in
simulation with one BIST path 0.154 ns short at the slow corner. Balancing
the unit gates' enablers with the other registers, and the same hold repair
at the pins in the tree and global-route stages, were tried on
`clean_ninth`'s placement and did not gain at global route (-1.36 and
-0.66 ns against -0.45 ns); the flow keeps neither. Since a404d26 the
flow drives the ingress clock multiplexer's output through a buffer (tried
up to global route only: the ingress registers' clock in `shift` 0.27 ns
earlier); 7a03b38 and a404d26 have not been through a routed run yet. Its
routed picture is `runs/routed_tenth.png`.

The eleventh pass (`runs/eleventh_pass.rst`) found why the ECO's view and
sign-off's differed by a nanosecond: the ECO re-read its extraction after
each repair with `read_spef`, which clears every net that the file leaves
out, so every net that an ECO session made or changed read as pin loads
alone from then on (eco_tenth's worst path: +0.769 ns in the ECO's view,
-1.226 ns on sign-off's parasitics). Since 7ba0a0e those nets take the
placement estimate (`flow/merge_spef.py`), `func` repairs setup in its own
session too, and the ECO leaves a 0.15 ns setup margin. Run `clean11` is
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty build
folder: synthesis to detailed routing ran at 7ad5e3e, then the clone moved
to 7ba0a0e, which changes only the ECO's files, and make ran the ECO,
the final database and the sign-off again (the earlier stages' stamps were
unchanged, so make ran none of them again; not one run from an empty folder
at 7ba0a0e). It ended
`SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack,
clocks, electrical`. Setup is -0.183 ns on 20 of 25,383 endpoints (1.557 ns
in all), the best routed figure so far; hold is met in every mode and
corner (worst +0.010 ns); the worst paths start at the `u_basis1` memory,
whose clock arrives 1.05 ns after its capturing registers through a leaf
net that runs 326 um north and back. Three outputs exceed the capacitance
limit, all on nets that the ECO read on the placement estimate (routed up
to 1.7 times the estimate). The clocks' misses are two clk port registers
(worst `u_egress.skid_valid_reg`, 0.808 ns early); the `shift` port skew
now passes (1.089 ns of 1.2). The rtl proof failed in the whole run as
before (its `tool:` row). Own checks on the same database: insertion
4.405 ns (open), tracking 80.3% (open), idle 11.4%, utilization 49.9%,
gating 97.0%, current density at 77.1% of its limit, scan, reset and BIST
pass in simulation (the BIST paths share the memory read paths that miss
setup by 0.183 ns at the slow corner). 0bfc228 balances the port registers
among the unit gates' enablers (tried to global route only). Its routed
picture is `runs/routed_eleventh.png`.

The block is flat, so the sign-off's flat timing across a hierarchy does not
apply to it.

## Release 1.0

Release 1.0 is commit 48dc740, the flow and RTL of run `clean_seventh`. It
is **not signed off**. `make signoff` from a clean clone at that commit gave
`SIGNOFF FAIL` (above), and `signoff run signoff/modbury_sst.toml --release`
on the same build gave
`SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: antenna, slack, clocks, electrical, record`.
The release bars fail every open item. (At later commits, `signoff/pending`
carries the figures of the latest run, `clean11`.) Antenna failed on its stale pending
row and record on `runs/signoff.csv`, which held `eco_sixth`'s figures
until the make run's `--record` wrote this run's. The pending rows at the
release:

| Row | Figure | Cause |
|---|---|---|
| `modbury_sst:slack` | -0.473 ns, 81 endpoints | a 0.65 ns hold delay cell and four `sg13g2_buf_1` fanout buffers on the worst path |
| `modbury_sst:electrical` | 348.3 fF against 300 fF on one output | routed load over the ECO's 30% margin |
| `modbury_sst:clocks` | port registers at 0.559 and 0.535 ns; one clock pin at 152.56 ps | spread left in the tree and the ingress branch |
| `clock_insertion` | 4.770 ns against 3.0 ns | a tree ten to twenty cells deep, with 6 to 12 of the builder's delay buffers on most paths |
| `tracking_power` | 80.1% against 80% | clock network is 48% of acquisition power |

The hand-off views of this database were written by the recipes of
`make views` run one session each, not by `make views` itself
(`runs/seventh_pass.rst`, Hand-off views); the power,
BIST and integration documents carry this run's figures where they say so
(`doc/integration.rst`, `runs/bist_final.rst`).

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
| `make integration-facts`, `make ir-summary` | the tables of `doc/integration.rst` from a routed database, and the static drop by rail from the last sign-off run |
| `make check-physical` | clock insertion (and the port registers' spread, reported), utilization, clock-gate coverage, current density and power ratios of a database (`PHYSICAL_ODB`) |
| `tests/bench/run.sh` | the top-level testbench, all runs |
| `tests/unit/*/run.sh` | unit tests of each block against the model |
| `scripts/power_estimate.sh` | standard-cell power of the three workloads on a netlist |

Each check of the project's own has a `-fault` target that plants a fault
and must fail. Each flow stage reruns only when the content of its inputs
changes. Stages run on four threads, global routing on eight and detailed
routing on twelve (`STAGE_THREADS`, set by the Makefile); the counts are
pinned, so a stage repeats exactly. Before b998966 `flow/common.tcl` held
every stage to four.
