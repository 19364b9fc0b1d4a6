Tenth pass: hold repaired at the pins that need it
===================================================

The ninth pass (``runs/ninth_pass.rst``) ended with run ``clean_ninth``:
setup -1.941 ns on 140 endpoints, its worst paths carrying two to three
nanoseconds of hold delay cells in front of the whole fanout of an early
register. This pass reads where that delay came from, moves the ECO's hold
repair to the pins that need it, and runs the new ECO and the sign-off on
clean_ninth's detailed route (run ``eco_tenth``). A change to the clock
tree's balance is tried at the tree stage and global route for the next
clean run.

Cause, read from clean_ninth's paths
------------------------------------

The 140 failing endpoints at the slow corner start from nine registers
(sign-off's ``sta.tsv`` of ``func``): ``u_covariance.u_lane0.reading_reg``
(40 endpoints), ``u_ingress.snapshot_valid_reg`` (34),
``u_resolver.smooth_target[*]_reg`` (29), ``u_ingress.head[*]_reg`` (14),
``u_ingress.read_pointer[*]_reg`` (8), ``u_tracker.issue_stage[*]_reg``
(7), ``u_ingress.u_sync_request.stage2_reg`` (6) and two covariance rows.
The first three carry hold delay cells on their paths:

- ``snapshot_valid_reg`` and ``reading_reg`` are two of the 45 registers
  that enable the unit clock gates, which the tree's balance kept early
  (1.45 and 1.48 ns at the slow corner) while the registers behind the
  unit gates arrive up to 4.3 ns. Each drives a chain of three
  ``sg13g2_dlygate4sd3_1`` cells on its Q net (2.84 and 2.70 ns at slow),
  in front of every load. Read with sign-off's extraction at the fast
  corner in ``func``, the chain after ``snapshot_valid_reg`` keeps 0.574 ns
  of hold slack at its tightest endpoint and the one after ``reading_reg``
  0.782 ns: ``func`` needs at most one of the three cells. The others came
  from the tree stage's and the ECO's ``mbist`` and ``shift`` repairs, and
  each sits in front of a path that ``func`` times.
- ``hold26300`` on the ``smooth_target`` paths was kept by the ECO's
  pruning (``setup -0.683, hold 0.348, delay 0.322 ns``): its hold slack
  less its delay fell short of the 0.08 ns margin by 0.054 ns, so all of
  it stayed.
- ``repair_timing -hold`` walks a failing path from its start and puts its
  cell at the first driver whose setup slack, in the session's mode,
  allows it. In ``shift`` no functional path is timed, so the shift
  session put ``hold28037`` on ``snapshot_valid_reg``'s Q net; the buffer
  that isolated the scan input behind it (``scan_isolate_18``) sat after
  the chain and did not help.

The rest (``clock_gate_3`` enables in the ingress at -1.1 ns, ``head``,
``issue_stage``) carry no hold cells; they are logic and wire on long
nets, and the setup repair works on them.

Changes
-------

================================ ====================================================================
Change                           Cause and effect
================================ ====================================================================
Hold at the pins (4d568f7,       Each endpoint that misses hold (a register, clock-gate or memory
0e68ecf)                         input) gets a chain of delay cells between its net and its pin, one
                                 per pass, the shortest of ``sg13g2_buf_1`` and
                                 ``sg13g2_dlygate4sd1_1``/``sd2``/``sd3`` that covers what it
                                 lacks, and a cell that takes the pin's setup slack under 0.1 ns
                                 comes off again (``repair_hold_at_loads`` in
                                 ``flow/eco_hold.tcl``). ``repair_timing -hold`` takes only what is
                                 left. The first version read the timer's slack in seconds, so
                                 every pin's lack came to the margin alone; 0e68ecf reads it in
                                 nanoseconds.
Every hold cell off a failing    The pruning no longer asks the remaining hold slack to keep the
setup path (4d568f7)             margin: the repair at the pins puts back in front of each pin what
                                 it needs.
A ``func`` session (4d568f7)     With the ``mbist`` and ``shift`` sessions alone (first trial),
                                 ``u_resolver.g_steer[2].u_steer.write_data_launch[54]_reg/D`` read
                                 -0.598 ns of hold in ``func``: mbist's case analysis turns those
                                 paths off, and the cells the pruning took out had covered them.
                                 ``eco_func`` runs between ``eco_mbist`` and ``eco_shift``.
A setup guard between sessions   Each session writes every endpoint's setup slack
(4d568f7, dea3d1a)               (``ECO_OUT.setup``); the next session takes the lesser of its live
                                 slack and the file's less the cells it put in front of the pin,
                                 and ``shift``, which times no functional path, the file's alone.
                                 dea3d1a writes every input pin, not only endpoints.
Path sites (dea3d1a, not in      Where the pin's own setup cannot pay, the cell goes in front of the
eco_tenth)                       next input back along the pin's worst hold path that can. On
                                 eco_tenth's inputs the three ``u_covariance.clock_gate_26`` gates
                                 missed hold by 0.113 ns from ``reading_reg`` through
                                 ``u_covariance.cell_10963/A2`` (setup slack 5.84 ns at that input)
                                 while their own setup could not pay.
No early enablers in the clock   The enablers were kept early while the unit gates stood beside the
balance (dea3d1a, taken back in  root. Since bc2506b the gates' regional clones sit 1.2 to 1.5 ns
72aefbc)                         into the tree, and the early enablers only made the spread that
                                 hold repair filled. Tried at the tree stage and global route below;
                                 it lost at global route, so the setting is back at 1.
Hold cells by memory pins in     A cell in front of a memory pin goes in the channel before the
the channel (7a03b38, not in     pin, as the memory input buffers do; the repair moves to
eco_tenth)                       ``flow/hold_repair.tcl``.
================================ ====================================================================

Trials
------

ECO trials ran the sessions on a copy of clean_ninth's detailed route and
read the result with the ECO's own extraction of its input plus the
placement estimate on the nets it made (``after_eco`` probe: new nets
unrouted, so an estimate):

============================== ============== ================== ==================
After the ECO sessions         clean_ninth    mbist and shift,   with path sites
(estimate)                     sign-off       pins alone         (dea3d1a)
============================== ============== ================== ==================
``func`` setup                 -1.941 ns      -0.02 ns           -0.02 ns
``func`` hold                  -0.031 ns      -0.598 ns          -0.020 ns
``shift`` hold                 -0.031 ns      -0.11 ns           +0.08 ns
============================== ============== ================== ==================

The tree trial ran ``flow/cts.tcl``, ``cts_repair.tcl`` and
``cts_shift.tcl`` on clean_ninth's placement (placement estimate, slow
corner; port registers from ``scripts/trials/port_register_spread.tcl``):

