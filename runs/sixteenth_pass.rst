Sixteenth pass: clone regions bounded by the memories, routed
=============================================================

Run ``clean18`` lays out 28a120e (the RTL of 3f1f456; the clone rule and
port lead of ``runs/fifteenth_pass.rst``). It is one ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 28a120e from an empty build
folder, over two sessions: the first stopped it in the ECO, and ``make
signoff`` went on in the same clone and build folder, redoing the ECO from
its start.

Run clean18
-----------

Stages (this machine, Makefile thread counts): synth 106 s, floorplan,
scan and power grid 40 s, place 761 s, cts 170 + 349 + 61 s, grt 914 +
162 s, drt 5,899 s, ECO 922 + 374 + 428 s, ECO routing 12,379 s, final
database and GDS 43 s; ``signoff run`` 5,160 s beside the own checks.
The tree stage repeats trial ``x32e`` (unit gates cloned into 58 more,
inferred gates into 783). In the ``mbist`` view of its global route after
the hold repair (156 buffers), setup -0.86 ns (TNS -21.30 ns) and hold
+0.04 ns on the global-route estimate, with one edge over by one track at
(770, 821) um, as ``clean16`` had. Detailed route: 0 violations and one
net with an antenna violation left after its rounds, 6,823,233 um of wire
and 696,512 vias. The project's clock check on that database (its own
extraction, slow corner, before the ECO) read 4.286 ns at
``u_tracker.accumulator_im[1][44]_reg`` and 4.027 ns at the ``u_steer1``
memory (``clean17`` there: 4.750 and 3.827 ns). The ECO's sessions, in
their own views of the extracted layout: ``mbist`` setup +0.06 ns and hold
+0.08 ns after 1,617 cells added, resized or moved; ``func`` +0.06 and
+0.08 ns after 165; ``shift`` hold +0.08 ns after 31 (``clean17``: 1,432,
285 and 52). ECO routing took every wire off and routed again from the
guides: 0 violations after 22 iterations (6,875,215 um of wire), then
antenna rounds: 91 nets and 211 diodes in the first, 14 nets and 31 diodes
in the second, 5 nets and 12 diodes in the third, then 2 nets and 2
diodes in each of the last two, each round a detailed route of its own
(one single-threaded iteration of the first took 21 minutes on a few
tiles). Two nets were still over the antenna limit after the fifth and
last round.

Sign-off ended::

    SIGNOFF FAIL modbury_sst (not signed off): 23 passed; failed: antenna,
    electrical; open: rtl, slack, clocks; not applicable: lock, frozen,
    rebuilt, levels, faults, record
    OWN CHECKS FAIL: check-clock-tree check-power-ratios (logs in build/physical)

- ``antenna`` fails on two nets, both on Metal2: ``u_bus.stage2[105]`` at
  ``u_bus.stage2[128]_reg/SCD`` (ratio 257.75 against 200) and ``net26920``
  at ``u_resolver.g_steer[0].u_steer.write_data_launch[2]_reg/D`` (318.31).
  On the first, 280 um of Metal2 run from the ECO's hold buffer
  ``hold26611`` (y = 334 um) to the scan input (y = 629 um) and reach the
  driver only through Metal3; the checker counts none of the five diodes
  that the rounds hung on the net on that piece, so they join it above
  Metal2. Rerouting both nets alone on the ECO database (incremental
  global and detailed route, a trial outside the flow), with and without
  one diode moved beside the pin, gave the same ratios.
- ``slack``: setup -0.189 ns at the slow corner in ``func`` and
  ``mbist``, 1 of 25,618 endpoints, ``u_covariance.u_lane0.column[1]_reg``
  to ``column_re[11]_reg``; hold met in every mode and corner (worst
  +0.058 ns, ``func`` and ``mbist`` at the fast corner). ``clean17`` read -0.091 ns on
  2 endpoints, ``clean12`` -0.183 ns on 20.
- ``electrical`` fails on 5 pins over the slew limit, all memory inputs,
  worst ``u_tracker.u_basis1.u_macro/A_BIST_DIN[45]`` at 0.765 ns against
  0.595 ns at the slow corner, and 2 outputs over capacitance,
  ``rebuffer26946/X`` at 310.7 fF and
  ``u_resolver.g_steer[1].u_steer.read_data[48]_reg/Q`` at 305.4 fF
  against 300 fF (``clean17``: one output at 310.9 fF, slew met).
- ``clocks``: ``clk`` port registers 4 of 340 beyond 0.5 ns of their
  mean, worst ``u_covariance.u_lane1.u_ram_im.bist_b_data[15]_reg`` 0.637
  ns late (3.858 against 3.221 ns; ``clean17`` 2 of 340 at up to 0.507 ns
  early, ``clean12`` 2 of 341 at up to 0.808 ns); ``desp_clk`` and the
  clock-pin slew pass.
- ``rtl`` fails in the whole run as before (485 of 11,590 registers and
  660 of 3,224 memory inputs unmatched, the merged BIST registers); its
  ``tool:`` row stands.
