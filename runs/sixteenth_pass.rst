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
162 s, drt 5,899 s, ECO 922 + 374 + 428 s, ECO routing still running at this writing.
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
in the second, each a detailed route of its own (one single-threaded
iteration of the first took 21 minutes on a few tiles).

It was in the last antenna round of its ECO routing when these records were
written; its sign-off figures are not in yet.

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