================================ ====================== ======================
End of the tree stage            clean_ninth (bc2506b)  enablers balanced
================================ ====================== ======================
Register arrivals after balance  0.61 to 3.86 ns        2.30 to 3.82 ns
clk port registers               2.50 to 3.27 ns,       2.84 to 3.27 ns,
                                 2 of 400 over 0.5 ns   none over
desp_clk port registers          1.21 to 2.05 ns,       the same
                                 8 of 792 over
Hold buffers (``mbist``)         1,565                  1,791
Setup, TNS                       -0.10 ns, -0.26 ns     -0.048 ns, -0.34 ns
================================ ====================== ======================

The same repair at the pins was tried at the tree and global-route stages
as well (``cts_repair``, ``cts_shift``, ``grt``, ``grt_shift``), on
clean_ninth's placement, with the enablers balanced (a) and kept early (b):

================================= ============== ================ ================
                                  clean_ninth    a: balanced,     b: kept early,
                                  (driver side)  pins             pins
================================= ============== ================ ================
Tree stage, hold cells            1,565          2,497            2,950
Tree stage, setup, TNS            -0.10, -0.26   -0.05, -0.41     -0.15, -0.77
Global route after its repairs    -0.45, -17.70  -0.66, -18.82    -1.48, -50.55
(setup, TNS)                                                      (placement
                                                                  estimate)