- The other checks pass: design, size, structure, crossings, placement,
  grid, coverage, parasitics, bench (16 of 16), corners, LVS (13 of 13),
  exceptions, constrained, sdc, power, routing, IR, macros (19 of 19),
  gatesim (24 of 24), equiv (6 of 6), mutants (2 of 2), DRC (3 of 3, density not checked)
  and goals; power 120.64 mW in acquisition (typical corner, estimate),
  IR 0.64% on VDD.

Own checks, all run inside ``make signoff``: scan passes (8 chains of
1,432, every chain shifts), reset passes, utilization 50.2%, clock gating
97.0%, BIST passes (its paths meet setup by 0.057 ns and hold
by 0.370 ns at the slow corner), current density at 80.8% of its limit
(Metal1, VSS), capture hold at the 108 ingress crossing endpoints +0.179
ns at the fast corner on sign-off's SPEF. Two fail:

- clock insertion 4.137 ns at ``u_covariance.u_lane1.product_im[8]_reg``
  and 4.046 ns at the ``u_steer1`` memory, against the specification's
  3.0 ns (``clean17`` 4.611 and 3.683 ns, ``clean12`` 4.405 and 3.917 ns);
  port registers on the check's own extraction: ``clk`` -0.256 to +0.110
  ns, ``desp_clk`` -0.133 to +0.043 ns about their means;
- tracking power 81.4% of acquisition (72.887 of 89.593 mW, estimate;
  ``clean17`` 80.8%, ``clean12`` 80.3%), idle 13.4% (11.981 mW).

Against release 1.1 (``clean12``), ``clean18`` is better on clock
insertion (4.137 against 4.405 ns), on the capacitance misses (2 against
3) and on the ``clk`` port registers' worst (0.637 against 0.808 ns), and
worse on setup (-0.189 against -0.183 ns, on 1 endpoint against 20), on
the count of ``clk`` port registers out (4 against 2), on tracking power
(81.4% against 80.3%), on slew (5 memory inputs over) and on antenna (2
nets). Against ``clean17`` it is better only on clock insertion. The
README's table stays on ``clean17``.

The picture of ``clean18``'s final database is ``runs/routed_sixteenth.png``.
The clone's ``--record`` figures are not copied into ``runs/signoff.csv``,
which stays ``clean17``'s with the table.

Tracking power and the clock tree's leaves
-------------------------------------------

The tree builder draws every clock buffer as its characterization buffer,
``sg13g2_buf_16``: on ``clean17``'s final netlist 4,234 of the clock
network's 6,779 cells are ``buf_16`` and draw 32.5 of its 41.4 mW in acquisition
(typical corner, the project's power run with its acquisition activity, estimate); 2,026 of them
on ``clean18``'s tree stage drive only register or gate clock pins, at most
8 within a cluster, at a median slew of 35 ps at the slow corner. A
``buf_16`` takes four times ``buf_4``'s internal energy a transition
(Liberty, typical) and loads its driver with 17 fF against 3.7 fF.

Trials on ``clean18``'s placement, each to the end of ``flow/cts.tcl``,
with the leaves swapped after the tree's structural steps and before the
balancing (``scripts/trials/clock_leaf_downsize.tcl``), then the
workloads' power at the tree stage (``scripts/trials/power_at_stage.sh``:
the stage's netlist, placement-estimate parasitics, the project's power
run; estimates) and the global-route probe of the clock:

====== ======================================== =========== =========== ======== ======== ================
Trial  Change                                   Acquisition Tracking    Tracking Latest   ``clk`` port
                                                                        ratio    register registers,
                                                                                          earliest
====== ======================================== =========== =========== ======== ======== ================
x32e   ``clean18``'s tree (28a120e)             86.920 mW   70.270 mW   80.8%    3.533 ns -0.297 ns
x34    leaves to ``buf_4``, else ``buf_8``,     78.339 mW   64.053 mW   81.8%    3.642 ns -0.396 ns
       slew at the loads within 0.12 ns at
       slow (2,253 swapped, 13 kept)
x34b   and a leaf may arrive no later than the  79.414 mW   64.831 mW   81.6%    3.607 ns -0.377 ns
       median register or than before plus
       10 ps (1,208 ``buf_4``, 957 ``buf_8``,
       101 kept)
====== ======================================== =========== =========== ======== ======== ================

Both cut acquisition power by about 9% and idle power too (11.559 mW to
10.608 and 10.555 mW), and both raise the tracking ratio: the clock network
is 48.8% of acquisition and 45.7% of tracking at the tree stage, and the
logic alone stands at 85.8% (38.167 of 44.487 mW), so a saving spread over
the tree falls more on acquisition than on tracking. Only a cut in the
power that the two workloads share (the covariance lanes and the bus,
41 mW of logic and clock) brings the ratio down; no layout change of this
pass does that. Neither trial is in the flow. The tree-stage estimate reads
``clean18``'s tree within 0.8 mW of ``clean17``'s extracted final layout in
acquisition and at the same 80.8%.

CI
--

``.ci/run`` in a fresh clone of 88f8e94 with an empty ``HOME`` passed
(``ci20``, exit 0): model tests 16 of 16, design 14 of 14, bench 16 of 16,
coverage 3 of 3, mutants 2 of 2, ``--early`` 3 passed, the placement check
passed and failed on its flipped-macro fault as it must; placed setup
-0.230 ns (TNS -3.417 ns), as ``ci19``.
