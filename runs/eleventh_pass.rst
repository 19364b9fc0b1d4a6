Eleventh pass: the ECO's view of the nets it changes
=====================================================

The tenth pass (``runs/tenth_pass.rst``) ended with run ``eco_tenth``:
setup -1.109 ns on 62 endpoints at sign-off, where the ECO's own sessions
had ended at -0.02 ns. This pass finds why the ECO's view and sign-off's
differed by a nanosecond, fixes the ECO's view, and runs the flow again from
a fresh clone (run ``clean11``).

Cause, read from eco_tenth's worst path
---------------------------------------

The worst path at sign-off runs from ``u_ingress.u_sync_request.stage2_reg``
through ``u_ingress.cell_70`` and a chain of buffers to the eleven clones of
``u_ingress.clock_gate_3``. The same path was timed on the ECO's output
database (``eco_shift.odb``) the way the ECO times it (OpenRCX with the
kit's rules, capacitance scaled by 1.12 for the slow corner, the placement
estimate for the rest), and on the final database with sign-off's SPEF:

============================== ================= =================
Net (driver)                   ECO's view (pF)   sign-off (pF)
============================== ================= =================
``net20241`` (``wire20242``)   0.002             0.100
``net27162`` (``fanout27163``) 0.011             0.081
``net27163`` (``wire27164``)   0.010             0.238
``net27161`` (``fanout27162``) 0.017             0.125
Path slack                     +0.769 ns         -1.226 ns
============================== ================= =================

The four nets were made or changed by the ECO's ``mbist`` session. They have
no routed wire until the routing session, and the ECO reads its extraction
after each repair with ``read_spef``, which clears every net that the file
leaves out: the placement estimate that the resizer had given them is gone,
and from then on they read as pin loads alone, in the rest of that session
and in the ``func`` and ``shift`` sessions, which extract again. A probe
(``report_net`` after ``estimate_parasitics -placement`` and after
``read_spef``) showed ``net20241`` at 0.10 pF and then 0.00 pF. So the
sessions' setup repair and the setup guards of the hold repair at the pins
saw these paths as met, and the hold repair saw them too fast. The same
cause explains the two endpoints of eco_tenth that carry hold cells which
their guards let in, and is the likely cause of the ``shift`` hold path from
``s_axis_tvalid`` whose ECO view differed from sign-off's by more than
0.24 ns (not checked path by path).

With these nets on the placement estimate (below), the ECO's view of
eco_tenth's final database reads -0.90 ns of setup (TNS -21.67 ns), with
sign-off's failing endpoints at the top of its list (the ``clock_gate_3``
clones, ``u_config.clock_gate_6``, ``u_tracker.operand_a_re[5]_reg``,
``u_ingress.snapshot_valid_reg``), where sign-off read -1.109 ns.

The placement estimate is no exact stand-in for the route. Over the 50,866
nets above 3 fF that have both, the extraction of eco_tenth's ECO input read
a median 0.93 of the estimate (90th percentile 1.11 to 1.48 by size), and
up to six times it on nets that routing detoured round the memories
(``u_covariance.u_lane1.sum_re[17]``: 0.443 against 0.079 pF). The ECO
therefore leaves a setup margin.

Changes
-------

=================================== ==============================================================
Change                              Cause and effect
=================================== ==============================================================
Stale nets on the placement         Each read of the parasitics in the ECO writes the placement
estimate (7ba0a0e)                  estimate of every net (``estimate_parasitics -spef_file``) and
                                    merges it with the extraction (``flow/merge_spef.py``): nets
                                    without wire, nets in the earlier sessions' lists, nets of
                                    every cell that the session added, resized or moved, and nets
                                    that took a removed hold cell's loads take the estimate;
                                    coupling to them becomes capacitance to ground. The merge fails
                                    on a line it cannot place and on a stale net that neither file
                                    holds; each was seen to fail once on a bad input.
Setup repaired in ``func`` too      mbist's case analysis turns off functional paths; ``func``
(7ba0a0e)                           now repairs slew, capacitance and setup before its hold repair.
Setup margin 0.15 ns in the ECO     For the routing session, which routes every net again, and the
(7ba0a0e)                           estimated nets (above).
Port registers balanced (0bfc228,   Two of the 45 registers that enable the unit gates, which the
not in clean11)                     balance keeps early, are port registers; eco_tenth's
                                    ``u_egress.skid_valid_reg`` sat 0.806 ns before clk's mean.
                                    They are now balanced with the rest.
=================================== ==============================================================

Trials
------

The ECO sessions ran on a copy of clean_ninth's detailed route (the input
of eco_tenth) and were read on the corrected view, without routing again:

