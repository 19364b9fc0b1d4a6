Fourteenth pass: averages of a moving tracking window, the clock tree against release 1.1
=========================================================================================

One defect of the resolver was mended at its cause (64bc89a), the clock
tree's stage was changed after trials on the new placement (23daad0, then
3f1f456), and ``make signoff`` now lists each own check that fails. Run
``clean16`` is one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 3f1f456 with an empty build folder.

The defect
----------

A tracking window that moved took in bins whose fast and slow averages
still held the power of the last acquisition sweep that visited them, made
with an earlier basis, and smoothed from there (Pf = Pf + ((P - Pf) >>>
af)). With ``BETA`` 0x8000, ``LOCK_ON`` count 2, a direct ray of 1,000 at a
bin in 30 to 49 moving up one bin every second block from block 4, a
mirrored ray of 500 and noise of 10, 3 or 4 of the 17 tracking reports
named a direct bin 6 to 8 bins from the ray. The lock-on rule of 5c8c5c4
made it more frequent, since the detector now locks at report 1 with the
direct half still holding the first basis's powers, but the cause is older:
the averages of a bin keep their value while it lies outside the window.

Mend (64bc89a). The resolver records the bins of each sweep as it ends (its
kind, its acquisition half or its two window starts). A tracking sweep sets
both averages of each bin that the previous sweep did not cover to the new
power (a shift of 0, as acquisition does) and smooths the others; a flag
registered one back-end step before the bin's first average update selects
the shift. ``model/modbury_model.py``, ``doc/arithmetic.rst`` and
``doc/specification.rst`` state the same rule.

On the model, six scenes of the defect's kind (rays moving up from 30 to
49 or down from 80 to 99, ``LOCK_ON`` count 0 to 2, ``/tmp`` script, not
kept) had 24 tracking reports more than 4 bins from the ray before the mend
and none after it. A scene may now lose lock once after an early lock-on:
the first tracking sweep restarts the direct window with the current
basis's power, which can lie below the lock-off threshold, and the detector
locks again two reports later.

