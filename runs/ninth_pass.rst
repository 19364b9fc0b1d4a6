Ninth pass: unit gates by region, scan-only hold delays, one clean run
======================================================================

The eighth pass (``runs/eighth_pass.rst``) ended with run ``eco_eighth``:
setup -0.291 ns on 24 endpoints, the port registers of ``clk`` up to
1.019 ns from their mean, one clock pin at 166.51 ps at typical, and the rtl
proof failing in every ``make`` run while it passed alone. It was not a run
from an empty build folder. This pass changes the clock tree's top, three
ECO steps and the sign-off's patience, and runs the whole flow once from a
fresh clone with an empty build folder (``make signoff
SIGNOFF_FLAGS=--record`` at cffb8c5, whose flow is 9beee64's; run
``clean_ninth``). An earlier start of the same run was cut off in its ECO
routing when its machine stopped; the run below began again from nothing on
a new machine.

Changes
-------

============================ ====================================================================
Change                       Cause and effect
============================ ====================================================================
Unit gates cloned by region  A unit's registers can span the core's height: the lane-1
(bc2506b)                    covariance registers lay from y = 161 to 1,620 um behind one gate
                             at 917 um, and the tree ran back and forth through 11 cells below
                             it to the southern registers, which arrived 1.02 ns after the mean
                             of ``clk``'s port registers in eco_eighth and set the latest
                             arrival. Each unit gate is now cloned for each 500 um region of
                             its sinks (at least 8), and the root's tree reaches each clone
                             directly (``clone_clock_gates ... matching`` in
                             ``flow/cts.tcl``). The root is no longer split: a first trial kept
                             the split buffer in the gates' row beside the clock pin, and the
                             ungated branch then ran down to the tree's centre and back up to
                             that row (latest arrival 4.45 ns, 3,703 hold buffers, TNS
                             -1.42 ns at the end of the tree stage), so it was dropped.
ECO: scan inputs get their   In shift, ``scan_en`` holds every flip-flop on SCD, so the
own buffer (9beee64)         functional paths from a register's Q are not timed, and the shift
                             session's hold repair put its delay where the most endpoints
                             shared it: in front of the whole fanout of Q. In eco_eighth it put
                             ``hold27839`` (``sg13g2_dlygate4sd3_1``, 0.611 ns) between
                             ``u_covariance.u_lane1.row_im[1]_reg/Q`` and all its loads, for a
                             scan input behind them, and that path missed setup in ``func`` by
                             0.291 ns, the run's worst. Each scan input that misses hold in
                             shift and shares its net with other loads now gets an
                             ``sg13g2_buf_1`` beside its flip-flop before the repair
                             (``isolate_scan_inputs``). On a trial on clean_eighth's detailed
                             route, 18 scan inputs took a buffer, and ``row_im[1]``'s Q net
                             drove only its earlier fanout buffer afterwards.
ECO: hold cells off failing  A hold cell on a path whose setup slack is negative comes off when
setup paths (9beee64)        its hold slack, less its own least delay, keeps the ECO's hold
                             margin of 0.08 ns; the hold repair after it puts back what is
                             missing (``prune_hold_cells``). The trial took out 5 of 10 such
                             cells (0.135 to 0.508 ns each) and kept 5 whose hold slack did
                             not allow it.
ECO: slow clock pins split   The clock-net split put one buffer at the centre of all the slow
by place (9beee64)           pins of a net. In eco_eighth that put ``clock_slew_13`` at
                             y = 508 um for pins from 480 to 830 um, and
                             ``u_resolver.steering_data_hold[53]_reg``, 19 um from the net's
                             driver, hung on a 348 um stub back north and read 166.51 ps at
                             typical (150 ps allowed). Slow pins now form groups within 60 um
                             of the group's farthest pin, each with its own buffer, and pins
                             within 60 um of the driver stay on it (the trial: 26 nets, 37
                             buffers, one pin left on its driver).