``grt_shift``                     passes         failed: 1,963    not reached
                                                 cells at 834
                                                 pins, placement
                                                 could not
                                                 legalize them
================================= ============== ================ ================

At the pins nothing is shared, so the stages that repair hold on an
estimate put far more cells in, and in ``shift`` at global route 834 pins
needed up to four ``sg13g2_dlygate4sd3_1`` each in the ingress, more than
the rows there hold. Variant b's worst path at global route carried four
such cells (2.7 ns) in front of
``u_tracker.u_basis1.write_data_launch[33]_reg/D``, whose guard read
enough setup slack when they went in. Neither variant gained, so those
stages keep ``repair_timing`` and the enablers stay early
(``clock_balance_keep_enablers_early 1``); the balance without the repair
at the pins had reached -1.36 ns (TNS -49.90) at global route.

Run eco_tenth
-------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 0e68ecf whose
build folder was a copy of clean_ninth's: every stage up to the detailed
route had the same inputs by content, so ``make`` ran only the ECO
(``eco: inputs changed``), the final database, GDS and the whole sign-off.
It is not a run from an empty build folder. Stage times
(``build/flow/times.rpt``): ECO 564 s (``mbist``), 282 s (``func``) and
427 s (``shift``), ECO routing 5,446 s, sign-off about 70 minutes.

======================================== =========================== ==========================
ECO                                      eco_tenth                   clean_ninth
======================================== =========================== ==========================
Before (own extraction, ``mbist``)       -0.75 ns, TNS -65.60 ns     the same
Hold cells off failing setup paths       54 of 54                    47 of 54
Hold at the pins, ``mbist``              864 cells, 1 pin refused    (new)
After ``mbist`` (own extraction)         -0.59 ns, TNS -10.19 ns     -0.63 ns, TNS -21.05 ns
Hold at the pins, ``func``               423 cells, 6 refused        (new)
Hold at the pins, ``shift``              28 cells, 3 refused         31 scan inputs isolated,
                                                                     6 hold buffers
Memory inputs buffered                   54 and 8                    (not read)
``func`` after the ECO (``after_eco``    setup -0.02 ns, hold        (not read)
probe, estimate)                         -0.113 ns (3 clock gates)
======================================== =========================== ==========================

The sign-off run ended

``SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack, clocks, electrical``

(``signoff run`` lines):

- slack: ``setup/func/slow_1p08V_125C: -1.1094 ns (at least 0),
  u_ingress.u_sync_request.stage2_reg/Q to
  u_ingress.clock_gate_3_clone_2/GATE; 62 of 25382 endpoints miss, by
  15.66 ns in all``, the same in ``mbist``; ``hold/func/fast_1p32V_m40C:
  -0.049028 ns, u_tracker.buffer_data[1][139]_reg/Q to
  u_tracker.buffer_data[1][203]_reg/SCD; 1 of 25368`` (the same in
  ``mbist``); ``hold/shift/slow_1p08V_125C: -0.16001 ns, s_axis_tvalid to
  u_ingress.write_pointer[1]_reg/D; 7 of 14935 endpoints miss, by
  0.5632 ns in all`` (typical -0.083 ns on 4, fast -0.053 ns on 6).
- electrical: ``capacitance/func/slow_1p08V_125C: 2 pins over; worst
  load_hold_mbist_1_403/X 366.8 fF (at most 300), fanout27239/X 314.5 fF``
  (328.1 fF at typical), the same in every mode. Slew and fanout pass.
