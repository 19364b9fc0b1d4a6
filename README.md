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

![Routed layout of run clean17](runs/routed_fifteenth.png)

The picture is the final database of run `clean17`, drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py`: standard cells
by unit as their share of the area, the twelve memories named (lane,
basis, steering and power memories in the west and east columns), the two
bus-stage regions in the central channel and the five VDD and VSS tap pins
on the centreline.

## State

The RTL of this commit is that of run `clean18` (28a120e). Its flow adds
two steps against `clean18`'s (`runs/eighteenth_pass.rst`): each net that
the antenna rounds of the detailed route and of the ECO routing leave over
the limit is routed again with the layer above its violation as its
lowest (on `clean19`'s detailed route the one net left, ratio 323.6 on
Metal2 behind five diodes joined through Metal3, went to 0.75 with no
routing violation), and the ECO's `mbist` and `shift` sessions follow
their memory-input buffers with passes of design repair and buffers, a
memory input over the bar taking every memory input on its net with it
(on trials of `clean19`'s shift session, memory inputs over 0.40 ns in
the `mbist` view of the session's end fell from 50, worst 0.509 ns, to 2,
worst 0.450 ns, with the passes alone, and to none with the whole flow). No whole run of this commit has ended: a whole
run takes 10 to 11 hours on this machine, more than a session, and run
`clean20`, one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
a899a5f from an empty build folder, has begun: it ran to the global route
and was stopped in the detailed route's antenna rounds, which repeat
`clean19`'s (`runs/eighteenth_pass.rst`). `signoff/pending` still gives
`clean18`'s figures: its `make signoff` failed on antenna (2 nets on
Metal2, ratios 257.75 and 318.31 against 200), record (`runs/signoff.csv`
holds `clean17`'s figures; this RTL gives 13,492 excepted endpoints
against 13,498 recorded), slack, clocks, electrical and rtl, and the own
checks of clock insertion and tracking power. The table below is
`clean17`'s.

Run `clean17`, one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
48c254f (the RTL of 3f1f456 and the flow of cbed6d0) from an empty build
folder (`runs/fifteenth_pass.rst`, picture `runs/routed_fifteenth.png`),
routed the design with no routing violations and ran sign-off and every
own check to completion:
`SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: electrical;
open: rtl, slack, clocks`, and the own checks of clock insertion and
tracking power failed. It is **not signed off**. Against release 1.1
(`clean12`) it is better on setup (-0.091 ns on 2 endpoints against
-0.183 ns), on capacitance (one output at 310.9 fF against three) and on
the `clk` port registers' worst (0.507 ns against 0.808 ns, 2 registers
each), met on hold as 1.1 was, and worse on clock insertion (4.611 ns
against 4.405 ns) and tracking power (80.8% against 80.3%). Against
`clean15`, the table's run before, it is better on every figure but
tracking power (80.5%). The table below is `clean17`'s, and `doc/integration.rst`
and its generated tables quote `clean17` too.

The latest registers of `clean17` hang below a clone of the resolver's
unit gate whose region joined small groups of sinks across `u_power_fast`
and `u_steer1`. 28a120e lets a small region join only a neighbouring one
between the same memories and keeps the port registers among the unit
gates' enablers within 0.3 ns of the balance target; on trials to the
tree stage it took the latest register from 3.819 to 3.533 ns on the
global-route probe (routed about a quarter later). Run `clean18`, a fresh
clone of 28a120e from an empty build folder, has begun to lay it out: on
its detailed route, before the ECO, the project's clock check reads 4.286 ns
at the latest register and 4.027 ns at the latest memory (`clean17` there:
4.750 and 3.827 ns), and `clk`'s port registers lie -0.247 to +0.107 ns
about their mean. It ran sign-off and every own check to completion
(`runs/sixteenth_pass.rst`, picture `runs/routed_sixteenth.png`):
`SIGNOFF FAIL modbury_sst (not signed off): 23 passed; failed: antenna,
electrical; open: rtl, slack, clocks`. Its clock insertion is the best of
any run, 4.137 ns at a register and 4.046 ns at a memory (release 1.1:
4.405 ns), but it is worse than `clean17` on everything else: setup
-0.189 ns on 1 endpoint, 4 `clk` port registers out (worst 0.637 ns
late), 5 memory inputs over the slew limit and 2 outputs over
capacitance, tracking power 81.4%, and 2 nets over the antenna limit
after the ECO routing's five antenna rounds (280 um of Metal2 between an
ECO hold buffer and a scan input, whose diodes join above Metal2). The
table below therefore stays on `clean17`. `.ci/run` passed on a899a5f
(`ci21`, in a fresh clone with an empty HOME).

Tracking power is not addressed by any layout change: it reads 80.8% to
81.0% on the RTL of 3f1f456 and 80.3% on release 1.1's. The logic alone
stands at 85.8% of acquisition and the clock network pulls the ratio
down, so a saving spread over the tree raises it: leaf buffers of the tree
swapped from `sg13g2_buf_16` to `buf_4` and `buf_8` (trials `x34` and
`x34b`, `scripts/trials/clock_leaf_downsize.tcl`, not in the flow) cut
acquisition power at the tree stage by about 9% and took the ratio to
81.8% and 81.6% (estimates, `scripts/trials/power_at_stage.sh`).

3f1f456 holds, against 7bed3b5:

- tracking sweeps that restart both power averages of each bin that the
  previous sweep did not cover, so that a moving window no longer ranks
  bins by an earlier basis's powers (64bc89a, with the model,
  `doc/arithmetic.rst` and `doc/specification.rst`; the bench's case
  `moving_ray` in its run `recovery` fails on the RTL before 64bc89a);
- the registers behind the ingress clock multiplexer balanced towards their
  own median after the tree (3f1f456), so that `desp_clk`'s port registers
  share one arrival; trials of other rules for the clock gates that the
  tree builder moves are in `runs/fourteenth_pass.rst`;
- `make signoff` running every own check and naming each that fails
  (23daad0).

`.ci/run` passed on 3f1f456 (`ci17`) and again on 0e91888 (`ci18`): bench
16 of 16 items, coverage and mutants passing, and placed setup -0.230 ns
with ideal clocks (16 `u_resolver` endpoints; the specification allows
-0.36 ns at placement).

7bed3b5 holds, against the RTL of release 1.1 (3724ad0):

- the lock-on limit of max(2, `LOCK_ON.count`), so that acquisition sweeps
  both halves before tracking starts; acquisition sweeps that set the
  power averages to the new power; and, with a low determinant, a tracker
  update that moves the stronger column instead of keeping W, so that one
  clean ray no longer holds the basis at (e1, e2) (5c8c5c4, with the
  model, `doc/arithmetic.rst` and `doc/specification.rst`; the bench's
  run `recovery`, c682702, fails on the RTL before 5c8c5c4 and with each
  mend taken out alone);
- `shift` timing of hold at the 108 ingress crossing endpoints, which a
  capture cycle clocks from `clk`, and `make signoff` running the own
  checks (5c8c5c4);
- the ECO's earlier nets read on their global routes (9665388), clock gates
  put back near their sinks (8644e91) and 0.05 of Metal5's global-route
  capacity (7bed3b5).

Open items of `clean17` (the rows of `signoff/pending` now carry `clean18`'s figures for them):

- setup misses by 0.091 ns on 2 endpoints at the slow corner in `func` and
  `mbist` (0.113 ns in all), `u_covariance.u_lane0.row[1]_reg` to
  `row_re[1]_reg`;
- one output over its capacitance limit, `fanout26514/X` at 310.9 fF
  against 300 fF at the slow corner;
- `clk` port registers more than 0.5 ns from their mean: 2 of 340, worst
  `u_egress.m_axis_tvalid_reg` 0.507 ns early, an enabler of the egress
  unit gate that the clock balance keeps early (28a120e bounds that);
- the rtl proof fails in the whole run, as in every make run (its `tool:`
  row; alone, `signoff run --only rtl` passes 7 of 7 items on `clean17`'s
  build in 616 s, as it did on `clean12`'s and `clean15`'s);
- two own checks: clock insertion 4.611 ns against the specification's
  3.0 ns, and tracking power 80.8% of acquisition against 80%.

Run `clean16` (3f1f456, `runs/fourteenth_pass.rst`) read setup -0.448 ns,
hold -0.028 ns, clock insertion 5.414 ns and tracking 81.0%, from a clone
of the tracker's unit gate whose clock crossed the west memory stack three
times; cbed6d0, which `clean17` lays out, ends clone regions at the
memories. `clean15` (7bed3b5, `runs/thirteenth_pass.rst`) read setup
-0.126 ns, one output at 334.7 fF, `clk` port registers 7 of 341 (worst
1.062 ns) and `desp_clk` 108 of 792 (0.711 ns) beyond 0.5 ns, insertion
5.020 ns and tracking 80.5%.

No ECO or metal-change script or patch stands outside the flow: every
repair of the layout is a stage of `make` (`flow/eco_hold.tcl`,
`flow/eco_route.tcl`), so none is kept apart for an earlier layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 72 cycles a snapshot | 72 (`FIGURE cycles_per_snapshot 72`) | bench `acquisition` in `signoff run`, `clean17` |
| Idle standard-cell power | at most 15% of acquisition | 12.5% (10.930 of 87.644 mW, windows of three blocks) | `make check-power-ratios` in `make signoff`, `clean17` |
| Tracking standard-cell power | at most 80% of acquisition | 80.8% (70.852 of 87.644 mW, routed netlist, extracted parasitics, zero-delay activity, typical corner, estimate) (**open**; 80.3% on `clean12`) | `make check-power-ratios` in `make signoff`, `clean17` |
| Testbench | every run passes | 16 of 16 items pass | `signoff run`, `clean17` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items); survivors 30, 102, 108 and 112, the weaknesses listed in `runs/mutants.rst` | `signoff run`, `clean17` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff run`, `clean17` |
| Scan | 8 chains within one flop | 8 x 1,432 (11,456 flops); every chain shifts on the final netlist | `make check-scan` in `make signoff`, `clean17` |
| Placed setup, slow corner, `func` and `mbist` | within 5% of the period (WNS no worse than -0.36 ns) | -0.230 ns (ideal clocks) | `make place` in `.ci/run`, `ci19` (84c032e; `ci18` at 0e91888 and `ci17` at 3f1f456 the same) |
| Setup, slow corner, extracted | no negative slack | -0.091 ns, 2 of 25,491 endpoints, 0.113 ns in all (**open**; -0.183 ns on `clean12`) | `signoff run`, `clean17` |
| Hold, every mode and corner | no negative slack | met, worst +0.065 ns (fast corner, every mode) | `signoff run`, `clean17` |
| Capture hold at the 108 ingress crossing endpoints | no negative slack | met, worst +0.192 ns at the fast corner, 108 of 108 timed | `make check-capture-hold` in `make signoff` on sign-off's SPEF, `clean17` |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 output over capacitance (310.9 fF against 300 fF at slow) (**open**); slew and fanout met | `signoff run`, `clean17` |
| Clock-pin slew at typical | at most 150 ps | 132.17 ps, worst of 11,456 pins | `signoff run`, `clean17` |
| Skew at port registers | within 500 ps of the mean (sign-off's bar, which the specification takes) | `clk` 2 of 340, worst 0.507 ns at the slow corner (**open**); `desp_clk` passes (0.135 ns); `shift` 0.517 ns of 1.2 | `signoff run`, `clean17` |
| Clock insertion, slow corner, extracted | at most 3.0 ns, macros included | 4.611 ns at a register, 3.683 ns at a memory (**open**; 4.405 ns on `clean12`) | `make check-clock-tree` in `make signoff`, `clean17` |
| Utilization of cells and macros | 52% | 49.8% of the fixed core | `make check-utilization` in `make signoff`, `clean17` |
| Outline | die at most 5,440,000 um2 | 2,750.40 x 1,973.16 um, 5,426,979 um2 | `flow/settings.tcl`, `clean17` |
| Clock gating | at least 90% of flip-flops | 97.0% | `make check-clock-gates` in `make signoff`, `clean17` |
| Placed instances | about 32,000 (plan, corrected in the specification) | 99,547 final without fill cells (macros and antenna diodes in) | `make check-utilization` in `make signoff`, `clean17` |
| Control outputs known after reset | none unknown | none unknown on the final netlist | `make check-reset` in `make signoff`, `clean17` |
| BIST on the final netlist | every macro passes, a stuck bit sets its own fail bit | passes: all 12 memories pass in 5,145 cycles, a stuck bit in `u_basis1` sets bit 5 alone, no memory is accessed while idle; the BIST paths meet setup by 0.203 ns at the slow corner | `make check-bist` in `make signoff`, `clean17` |
| IR drop | 2% at 1.25 times acquisition | passes at 118.66 mW (sign-off's acquisition power, memories included, typical corner, estimate): 0.614% on VDD, 0.618% on VSS (0.768% and 0.773% at 1.25 times, scaled linearly) | `signoff run`, `clean17` |
| Current density | technology LEF limits | worst at 72.5% of its limit (Metal1, VDD) | `make check-current-density` in `make signoff`, `clean17` |
| Global routing | no overflow | none | `clean17` |
| Detailed routing | no violations | 0 after the ECO's routing | `clean17` |
| Antenna | no violations | none | `signoff run`, `clean17` |
| LVS | clean | 13 of 13 items pass (macros as black boxes) | `signoff run`, `clean17` |
| Parasitics | every loaded net annotated | passes | `signoff run`, `clean17` |
| Netlist against the RTL (`signoff` `rtl`) | proved | failed in the make run (486 registers and 652 memory inputs unmatched); 7 of 7 items pass alone on the same build (616 s; 178 of 38,432 compare points on 20,000 random cycles, not proved) | `signoff run`, `clean17` |
| DRC | clean | 3 of 3 items pass, macros as black boxes; density not checked | `signoff run`, `clean17` |

The project's clock check read 3.225 ns on `eco_sixth` because it never
loaded its extraction into the timer; corrected, it reads 5.683 ns there
(13ab98a). The outline is fixed in `flow/settings.tcl` (core 2,740.80 x
1,958.04 um) from the figures of the RTL freeze, so the tap points that
`signoff/modbury_sst.toml` holds stay put. The run records in `runs/` give
the details (`runs/seventeenth_pass.rst` for `clean19`,
`runs/sixteenth_pass.rst` for `clean18`, `runs/fifteenth_pass.rst` for
`clean17`, `runs/fourteenth_pass.rst` for `clean16`,
`runs/thirteenth_pass.rst` for `clean15`, then the earlier passes),
`runs/runs.csv` the table of runs, and `runs/signoff.csv` the figures that
`signoff run --record` wrote for `clean17`.

Open, in order: clock insertion (4.611 ns, worse than release 1.1's
4.405 ns), tracking power (80.8%, worse than 1.1's 80.3%), setup
(-0.091 ns on 2 endpoints), two `clk` port registers just over 0.5 ns
and one capacitance.

The seventh pass (`runs/seventh_pass.rst`) made run `clean_seventh`, one
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone with an empty
build folder at 48dc740, which ended `SIGNOFF FAIL modbury_sst (not signed
off): 23 passed; failed: rtl, antenna; open: slack, clocks, electrical`:
setup -0.473 ns on 81 endpoints, hold met (+0.005 ns), one output over its
capacitance limit, two port registers just over 0.5 ns, one clock pin at
152.56 ps at typical, insertion 4.770 ns and tracking 80.1%. It is the
database of release 1.0 (below); its routed picture is
`runs/routed_seventh.png`.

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

The twelfth pass (`runs/twelfth_pass.rst`) took 0bfc228 back (3724ad0), so
that the flow was clean11's, and ran it once from an empty build folder at
that commit: run `clean12`, whose final DEF, netlist and GDS are clean11's
bit for bit, with the same sign-off figures. Beside it, two causes that
clean11 left were worked on and committed, neither yet routed. 9665388 reads
the nets of the ECO's earlier sessions on the estimate of their global
routes, against which the routed capacitance of those nets reads a median
0.94 and at most 1.52 (the placement estimate: 0.88 and up to 5.75); a
trial of the ECO's later sessions removed the over-limit output that this
estimate shows on clean11's ECO output. 8644e91 puts back the clock gates
that the tree builder moves more than 100 um, such as the gate above the
`u_basis1` memory; on trials to global route from clean11's placement it
gained 0.15 ns of setup and 17 ns of TNS and kept every memory read path
met, where five other tree variants each left one below zero.

The thirteenth pass (`runs/thirteenth_pass.rst`) mended the early lock,
the stale reacquisition and the stuck tracker start, timed capture hold at
the ingress crossing in `shift`, and made `make signoff` run the own
checks (5c8c5c4, with the bench's run `recovery` in c682702). Run
`clean14`, from an empty build folder on that RTL, overflowed at global
route on Metal5 where the covariance lanes' gather bus enters the tracker;
7bed3b5 keeps 0.05 of Metal5's capacity, which routed the same database
without overflow in a trial. `clean14` was then lost with its machine
during the ECO's routing, and `clean15` ran the whole flow and sign-off at
7bed3b5 (above): setup -0.126 ns against clean12's -0.183, one capacitance
over against three, hold met, and more port-register skew (`desp_clk` now
over as well) and clock insertion (5.020 ns against 4.405). Its routed
picture is `runs/routed_thirteenth.png`.

The block is flat, so the sign-off's flat timing across a hierarchy does not
apply to it.

## Release 1.1

Release 1.1 is commit 3724ad0, the flow and RTL of run `clean12`, which
replaces release 1.0 (48dc740, run `clean_seventh`). It is **not signed
off**: `make signoff` from a clean clone at that commit gave
`SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record` (`runs/twelfth_pass.rst`). The release run
(`signoff run signoff/modbury_sst.toml --release`) was not made for 1.1:
its bars fail every open item, and four are open. The pending rows at the
release:

| Row | Figure | Cause |
|---|---|---|
| `modbury_sst:slack` | -0.183 ns, 20 endpoints | the `u_basis1` memory's clock 1.05 ns after its capturing registers', through a clock gate that the tree builder moved 250 um from its sinks (8644e91 puts such gates back) |
| `modbury_sst:electrical` | 639.3 fF against 600 fF, 317.7 and 315.2 fF against 300 fF | nets that the ECO made, read on the placement estimate and routed up to 1.7 times it (9665388 reads them on their global routes) |
| `modbury_sst:clocks` | `u_egress.skid_valid_reg` 0.808 ns before `clk`'s mean | a unit gate's enabler that the branch balance keeps early |
| `modbury_sst:rtl` | `tool:` the proof fails in the whole make run, passes alone on the same build | the proof's optimised reading of the RTL |
| `clock_insertion` | 4.405 ns against 3.0 ns | two gate levels and their subtrees in series below the root |
| `tracking_power` | 80.3% against 80% | the clock network is 46.8% of acquisition power |

The hand-off views of this database were written by the recipes of
`mk/views.mk` in the clone, one session each (abstract and netlists, Liberty and SPEF for the slow, typical and fast corners, SDC for `func`, `mbist` and `shift`); `make views` then ran only its order check, which passes (mean output delay 4.329, 2.692 and 1.791 ns). The views' own timing sessions read -0.338 ns of setup at the slow corner and -0.046 ns of hold at the fast corner, against sign-off's -0.183 and +0.010 ns. `doc/integration.rst` and its generated tables now carry run `clean17`'s figures, not this run's; `runs/bist_final.rst` describes the BIST check on `clean_seventh`, and `make check-bist` passes on this run's final netlist (`runs/twelfth_pass.rst`).

Release 1.0 (48dc740, `clean_seventh`, setup -0.473 ns on 81 endpoints)
stays described in `runs/seventh_pass.rst`.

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
| `make signoff` | everything to GDS, then `signoff run signoff/modbury_sst.toml` and beside it the project's own checks on the final database (scan, reset and BIST simulations of the final netlist, clock insertion, utilization, clock gating, power ratios, current density and capture hold at the ingress crossing endpoints); fails when either fails |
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