Sign-off patience 4 to 12    In eco_eighth's make run the rtl proof on the plain reading of the
(352c1ff)                    RTL was still going 58 minutes in when the check moved to an
                             optimised reading (``rtl/read_slang-optimised`` in its folder),
                             whose merged BIST registers have no partner (168), and rtl
                             failed; alone it passes in about 500 s. The time-out is inferred
                             from the folder times; the check prints none.
============================ ====================================================================

The tree trials ran the tree stage (``flow/cts.tcl``, ``cts_repair.tcl``,
``cts_shift.tcl``) on clean_eighth's placement, which this run's placement
repeats:

============================== ================= ================= =================
End of the tree stage          clean_eighth      first trial       bc2506b
                                                 (root split kept) (root not split)
============================== ================= ================= =================
Register arrivals, slow        1.86 to 3.81 ns   2.30 to 4.45 ns   1.62 to 3.86 ns
Median arrival                 3.04 ns           3.19 ns           3.12 ns
clk port registers             2.15 to 3.56 ns   (not read)        2.50 to 3.27 ns
clk port registers over 0.5 ns 3 of 400          (not read)        2 of 400
Hold buffers (mbist)           2,388             3,703             1,565
Setup at the end               -0.10 ns          -0.16 ns          -0.10 ns
Setup TNS                      -0.34 ns          -1.42 ns          -0.26 ns
============================== ================= ================= =================

The port-register figures come from a script of the trial's own (the
registers reached from the data ports through logic, clock arrival at the
placement estimate); they are estimates, and sign-off's figure is the one
that counts.

Run clean_ninth
---------------

Stage times (``build/flow/times.rpt``): synthesis 57 s, placement 509 s,
tree 109 s with its repair 283 s and shift hold repair 46 s, global route
420 s and 112 s, detailed route 4,414 s, ECO 325 s (``mbist``) and 218 s
(``shift``), ECO routing 5,204 s with two antenna rounds, the sign-off run
about 80 minutes. The stages up to the ECO gave the same figures as the
earlier start of the run, so they repeat.

========================================= ============================ ==========================
Stage                                     Figure                       clean_eighth, eco_eighth
========================================= ============================ ==========================
Tree stage, hold buffers (``mbist``)      1,565                        2,388
Tree stage, setup and TNS (estimate)      -0.10 ns, -0.26 ns           -0.10 ns, -0.34 ns
Global route overflow                     none                         none
Global route after repair (estimate)      -0.45 ns, TNS -17.70 ns      -1.33 ns, TNS -50.85 ns
ECO, before (own extraction)              -0.75 ns, TNS -65.60 ns      -1.64 ns
ECO, hold cells off failing paths         47 of 54                     (new)
ECO, after ``mbist`` (own extraction)     -0.63 ns, TNS -21.05 ns      (eco_eighth) -0.29 ns
ECO, scan inputs isolated in ``shift``    31, then 6 hold buffers      (new)
Detailed route violations after the ECO   0                            0
========================================= ============================ ==========================

The sign-off run ended

``SIGNOFF FAIL modbury_sst (not signed off)``

with these open and failed classes (``signoff run`` lines):

- slack: ``setup/func/slow_1p08V_125C: -1.9408 ns (at least 0),
  u_ingress.snapshot_valid_reg/Q to u_ingress.snapshot_valid_reg/D; 140 of
  25382 endpoints miss, by 73.38 ns in all``, the same in ``mbist``; and
  ``hold/func/fast_1p32V_m40C: -0.030711 ns (at least 0),
  u_tracker.buffer_data[1][139]_reg/Q to
  u_tracker.buffer_data[1][203]_reg/SCD; 1 of 25368 endpoints miss``, the
  same in ``shift`` and ``mbist``.
- electrical: ``capacitance/func/slow_1p08V_125C: 5 pins over; worst
  rebuffer27324/X 347 fF (at most 300), hold26918/X 324.9 fF (at most
  300)``; one pin at typical (310.5 fF). Slew and fanout pass.