- clocks: ``port_skew/func/slow_1p08V_125C/clk: 0.80596 ns (at most
  0.5), u_egress.skid_valid_reg/CLK at 2.086, mean 2.892; 2 of 341`` (typical
  0.529 ns), and ``port_skew/shift/slow_1p08V_125C/clk: 1.3527 ns (at most
  1.2), u_ingress.g_entry[2].beat[96]_reg/CLK at 4.324, mean 2.971; 14 of
  1133``. Clock-pin slew passes. The tree is clean_ninth's, so these
  are its misses again.
- rtl (open on its ``tool:`` row): ``registers: 486 of 11526 registers'
  next states differ from the RTL`` and ``macros: 650 of 3224``, with 168
  RTL registers without partner, as in every whole run before. Alone on
  the same build afterwards (``signoff run signoff/modbury_sst.toml
  --only rtl`` with its own ``--out``) it gave ``PASS  rtl  7 of 7 items
  passed, 512 s``, 176 of 38,254 compare points resting on 20,000 random
  cycles.
- Passed, among others: drc (density not checked), lvs, antenna,
  parasitics, ir, power, gatesim, equiv, mutants, coverage, bench, grid,
  corners, crossings, macros and the constraint classes. ``--record`` wrote
  ``runs/signoff.csv``.

Setup against clean_ninth: the worst slack went from -1.941 to -1.109 ns,
the failing endpoints from 140 to 62 and the total from 73.38 to 15.66 ns.
The paths from ``snapshot_valid_reg`` and ``reading_reg`` no longer fail.
Read against the project's own timing of the same database with sign-off's
parasitics (a probe, not a check), two of the 62 failing endpoints carry
cells of the new repair: ``u_ingress.clock_gate_6_clone_1/GATE`` and
``clock_gate_6_clone_13/GATE`` each have two ``mbist`` cells and one
``shift`` cell in front of them, which their guards let in on the ECO's
estimate (the ``func`` session had refused one more there: setup 0.092 ns with it). The failing
endpoints now start from ``u_resolver.smooth_target`` (16),
``u_ingress.head`` (13), ``u_tracker.issue_stage`` (10),
``u_config.state`` (8), ``u_ingress.u_sync_request.stage2_reg`` (6),
``u_ingress.read_pointer`` (4) and five single registers. The worst path,
unchanged at -1.11 ns, is logic and wire: the clock of
``u_ingress.u_sync_request.stage2_reg`` passes seven of the balance's
``sg13g2_buf_4`` cells (``balance_322_clk`` to ``balance_32_clk``,
0.93 ns), its Q drives 404.6 fF at 1.06 ns of slew into a fanout buffer
and two long-wire repeaters, and it ends at the ingress's
``clock_gate_3`` and its four regional clones, whose clocks arrive at
about 2.1 ns. The balance delays a register to the median whatever its
paths end at; the ingress gate enables need it early.

The new hold misses: ``u_covariance.clock_gate_26`` and its clones, which
the ECO's estimate left at -0.113 ns (their setup in ``mbist`` could not
pay for a cell at the pin), do not fail at sign-off. The shift miss from
``s_axis_tvalid`` was not in the ECO's view (the shift session's
worst after its repair was +0.08 ns, and ``write_pointer[1]`` is not in
its log): its capture clock runs through ``u_desp_clk_mux.u_mux``, which
drives 367.4 fF at 1.17 ns of slew (365.2 fF in clean_ninth), so the
ingress registers' clock in ``shift`` arrives at 3.79 ns and moves with
the wiring. Why the ECO read it differently was not found. The one
capacitance miss is a cell of the new repair: ``load_hold_mbist_1_403``
stood in front of a ``B_DIN`` pin of a two-port memory and was placed at
the memory's origin, and the repair of design then drove the pin through a
wire repeater (``wire27405``) from there; 7a03b38 places such cells in the
channel before the pin.

The project's own checks on the same database:

======================================= ==================================================== =========
Check                                   eco_tenth                                             Result
======================================= ==================================================== =========
``make check-clock-tree``               ``clk`` registers 1.343 to 4.365 ns, memories         FAIL
                                        2.177 to 3.374 ns, ``desp_clk`` 1.728 to 2.695 ns;
                                        port registers: ``clk`` mean 2.692 ns, -0.607 to
                                        +0.095 ns; ``desp_clk`` mean 2.230 ns, -0.399 to
                                        +0.312 ns