================================ ================= ================= =================
After the ECO sessions           eco_tenth's ECO   fix, setup in     and a margin of
(corrected view, slow corner)    (clean_ninth)     ``func`` (eco12)  0.15 ns (eco13)
================================ ================= ================= =================
mbist repair, start              -0.798 ns, 259    -1.657 ns, 324    -1.657 ns, 510
                                 endpoints (old    endpoints         endpoints within
                                 view)                               the margin
mbist session, end               -0.59 ns (old     -0.20 ns,         -0.20 ns,
                                 view)             TNS -2.51         TNS -2.40
``func`` and ``mbist`` at the    -0.90 ns          +0.01 ns          +0.14 ns (func)
end of the ECO                   (TNS -21.67)
Hold at the end                  (sign-off -0.160) +0.08 ns          +0.08 ns
Cells added, resized or moved    --                1,258             1,394
================================ ================= ================= =================

The port-register change was tried on clean11's placement (``tree14``,
tree stage and global route at four threads, placement and global-route
estimates, slow corner):

================================ ====================== ======================
                                 clean11 (7ad5e3e)      port registers
                                                        balanced (tree14)
================================ ====================== ======================
clk port registers, end of tree  0.511 ns off the mean  0.252 ns, none over
stage (326)                      (skid_valid_reg),      0.5 ns
                                 2 over 0.5 ns
desp_clk port registers (792)    0.625 ns, 8 over       the same
Tree stage setup, TNS            -0.10 ns, -0.26 ns     -0.10 ns, -0.26 ns
Global route, setup repair,      -0.562 ns (-18.4)      -0.598 ns (-21.3)
before hold (TNS)
Global route after its hold      -1.34 ns (-57.89),     -2.57 ns (-256.70),
repair (TNS), hold               hold met               hold -0.225 ns
================================ ====================== ======================

The global-route figure after its hold repair is chaotic, since that
repair puts its cells at the driver; the ECO takes them off failing paths
and repairs hold at the pins. The change is committed for the next run and
has not been through a routed run.

Run clean11
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 7ad5e3e with
an empty build folder ran synthesis to detailed routing (synth 57 s,
place 509 s, cts 109 + 283 + 67 s, grt and grt_shift, drt 4,489 s). When
its ECO began, the make was stopped, the clone moved to 7ba0a0e (which
changes only the ECO's files and its stamp; the stamps of every earlier
stage stayed the same, and make ran none of them again), and ``make
signoff SIGNOFF_FLAGS=--record`` ran again from the ECO (eco_mbist 1,245 s,
eco_func 329 s, eco_shift 348 s, eco_route 4,822 s, final, GDS, sign-off).
So the database is 7ba0a0e's flow on 7ad5e3e's detailed route, which is
7ba0a0e's too; it is not one run from an empty folder at 7ba0a0e.

The ECO's sessions, on the corrected view:

================================ ==========================================
Session                          Setup and hold (slow and fast corners)
================================ ==========================================
mbist, before                    -1.58 ns (TNS -110.93), hold -0.42 ns
mbist, setup repair              -1.682 ns on 516 endpoints (margin 0.15)
                                 to -0.024 ns, 10 left within the margin
                                 (``u_tracker.u_basis1.read_data[3]_reg``)
mbist, after                     -0.09 ns (TNS -1.15), hold +0.08 ns;
                                 1,405 cells added, resized or moved
func, after                      +0.02 ns, hold +0.08 ns; 49 cells
shift, after                     hold +0.08 ns; 16 cells
================================ ==========================================

Sign-off's timing of the routed database (the ECO's routing session routes
every net again from the guides):

==================================== =================== ===================
Item                                 eco_tenth           clean11
==================================== =================== ===================
Setup, slow, func and mbist          -1.109 ns, 62 of    -0.183 ns, 20 of
                                     25,382, 15.66 ns    25,383, 1.557 ns
Hold, fast, func and mbist           -0.049 ns           +0.010 ns
Hold, slow, shift                    -0.160 ns           +0.164 ns
Hold, fast, shift                    --                  +0.019 ns
Outputs over their capacitance limit 2                   3
==================================== =================== ===================

The 20 failing endpoints start at the ``u_tracker.u_basis1`` memory (13,
its read data into ``read_data[*]_reg``), at four of those registers
(into ``operand_a_re``), at ``u_covariance.u_lane0.column[1]_reg`` (2) and
at ``u_resolver.u_divider.state[0]_reg`` (1). The worst,
``u_basis1.u_macro/A_DOUT[40]`` to ``read_data[40]_reg``, read +0.05 ns
in the ECO's corrected view and -0.183 ns at sign-off. Its launch is the
memory's clock, at 3.886 ns, against 2.84 ns at the capturing register: the
clock runs from ``wire22593`` (``sg13g2_buf_8``, 400.5 fF) at (384, 464) up
to ``clkbuf_leaf_0_clk`` at (305, 790), which drives 352.4 fF (0.66 ns)
back down to ``clock_slew_47_clknet_leaf_0_clk`` at (313, 464), then the
unit gate clone ``u_tracker.u_cg.u_icg_clone_7`` at (308, 540), whose
subtree starts at (316, 805) again. The leaf net joins the ingress unit
gate's clone and the ingress clock multiplexer (both at y = 793) with the
ECO's clock-net split buffer 326 um south of them, which feeds the tracker
gate at y = 540. The routing session routes the clock nets again as
well, so the clock arrivals that the ECO read on the detailed route move.