- clocks: ``port_skew/func/slow_1p08V_125C/clk: 0.78798 ns (at most 0.5),
  u_egress.skid_valid_reg/CLK at 2.076, mean 2.864; 2 of 341 port registers
  over``; ``port_skew/shift/slow_1p08V_125C/clk: 1.455 ns (at most 1.2),
  u_ingress.g_entry[2].beat[96]_reg/CLK at 4.397, mean 2.942; 12 of 1133
  port registers over``. Clock-pin slew passes at every corner: the split
  of slow clock pins by place removed eco_eighth's 166.51 ps pin.
- rtl (failed): ``registers: 486 of 11526 registers' next states differ
  from the RTL: u_covariance.u_lane0.u_ram_im.bist_b_data[0], ...`` and
  ``macros: 650 of 3224 macro inputs differ from the RTL``, with ``168
  registers of the RTL have no partner`` (the BIST registers). The plain
  readings of the RTL (``rtl/read_slang-written``,
  ``rtl/read_verilog-written``) were made at 16:18 and the optimised
  reading (``rtl/read_slang-optimised``) at 17:42, so the check left the
  plain reading after 84 minutes, against the 58 minutes of eco_eighth's
  run: the patience of 12 in ``signoff/modbury_sst.toml`` did not keep it
  there, and the miss is the same as in clean_seventh's make run.
  Run alone on the same build afterwards (``signoff run
  signoff/modbury_sst.toml --only rtl`` with its own ``--out``), the check
  gave ``PASS  rtl  7 of 7 items passed, 558 s``, with 176 of 38,254
  compare points resting on 20,000 random cycles. A slowdown of more than
  nine times from load alone does not fit a machine that ran about five busy
  processes on fifteen cores, so the row in ``signoff/pending`` starts with
  ``tool:``, and the check run alone stands in until the whole run proves
  it too.
- Passed in this run, among others: antenna, lvs, parasitics, ir, power,
  grid, corners, crossings, bench, coverage and the constraint classes. The
  rest of the run's lines are in ``runs/signoff.csv`` (``--record``).

The project's own checks on the same database:

======================================= ==================================================== =========
Check                                   clean_ninth                                           Result
======================================= ==================================================== =========
``make check-clock-tree``               ``clk`` registers 1.302 to 4.344 ns, memories         FAIL
                                        2.143 to 3.341 ns, ``desp_clk`` 1.711 to 2.803 ns;
                                        port registers: ``clk`` mean 2.668 ns, -0.594 to
                                        +0.114 ns; ``desp_clk`` mean 2.227 ns, -0.413 to
                                        +0.418 ns
``make check-utilization``              49.9% of the core (1,722,361 um2 of cells in 98,949  PASS
                                        instances, 957,744 um2 of macros)
``make check-clock-gates``              97.0% of 11,398 flip-flops gated                     PASS
``make check-power-ratios``             acquisition 87.579 mW, tracking 70.347 mW (80.3%),   FAIL
                                        idle 9.905 mW (11.3%), windows of 3.0002 and 2.9998
                                        blocks
``make check-current-density``          worst at 85.5% of its limit (Metal1 VSS rail beside  PASS
                                        the west tap, 0.376 mA)
``make check-bist``                     every memory passes, a stuck bit sets its own fail   PASS
                                        bit; the 1,781 BIST paths 0.100 ns clear at the slow
                                        corner in ``mbist``
``make check-scan``                     8 chains (6 x 1,425, 2 x 1,424), all shift           PASS
``make check-reset``                    no control output unknown after reset                PASS
======================================= ==================================================== =========

Cause of the setup miss
-----------------------