``make check-utilization``              50.0% of the core (1,726,178 um2 of cells in 99,753  PASS
                                        instances, 957,744 um2 of macros)
``make check-clock-gates``              97.0% of the flip-flops gated                        PASS
``make check-power-ratios``             acquisition 88.017 mW, tracking 70.800 mW (80.4%),   FAIL
                                        idle 9.916 mW (11.3%), windows of 3.0002 and 2.9998
                                        blocks
``make check-current-density``          worst at 86.0% of its limit (Metal1 VSS rail beside  PASS
                                        the west tap, 0.379 mA)
``make check-bist``                     every memory passes, a stuck bit sets its own fail   PASS
                                        bit; the 1,781 BIST paths at -0.154 ns at the slow
                                        corner in ``mbist`` (one below zero,
                                        ``u_covariance.u_lane1.u_ram_re.expect_local_reg``
                                        to its ``fail_reg``)
``make check-scan``                     8 chains (6 x 1,425, 2 x 1,424), all shift           PASS
``make check-reset``                    no control output unknown after reset                PASS
======================================= ==================================================== =========

The BIST check passes on its simulation; its timing line shows one BIST
path 0.154 ns short at the slow corner, so on this database the BIST does
not run at speed there (clean_ninth: +0.100 ns).

Verdict and next
----------------

eco_tenth is better than clean_ninth on setup (-1.109 against -1.941 ns,
62 against 140 endpoints) and worse on hold in ``shift`` (-0.160 against
-0.031 ns). It is not signed off; its setup is still worse than
clean_seventh's (-0.473 ns), so the release stays on clean_seventh. The
next pass, judged at the tree stage and global route before detailed
routing:

- Keep the balance off registers whose paths end at clock-gate enables
  near the top of the tree (``u_ingress.u_sync_request.stage2_reg`` took
  0.93 ns of balance buffers), as it keeps the unit gates' enablers, and
  give that register's 404.6 fF of fanout a tree of its own.
- Drive the output of ``u_desp_clk_mux.u_mux`` through a buffer beside it:
  367.4 fF at 1.17 ns of slew sets the ingress registers' late clock in
  ``shift`` (the port skew of 1.353 ns and the hold miss from
  ``s_axis_tvalid``).
- A clean run from an empty build folder with 7a03b38's ECO, whose cells in
  front of memory pins sit in the channel.

After the run, the second item was tried at the tree stage and global
route on clean_ninth's placement (the multiplexer's output driven through
an ``sg13g2_buf_16`` beside it by ``buffer_clock_gate_outputs``, as the
clock gates' are). A baseline of the unchanged flow's global route at the
trial's four threads repeated clean_ninth's figures exactly (-0.45 ns, TNS
-17.70 ns), so the trials above compare like with like. In ``shift``, on
the global-route estimate, the multiplexer's output slew went from 0.473
to 0.109 ns, the ingress registers' clock came 0.27 ns earlier
(``u_ingress.g_entry[2].beat[96]_reg`` 3.885 to 3.615 ns, against 3.18 ns
for a tracker port register) and the hold slack at
``u_ingress.write_pointer[1]_reg/D`` from ``s_axis_tvalid`` went from
0.20 to 0.54 ns. Global route's setup repair ended at -0.562 ns against
-0.498 ns, but its hold repair then took the trial to -1.34 ns (TNS
-57.89 ns) where the baseline's kept -0.45 ns: where that stage's
driver-side repair puts its 179 to 196 cells decides the figure after it,
so global route is judged here on the figure before its hold repair, and
the ECO takes such cells off failing paths in any case (-0.725 ns for the
balanced enablers above). The buffer is in the flow for the next clean
run (commit after d68e1c4).

The routed picture of the run is ``runs/routed_tenth.png``.
