Fifteenth pass: clone regions that end at the memories, routed
==============================================================

Run ``clean17`` lays out the RTL of 3f1f456 with the flow of cbed6d0, whose
clones of a clock gate end at the memories that lie across their regions.
It is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
48c254f (records only after cbed6d0) from an empty build folder, over two
sessions: the first stopped it in global route, and ``make signoff`` went on
in the same clone and build folder, redoing that stage from its start.

Run clean17
-----------

Stages (this machine, Makefile thread counts): synth 61 s, floorplan,
scan and power grid 29 s, place 629 s, cts 146 + 251 + 47 s, grt 339 +
120 s, drt 4,801 s, ECO 742 + 537 + 426 s, ECO routing 4,640 s, final
database and GDS 46 s; ``signoff run`` 5,190 s beside the own checks.
The tree stage repeats trial ``x31`` (unit gates cloned into 34 more,
inferred gates into 680, 50 gates put back, 51 drive buffers). Global
route: no overflow after the congestion iterations; in the ``mbist`` view
after its hold repair (105 buffers) setup -0.33 ns (TNS -5.69 ns) and hold
-0.01 ns on the global-route estimate (``clean16`` -1.33 and -40.63 ns).
Detailed route: 0 violations and one net with an antenna violation left
after its antenna rounds, 6,802,376 um of wire and 686,939 vias. The ECO's sessions, in their own views of the
extracted layout: ``mbist`` setup +0.05 ns and hold +0.08 ns after 1,432
cells added, resized or moved; ``func`` +0.16 and +0.08 ns after 285;
``shift`` hold +0.08 ns after 52 (``clean16``: -0.27 and -0.44 ns). ECO
routing ended with 0 violations, 0 antenna violations and 6,838,103 um of
wire.

Sign-off ended::

    SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: electrical;
    open: rtl, slack, clocks; not applicable: lock, frozen, rebuilt, levels,
    faults, record
    OWN CHECKS FAIL: check-clock-tree check-power-ratios (logs in build/physical)

- ``slack``: setup -0.091 ns at the slow corner in ``func`` and ``mbist``, 2
  of 25,491 endpoints, 0.113 ns in all, worst
  ``u_covariance.u_lane0.row[1]_reg`` to ``row_re[1]_reg``; hold met in
  every mode and corner (worst +0.065 ns). ``clean16`` read -0.448 ns and
  -0.028 ns, release 1.1 (``clean12``) -0.183 ns and met.
- ``electrical`` fails on one output over its capacitance limit,
  ``fanout26514/X`` at 310.9 fF against 300 fF at the slow corner
  (``clean12``: 3 outputs, worst 639.3 fF); slew and fanout met.
- ``clocks``: ``clk`` port registers 2 of 340 beyond 0.5 ns of their mean,
  worst ``u_egress.m_axis_tvalid_reg`` 0.507 ns early (2.69 against 3.197
  ns; ``clean12`` 2 of 341, 0.808 ns); ``desp_clk`` passes; clock-pin slew
  at typical passes (132.17 ps, worst of the tree).
- ``rtl`` fails in the whole run as before (486 of 11,586 registers and
  652 of 3,224 memory inputs unmatched, the merged BIST registers); its
  ``tool:`` row stands. Alone on the same build afterwards (``signoff run
  --only rtl``) it passes 7 of 7 items in 616 s, with 178 of 38,432
  compare points resting on 20,000 random cycles rather than a proof.
- The other 24 checks pass: design, size, structure, placement, antenna,
  bench (16 of 16), crossings, grid, LVS (13 of 13), coverage, parasitics,
  corners, power (118.66 mW in acquisition, typical corner, estimate),
  DRC (3 of 3, density not checked), constrained, exceptions, sdc,
  routing, macros (19 of 19), gatesim (24 of 24), equiv (6 of 6), IR
  (0.61% on VDD, 0.62% on VSS), mutants (2 of 2; survivors as in
  ``runs/mutants.rst``) and goals. ``--record`` wrote 16 figures to
  ``runs/signoff.csv``.

Own checks, all run inside ``make signoff``: scan passes (every chain
shifts), reset passes, utilization 49.8%, clock gating 97.0%, BIST passes
(its paths meet setup by 0.203 ns and hold by 0.403 ns at the slow
corner), current density at 72.5% of its limit (Metal1, VDD), capture hold
at the 108 ingress crossing endpoints +0.192 ns at the fast corner on
sign-off's SPEF. Two fail:

- clock insertion 4.611 ns at
  ``u_resolver.u_power_fast.write_data_launch[23]_reg`` and 3.683 ns at the
  ``u_lane1.u_ram_re`` memory (``clean16`` 5.414 and 3.828 ns, ``clean12``
  4.405 and 3.917 ns), against the specification's 3.0 ns; port registers
  on the check's own extraction: ``clk`` -0.273 to +0.071 ns, ``desp_clk``
  -0.136 to +0.039 ns about their means;
- tracking power 80.8% of acquisition (70.852 of 87.644 mW, estimate;
  ``clean16`` 81.0%, ``clean12`` 80.3%), idle 12.5%.

Against release 1.1 (``clean12``), ``clean17`` is better on setup, on the
capacitance misses and on the ``clk`` port registers' worst, the same on
hold (met), and worse on clock insertion (4.611 against 4.405 ns) and
tracking power (80.8% against 80.3%). Against ``clean15`` it is better on
every figure but tracking power (80.5%).