The worst path starts and ends at ``u_ingress.snapshot_valid_reg``, whose
clock arrives at 1.45 ns at the slow corner: it is one of the 339 flip-flops
that are clocked straight from a clock port (``make check-clock-gates``),
and since the root is no longer split, the tree builder hangs it directly
on ``clkbuf_4_6__f_clk_regs``, nine buffers from the port with no gate and
no leaf buffer. It is the earliest register of ``clk`` (1.302 ns in the
project's clock check), while the registers behind the unit gates and their
regional clones arrive up to 4.344 ns. The path carries three
``sg13g2_dlygate4sd3_1`` cells in series after Q, 2.84 ns in all; hold
repair puts so much delay on a path only where the capturing clock comes
that much later than the launching one, so the spread between the ungated
and the gated branch is the cause (inferred from the arrivals; the hold
paths that keep the cells were not read one by one):

.. code-block:: text

     1   21.1290    0.1584    0.4225    1.8759 ^ u_ingress.snapshot_valid_reg/Q (sg13g2_sdfrbpq_1)
     1   23.5776    0.1737    0.7781    2.6540 ^ hold28037/X (sg13g2_dlygate4sd3_1)
     1   23.1716    0.1728    0.7845    3.4385 ^ hold23326/X (sg13g2_dlygate4sd3_1)
     3  134.9646    0.8566    1.2801    4.7187 ^ hold26423/X (sg13g2_dlygate4sd3_1)

``hold23326`` (tree stage) and ``hold26423`` (global route) were kept by
the ECO's pruning (``Hold cell hold23326 kept: setup -0.937, hold 0.086,
delay 0.273 ns``): taking them out breaks hold. ``hold28037`` came from the
ECO's ``shift`` session after that, which put it on the net
``snapshot_valid`` between Q and ``hold23326`` (its log warns that
``hold23326`` is no longer on ``snapshot_valid`` when it reads the
extraction again). The isolation of scan inputs did not prevent it; the
endpoint that it serves in ``shift`` was not read (the ``shift`` repair's
worst endpoint before the repair was a memory data input,
``u_tracker.u_basis1.u_macro/A_DIN[1]`` at -0.321 ns, so memory inputs
are one candidate). The ECO's own
figure after ``mbist`` (-0.63 ns) was taken before that session, which is
why it missed this path. The port-skew miss of ``u_egress.skid_valid_reg``
(0.788 ns early) has the same cause: an ungated register on the short
branch.

So the unsplit root gained what the tree trials showed (fewer hold buffers,
the lane-1 registers back within the spread, clock-pin slew met) but left
the ungated registers about two nanoseconds ahead of the gated ones, a
spread that the trial's tables did not show because they read the port
registers and the median, not the ungated registers apart.

Verdict and next
----------------

clean_ninth is worse than clean_seventh on setup (-1.941 against
-0.473 ns) and better on clock-pin slew and insertion (4.344 against
4.770 ns). It is not signed off, and the release stays on clean_seventh.
The next pass, judged at the tree stage and global route before any
detailed route:

- Give the ungated registers a branch as deep as the gated ones: their own
  root buffer with the delay of a unit gate and its clone, placed by
  region like the clones, and read the ungated registers' arrivals apart
  in the tree trial.
- In every ``shift`` hold repair (tree stage, global route and ECO), give
  each endpoint that misses hold and shares its net with functional loads
  a buffer of its own first, memory inputs as well as scan inputs, so that
  the repair's delay never lands on a functional net; and check the new
  hold cells against ``func`` setup in the ECO's last step.
- The one hold miss (-0.031 ns at fast on a scan input) is inside the
  extraction spread that the ECO's margin of 0.08 ns was meant to cover;
  read its path in the ECO's own extraction against sign-off's.

The routed picture of the run is ``runs/routed_ninth.png`` (drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` from the
final database): the memories named in the west and east columns, the
units' cells by colour, the two bus-stage regions in the central channel
and the five VDD and VSS tap pins on the centreline.

Hand-off views
--------------

``flow/views.tcl`` now writes each Liberty model without the SDC's driving
cell on the inputs (the constraints' ``set_driving_cell`` is read as a no-op
in the model's session only), since ``write_timing_model`` counts that
buffer into every arc. On the placed database of this run at the typical
corner (clock not yet built, so the clock ports drive their whole nets),
the models' mean output delay fell by 1.20 ns over 207 pins, for example
``m_axis_tvalid`` from 4.713 to 3.504 ns; on a routed database the
difference is one buffer's delay into the tree. The views of the release
database were not written again in this pass.