Test: case ``moving_ray`` (``tests/cases/make_cases.py``, in the bench's
``recovery`` test): a direct ray moving up from bin 36 with a mirrored ray
at 186 (``LOCK_ON`` count 2, 22 blocks), then one moving down from bin 88
with a mirrored ray at 163 (count 0, 14 blocks); every tracking report must
name a direct bin within 4 bins of the ray's bin in the block before the
sweep. Before the mend its generator check fails on the model (peaks 5 to 7
bins off in blocks 8 to 11 of the first scene and 8 to 10 of the second),
and the bench, with the new case on the RTL of aba8659, fails at egress beat
24 (the first tracking report's slow average) and names bin 44 for 37 in
report 7. After it the bench passes ``recovery`` with 0 mismatches in all
four cases, and all 12 of its runs (``tests/bench/run.sh``, seed 7); the
model tests pass 16 of 16. The expected reports of ``tracking``,
``modes``, ``edges``, ``early_lock`` and ``reacquire`` change with the rule
and were regenerated.

The clock tree against clean12
------------------------------

Run ``clean15`` (7bed3b5) was worse than ``clean12`` (release 1.1) on four
figures: clock insertion 5.020 ns (4.405), ``clk`` port registers 7 of 341
beyond 0.5 ns, worst 1.062 ns (2, 0.808 ns), ``desp_clk`` port registers
108 of 792, worst 0.711 ns (none, 0.322 ns), tracking power 80.5% of
acquisition (80.3%). Its clock paths, traced on its final database with
sign-off's slow SPEF:

- ``u_tracker.buffer_conjugate[0][3]_reg`` (5.020 ns): its gate
  ``u_tracker.clock_gate_77`` had been put back 387 um by 8644e91's rule, to
  (307, 805), while the leaf buffer that fed it stood at y = 540 and its
  subtree at y = 423 to 430; the clock ran north through a repair buffer at
  y = 930 and south again, 3.458 to 4.774 ns between the leaf and the
  subtree root.
- ``u_resolver.g_steer[3].u_steer.write_data_launch[62]_reg`` (4.347 ns,
  1.062 ns after ``clk``'s port-register mean): the unit-gate clone
  ``u_resolver.u_cg.u_icg_clone_3``, put back 242 um, stood 290 um north of
  its subtree, below a second gate level.
- ``desp_clk``: the write pointer (1.120 ns at its pin) and ``tready``
  registers hang on the ungated branch of the ingress subtree, the FIFO
  entries (up to 1.88 ns) behind their gates, whose clones of entries 4 to
  7 had been put back 122 to 139 um; the 776 entries set the mean.

Trials on the placement of 64bc89a (stage ``place`` of clone ``x30``),
each to the end of ``flow/cts.tcl`` and then timed on a global route of
that database with the flow's layer settings, at the slow corner in
``func`` (``scripts/trials/clock_tree_grt.tcl``). ``clean15``'s tree timed
the same way reads 4.032 ns at the latest register (5.020 ns routed), and
``desp_clk`` -0.606 ns at its earliest port register (-0.711 ns routed).

==== ======================================================== ============= ================= =================
Run  Gates moved more than 100 um by the tree builder         Latest ``clk`` ``clk`` port      ``desp_clk`` port
                                                              register      registers about   registers about
                                                                            their mean        their mean
==== ======================================================== ============= ================= =================
x30a all put back (8644e91)                                   3.917 ns      -0.166 / +0.043   -0.531 / +0.025
x30t put back where the path from the feeding cell to the     5.042 ns      -0.175 / +0.049   -0.118 / +0.020
     sinks' centre shrinks (13 of 56), ingress balanced
x30c put back where the placement-estimate delay from the     4.861 ns      -0.185 / +0.108   -0.122 / +0.026
     feeding cell to the latest sink shrinks, tree legalized
     first (4 of 59), ingress balanced
x30d all put back, tree legalized first, ingress balanced     4.141 ns      -0.174 / +0.101   -0.120 / +0.025
==== ======================================================== ============= ================= =================

In ``x30t`` the kept ``u_tracker.u_cg.u_icg_clone_3`` drove its subtree
root alone, 250 um away across ``u_basis0``, where legalization had taken
the root after the gate outputs were measured (0.97 ns through the gate);
in ``x30c`` the kept ``u_resolver.u_cg.u_icg_clone_2`` beside the steering
memories set the latest arrival (1.14 ns through the gate). The placement
estimate, on which both rules judge, does not see the detours round the
memories; no rule that judges a gate by its own place did better than
putting every far-moved gate back. 3f1f456 keeps 8644e91's rule and adds
the balance of the registers behind the ingress clock multiplexer towards
their own median (``balance_clock_tree`` with ``local`` set), which
brought the ``desp_clk`` port registers from -0.531 to about -0.12 ns on
the same placement. No trial moved the latest ``clk`` register below
3.9 ns on the global routes, against the specification's 3.0 ns: the
registers behind a unit gate and a gate inferred below it sit two gate
levels and their subtrees into the tree.

make signoff
------------

The recipe runs each own check in turn, beside ``signoff run``, then the
three that read its reports, and prints the names of those that failed or
could not run (``OWN CHECKS FAIL: ...``, file
``build/physical/own_checks.failed``) before its verdict.

Run clean16
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 3f1f456 with an
empty build folder, at the Makefile's thread counts, started beside
``.ci/run`` in another clone (``ci17``).

CI: ``.ci/run`` in a fresh clone of 3f1f456 with an empty ``HOME`` passed
(``ci17``, exit 0, beside ``clean16``'s first stages): model tests 16 of
16; ``signoff run --only lock,design,bench,coverage,mutants`` with design
14 of 14, bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 items
(survivors 30, 102, 108 and 112, the weaknesses that ``runs/mutants.rst``
lists; 108, the step condition of the new ``bin_fresh`` flag stuck at 1, is
equivalent); ``signoff run --early`` 3 passed; the placement check passed
and failed on its flipped-macro fault as it must. Placed setup at the slow
corner with ideal clocks, ``func`` and ``mbist``: -0.230 ns (TNS -3.417
ns; 16 endpoints in ``u_resolver``, worst
``u_multiplier.accumulator[31]_reg`` to ``weight_im[4][4]_reg`` over 17
stages, and one in ``u_tracker`` at -0.009 ns), against +0.003 ns for
7bed3b5 in ``ci16``; the specification allows -0.36 ns (5% of the period)
at placement.

Stages of ``clean16`` (stage times on this machine, about 2.3 times
faster in detailed routing than ``clean15``'s): synth 73 s, floorplan, scan
and power grid 37 s, place 693 s, cts 151 + 323 + 52 s, grt 426 + 124 s,
drt 3,117 s, ECO 950 + 362 + 339 s. The tree stage put back all 56 gates
that the builder had moved more than 100 um and added 56 gate drive
buffers; the balance found ``clk``'s registers at 1.330 to 4.749 ns
(placement estimate) and the 808 ingress registers at 2.659 to 3.335 ns,
2.924 to 3.298 ns after it. Global route: no overflow after the congestion
iterations (24.70% of the resources, 8,796,492 um); the incremental route
after the hold repair left two edges over by one track, at x = 814 to 821
um, y = 893 to 907 um (``gather_valid[0]`` and one other net), which the
detailed router resolved. In the ``mbist`` view after its hold repair,
setup -1.33 ns (TNS -40.63 ns; ``clean15`` -1.39 and -105.14 ns) and hold
-0.03 ns on the global-route estimate. Detailed route: 0 violations and 0
antenna violations after three antenna rounds, 6,930,009 um of wire and
692,317 vias. The ECO's sessions, in their own views of the extracted
layout: ``mbist`` setup -0.27 ns (TNS -4.10 ns) and hold +0.08 ns after
1,445 cells added, resized or moved; ``func`` -0.44 ns (TNS -10.37 ns) and
+0.08 ns after 313 cells; ``shift`` hold +0.08 ns after 44 cells
(``clean15``: -0.31 and -0.37 ns, -0.07 and -0.43 ns).

ECO routing 4,174 s, final database and GDS 31 s; ``signoff run`` then
ran beside the own checks (4,202 s), and the three checks that read its
reports after it. It ended::

    SIGNOFF FAIL modbury_sst (not signed off): 24 passed; failed: electrical;
    open: rtl, slack, clocks; not applicable: lock, frozen, rebuilt, levels,
    faults, record
    OWN CHECKS FAIL: check-clock-tree check-power-ratios (logs in build/physical)

Every own check ran to completion inside ``make signoff``.

- ``electrical`` passes every item: no output is over its capacitance
  limit, so the pending row for ``clean15``'s one output no longer matches
  anything and sign-off fails the item until the row is removed.
- ``slack``: setup -0.448 ns at the slow corner in ``func`` and ``mbist``
  (42 of 25,475 endpoints, 10.39 ns in all), worst from
  ``u_tracker.u_basis0.u_macro/A_DOUT[1]`` into ``read_data[1]_reg``: the
  memory's clock arrives at 3.795 ns and the capturing register's at 2.644
  ns. Hold misses by 0.028 ns at the fast corner on 3 endpoints (0.062 ns
  in all), worst from ``u_covariance.u_lane0.u_ram_re.read_data[2]_reg``
  into ``u_tracker.buffer_data[0][130]_reg``, the latest register of the
  tree.
- ``clocks`` is open on two kinds of item. Port registers: ``clk`` 1 of
  340 beyond 0.5 ns, ``u_resolver.g_steer[3].u_steer.write_data_launch[63]_reg``
  at 0.764 ns after the mean at the slow corner (0.509 ns at typical);
  ``desp_clk`` passes. Clock-pin slew at typical: 5 of 11,456 pins over
  150 ps, worst ``u_covariance.u_lane0.u_ram_re.bist_a_enable_reg/CLK`` at
  227.53 ps (``clean15`` passed at 137.79 ps).
- ``rtl`` fails in the whole run as in every make run before (485 of
  11,586 registers and 652 of 3,224 memory inputs unmatched, with the
  merged BIST registers); its ``tool:`` row stands, and the check was not
  run alone on this build.
- design, size, structure, crossings, bench (16 of 16), placement,
  coverage, antenna, grid, power (118.88 mW in acquisition, typical
  corner, estimate), parasitics, corners, LVS (13 of 13), IR (0.63% on VDD,
  0.62% on VSS), constrained, exceptions, sdc, routing, macros (19 of 19),
  gatesim (24 of 24), equiv (6 of 6), DRC (3 of 3, density not checked),
  mutants (2 of 2; survivors 30, 102, 108 and 112, as in ``ci17``) and goals
  pass. ``--record`` wrote 16 figures to ``runs/signoff.csv``.
- Own checks: scan passes (every chain shifts), reset passes (none
  unknown), utilization 50.2%, clock gating 97.0%; clock insertion fails at
  5.414 ns at ``u_tracker.buffer_data[0][130]_reg`` and 3.828 ns at the
  ``u_basis0`` memory (``clean15`` 5.020 and 3.793 ns); the port registers
  about their mean on the check's own extraction: ``clk`` -0.144 to +0.136
  ns, ``desp_clk`` -0.135 to +0.048 ns; tracking power fails at 81.0% of
  acquisition (``clean15`` 80.5%), idle 12.2%. After sign-off: BIST
  passes on the final netlist (12 memories, a stuck bit sets its own fail
  bit, no idle access; its paths miss setup by 0.448 ns at the slow corner,
  the ``u_basis0`` read paths), current density at 74.9% of its limit
  (Metal1, VSS), capture hold at the 108 ingress crossing endpoints +0.191
  ns at the fast corner on sign-off's SPEF.

Both the latest register and the ``u_basis0`` memory hang below
``u_tracker.u_cg.u_icg_clone_3``, the clone of the tracker's unit gate for
the region that holds the west memory stack (``u_covariance.u_lane0`` and
``u_tracker.u_basis0``, y = 1,193 to 1,415 um, x up to 789 um). The clone
stands at its region's centre, which legalization took below ``u_basis0``
(284, 1,179), and the 8644e91 rule put it back there after the builder had
moved it north; its feed comes from a leaf buffer at y = 1,448 and crosses
the stack (1.960 to 2.894 ns), and its subtree crosses it twice more to
reach registers at y = 1,429 through a second gate (5.414 ns at the end).
The region straddles the memories: clone regions that end at each memory
lying across them are the next change to the tree stage.

After clean16: clone regions end at the memories
-------------------------------------------------

cbed6d0 keys each register of a cloned gate by its grid region and by the
number of memories below it in its column, so that registers above and
below a memory go to different clones. Trial ``x31`` on ``clean16``'s
placement, to the end of ``flow/cts.tcl``: the unit gates were cloned into
34 more (27 in ``clean16``) and the inferred gates into 680 (671);
``u_tracker.buffer_data[0][130]_reg``'s clock stays north of the stack.
Timed on a global route of the tree stage, against ``clean16``'s tree
stage timed the same way: latest ``clk`` register 3.819 ns (3.917), latest
memory 3.035 ns (3.238), ``u_basis0`` the earliest memory at 2.112 ns,
``clk`` port registers -0.279 to +0.052 ns (-0.166 to +0.043),
``desp_clk`` -0.120 to +0.021 ns. ``clean16``'s tree stage read 3.917 ns
that way and 5.414 ns routed, so this probe does not see what the later
repairs add; the flow of cbed6d0 has not been routed.

The rows of ``signoff/pending`` carry ``clean16``'s figures; its
``electrical`` row is removed, since nothing fails under it.

CI again: ``.ci/run`` in a fresh clone of 0e91888 (the flow of cbed6d0;
``.ci/run`` stops at placement, which cbed6d0 does not change) with an
empty ``HOME`` passed (``ci18``, exit 0): the same items, survivors and
placed setup (-0.230 ns) as ``ci17``.

Run ``clean17``: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of 48c254f (the RTL of 3f1f456 and the flow of cbed6d0) with an empty build
folder, started at the end of this session. It had reached global route
when these records were written: synth 61 s, floorplan, scan and power
grid 29 s, place 629 s, cts 146 + 251 + 47 s; its tree stage repeats trial
``x31`` exactly (unit gates cloned into 34 more, inferred gates into 680,
50 gates put back, 51 drive buffers, ``clk``'s registers at 1.382 to 4.678
ns and the ingress registers at 2.760 to 3.135 ns on the placement
estimate after the balance).