The latest register, traced on ``clean17``'s detailed route with the
project's extraction (4.750 ns there; the ECO's cells then took it to
4.611 ns): ``u_resolver.u_cg.u_icg_clone_2`` stands below ``u_power_fast``
at (2,589, 1,172) and drives clones of inferred gates below that memory
and above ``u_steer1``; the top buffer of its subtree stands at y = 1,459,
above both memories, and the clock runs north over them and south again
twice (2.256 ns at the clone's drive buffer, 4.181 ns at
``clock_gate_52_clone_2`` at y = 1,157). On ``clean17``'s tree stage 28 of
993 clock gates drive a sink whose straight line to the gate crosses a
memory (a probe script outside the repository, not kept). Two causes in
``clone_clock_gates``:

- a region with fewer sinks than the least (8 for the unit gates, 4 for
  the rest) joined the nearest larger one with no regard to the memories
  between them (the count of memories below was only part of the
  distance), and at any distance;
- a register beside a narrower memory of a column (west of
  ``u_power_fast``, under the steering memories' span) counted only the
  memories whose own span covered it, so registers above ``u_steer1`` and
  below ``u_power_fast`` shared a key.

The global-route probe reads ``clean17``'s tree stage at 3.819 ns and its
global route at 3.916 ns against 4.750 ns detailed-routed and 4.611 ns at
the end: stage by stage the routed wires are about a quarter slower than
the global-route estimate, along the whole path, not on one net.

After clean17: clone regions bounded by the memories and their neighbours
-------------------------------------------------------------------------

28a120e counts the memories below a register over its whole column of
memories, lets a small region join only a large one among its eight
neighbouring regions with the same count (else it keeps a clone of its
own), and keeps the port registers among the unit gates' enablers no more
than 0.3 ns ahead of the balance target. Trials on ``clean17``'s
placement, each to the end of ``flow/cts.tcl``, timed on a global route of
the tree stage (the probe of ``scripts/trials/clock_tree_grt.tcl``'s
kind):

===== ====================================== ========= ========= ================ ===============
Trial Change                                 Latest    Latest    ``clk`` port     Gates driving a
                                             register  memory    registers,       sink across a
                                                                 earliest         memory
===== ====================================== ========= ========= ================ ===============
x31   ``clean17``'s tree                     3.819 ns  3.035 ns  -0.279 ns        28 of 993
x32   column count, same-count joins         3.599 ns  2.956 ns  -0.650 ns        2
x32c  and the 0.3 ns port lead               3.599 ns  2.984 ns  -0.386 ns        2
x32d  and every unit-gate region its own     3.652 ns  3.236 ns  -0.442 ns        not read
      clone (not kept)
x32e  x32c, joins among neighbours only      3.533 ns  3.249 ns  -0.297 ns        2 of 1,120
      (28a120e)
===== ====================================== ========= ========= ================ ===============

In ``x32c`` the latest registers (``u_resolver.basis_hold``) hung on
clones of ``clock_gate_7`` at x = 845 and 1,048 um below the resolver's
unit-gate clone at x = 1,836 um, which small regions had joined from two
regions away; ``x32e`` bounds the joins, and its latest registers are the
3.53 ns of the tracker multiplier's whole subtree (``clock_gate_30``
behind ``u_tracker.u_cg.u_icg_clone_7``), not a detour. ``x32c`` went on
through ``cts_repair``, ``cts_shift`` and global route: setup -0.43 ns
(TNS -6.84 ns) and hold met after the hold repair, against ``clean17``'s
-0.33 ns (-5.69 ns). Taking the quarter between the probe and the routed
layout, ``x32e``'s 3.533 ns would route to about 4.3 to 4.4 ns, near
release 1.1's 4.405 ns; the structure (root, unit-gate clone, inferred
gate, their subtrees) stays above the specification's 3.0 ns.

Run ``clean18``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 28a120e from an empty build folder, started while ``clean17``'s ECO
routed. Its tree stage repeats ``x32e`` (unit gates cloned into 58 more,
inferred gates into 783); in the ``mbist`` view of its global route after
the hold repair (156 buffers), setup -0.86 ns (TNS -21.30 ns) and hold
+0.04 ns, with one edge over by one track at (770, 821) um, as
``clean16`` had. Detailed route (5,899 s, beside ``clean17``'s sign-off):
0 violations, one net with an antenna violation left after its rounds. The
project's clock check on that database (its own extraction, slow corner,
before the ECO): 4.286 ns at ``u_tracker.accumulator_im[1][44]_reg`` and
4.027 ns at the ``u_steer1`` memory (``clean17`` on its detailed route:
4.750 and 3.827 ns), ``clk`` port registers -0.247 to +0.107 ns and
``desp_clk`` -0.132 to +0.047 ns about their means. Its ECO, ECO routing
and sign-off are in ``runs/sixteenth_pass.rst``.

CI: ``.ci/run`` in a fresh clone of 84c032e with an empty ``HOME`` passed
(``ci19``, exit 0): model tests 16 of 16, design 14 of 14, bench 16 of 16,
coverage 3 of 3, mutants 2 of 2, ``--early`` 3 passed, the placement check
passed and failed on its flipped-macro fault as it must; placed setup
-0.230 ns (TNS -3.417 ns), as ``ci18``.

Tracking power
--------------

Tracking power reads 80.3% on ``clean12`` (the RTL of release 1.1), 80.5%
on ``clean15``, 81.0% on ``clean16`` and 80.8% on ``clean17`` (the same
RTL as ``clean16``). The units that differ between the workloads on
``clean17`` are the resolver (19.485 mW in acquisition, 6.508 mW in
tracking) and the tracker (18.540 and 14.797 mW); the covariance lanes
(30.98 mW) and the bus (10.56 mW) draw the same in both. No layout change
of this pass is aimed at it, and the 0.2 points between ``clean16`` and
``clean17`` show the spread of the layout alone.