The three outputs over their capacitance limit are on nets that the ECO's
``mbist`` session made or changed, read on the placement estimate in the
later sessions: ``fanout27086/X`` (net27085) estimated 0.179 pF and routed
0.304 pF (317.7 fF with the pins), ``fanout27125/X`` 315.2 fF, and
``u_resolver.steering_data_hold[25]_reg/Q`` (the steering memory's write
data) 639.3 fF against 600 fF. The ECO's design repair keeps a 30% margin,
which these routes exceeded by up to 1.7 times.

Sign-off's verdict on clean11:

``SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

- slack: setup as above; every hold item passes.
- electrical: the three outputs above; slew and fanout met.
- clocks: ``u_egress.skid_valid_reg`` 0.808 ns before clk's mean at the
  slow corner (2 of 341 port registers over 0.5 ns; 0.531 ns at typical),
  one of the unit gates' enablers that the balance keeps early (0bfc228,
  above). ``shift`` passes at 1.089 ns of 1.2 (eco_tenth 1.353 ns: the
  multiplexer's drive buffer of a404d26), desp_clk passes (0.322 ns), and
  clock-pin slew at typical reads 121.39 ps of 150.
- rtl: in the whole run, 485 of 11,526 registers and 650 of 3,224 memory
  inputs differ on the optimised reading, after 5,130 s, as in every whole
  make run before (its ``tool:`` row). Alone on the same build: see below.
- Passed: design, size, structure, placement, crossings, antenna, bench,
  grid, coverage, parasitics, corners, lvs, power, exceptions,
  constrained, sdc, macros, routing, drc (3 of 3, density not checked),
  gatesim, equiv, ir (0.593% on VDD and 0.602% on VSS of 1.6%), mutants.

The project's own checks on the same database (``make check-*`` in the
clone):

========================== =============================================== ======
Check                      Figure                                          Result
========================== =============================================== ======
``check-clock-tree``       clk 4.405 ns at ``u_ingress.assembly[79]_reg``,  FAIL
                           3.917 ns at ``u_basis1``'s memory; desp_clk
                           1.968 ns (3.0 ns)
``check-power-ratios``     tracking 80.3% (70.372 of 87.640 mW), idle       FAIL
                           11.4% (9.956 mW), windows of three blocks
``check-utilization``      49.9% of the core (cells 1,718,625 um2, 98,958   PASS
                           instances; macros 957,744 um2)
``check-clock-gates``      97.0% of flip-flops gated                        PASS
``check-current-density``  worst at 77.1% of its limit                      PASS
``check-scan``             8 chains (6 x 1,425, 2 x 1,424) shift            PASS
``check-reset``            no control output unknown after reset            PASS
``check-bist``             every memory passes, a stuck bit sets its own    PASS
                           fail bit; the 1,781 BIST paths read -0.183 ns
                           at the slow corner in mbist (13 below zero, the
                           ``u_basis1`` read paths), so the BIST does not
                           run at speed at that corner
========================== =============================================== ======

The rtl check alone on clean11's build (``signoff run
signoff/modbury_sst.toml --only rtl --out``, nothing else running):
``PASS rtl 7 of 7 items passed, 532 s`` (176 of 38,254 compare points rest
on 20,000 random cycles, as the tool notes). The whole run's failure stays a
``tool:`` row with this run standing in.

What is left
------------

- slack (-0.183 ns): the ``u_basis1`` memory's clock, through a leaf net
  that joins gates 250 to 330 um apart, and the routing session's new
  routes of the clock nets. The tree's leaf clusters and the unit gates'
  subtree roots are the next change, judged at global route.
- electrical: nets that the ECO makes read on the placement estimate, which
  routing exceeded by up to 1.7 times on three nets; a larger margin on
  estimated nets, or the global routes as their estimate, is the next step.
- clocks: ``skid_valid_reg``, balanced since 0bfc228 (not yet routed).
- clock insertion (4.405 ns against 3.0 ns) and tracking power (80.3%)
  stay open with their rows.
- The next run is one ``make signoff`` from an empty build folder at a
  single commit, from which the release can move off ``clean_seventh``.
