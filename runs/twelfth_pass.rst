Twelfth pass: one run from an empty folder, the ECO's estimated nets and the tree's moved gates
===============================================================================================

The eleventh pass (``runs/eleventh_pass.rst``) ended with run ``clean11``:
setup -0.183 ns on 20 endpoints and hold met, but synthesis to detailed
routing ran at 7ad5e3e and the ECO onward at 7ba0a0e in the same clone, so
it was not one run from an empty build folder at a single commit. This pass
runs the flow once more that way (run ``clean12``), and, while it runs,
works on the two causes that clean11 left: the ECO's estimate of the nets
that it makes (the capacitance misses) and the clock gates that the tree
builder moves (the worst setup path).

The port-register balance taken back (3724ad0)
----------------------------------------------

0bfc228 balanced the port registers among the unit gates' enablers; it had
been judged at the tree stage and global route only (``tree14``: the clk
port registers from 0.511 to 0.252 ns off their mean, but global route
after its hold repair at -2.57 ns of setup with 0.225 ns of hold left,
against clean11's -1.34 ns with hold met). With no routed run behind it, it
was taken back, so that the clean run's flow is clean11's: 3724ad0 differs
from 7ba0a0e only in records (``runs/``, ``README.md``,
``doc/design_review.rst``, ``signoff/pending``).

Run clean12
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 3724ad0 with
an empty build folder, at the Makefile's thread counts (``THREADS`` 4,
``ROUTE_THREADS`` 8, ``DRT_THREADS`` 12), while the trials above ran at
three threads beside it. Stage times: synth 94 s, floorplan, scan and power grid 46 s, place 736 s, cts 155 +
392 + 60 s, grt 565 + 154 s, drt 4,338 s, ECO 1,109 + 250 + 324 s, the
routing session 4,146 s, final database, picture and GDS 44 s, sign-off 4,837 s (its
longest item, rtl).

Every stage repeated clean11: detailed routing ended at the same wire length
and via count (6,915,906 um, 691,710 vias), the ECO's sessions at the same
figures (mbist: -0.09 ns of setup and +0.08 ns of hold in its view after
1,405 cells added, resized or moved; func: +0.02 ns, 49 cells; shift:
12 cells), and sign-off at the same verdict and figures:

``SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

The final DEF, netlist and GDS have the same checksums as clean11's, and
the 102 figures of sign-off's report differ from clean11's only in the
RTL simulation's run time (7.301 against 9.592 s).

- slack: setup -0.183 ns at the slow corner in ``func`` and ``mbist``
  (20 endpoints, 1.557 ns in all; 13 from the ``u_basis1`` memory's read
  data); hold met in every mode and corner (worst +0.010 ns, fast).
- electrical: ``u_resolver.steering_data_hold[25]_reg/Q`` at 639.3 fF of
  600, ``fanout27086/X`` at 317.7 fF and ``fanout27125/X`` at 315.2 fF of
  300.
- clocks: ``u_egress.skid_valid_reg`` 0.808 ns before clk's mean at the
  slow corner (0.531 ns at typical; 2 of 341 port registers over); shift
  passes (1.089 ns of 1.2), desp_clk passes (0.322 ns), clock-pin slew
  121.39 ps of 150 at typical.
- rtl: 485 of 11,526 registers and 650 of 3,224 memory inputs differ on the
  optimised reading after 4,837 s, as in every whole make run (its
  ``tool:`` row). Alone on the same build (``signoff run
  signoff/modbury_sst.toml --only rtl --out``, after the sign-off, while
  the current-density check finished its first minutes):
  ``PASS rtl 7 of 7 items passed, 533 s``
  (176 of 38,254 compare points rest on 20,000 random cycles, as the tool
  notes).
- Passed: design, size, structure, placement, antenna, grid, bench,
  crossings, coverage, parasitics, corners, lvs, exceptions, constrained,
  sdc, power, ir (0.593% on VDD and 0.602% on VSS of 1.6%), macros,
  routing, gatesim, equiv, drc (3 of 3, density not checked), mutants,
  goals.

So clean11's figures now stand on one run from an empty build folder at a
single commit (3724ad0), and the flow repeats from committed files at the
pinned thread counts. The run's ``--record`` wrote ``runs/signoff.csv``
again with the same 16 figures.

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
``check-utilization``      49.9% of the core                               PASS
``check-clock-gates``      97.0% of flip-flops gated                       PASS
``check-current-density``  worst at 77.1% of its limit                     PASS
``check-scan``             8 chains (6 x 1,425, 2 x 1,424) shift            PASS
``check-reset``            no control output unknown after reset           PASS
``check-bist``             every memory passes, a stuck bit sets its own    PASS
                           fail bit; the 1,781 BIST paths read -0.183 ns
                           at the slow corner in mbist (13 below zero, the
                           ``u_basis1`` read paths)
========================== =============================================== ======

Each figure is clean11's. The hand-off views were written in the clone by
the recipes of ``mk/views.mk``, one session each (abstract 11 s, the three
corners 87, 96 and 93 s, the three modes' SDC 53, 50 and 52 s), and ``make
views`` then ran only its order check: mean output delay 4.329, 2.692 and
1.791 ns from slow to fast. The views' own timing sessions read -0.338 ns
of setup at the slow corner and -0.046 ns of hold at the fast corner,
against sign-off's -0.183 and +0.010 ns on the same layout, as the
seventh pass's views differed from its sign-off; the difference was not
examined.
``doc/integration_facts.rst`` and ``doc/integration_signoff.rst`` were
written again from clean12's database and sign-off reports, and
``doc/integration.rst`` quotes clean12's figures.

ECO: the earlier sessions' nets on their global routes (9665388)
----------------------------------------------------------------

clean11's three outputs over their capacitance limit sat on nets that the
``mbist`` session made, which the ``func`` and ``shift`` sessions read on
the placement estimate. The estimate and two other views were compared
with sign-off's slow-corner extraction of clean11, over the 2,140 nets of
the sessions' net lists above 3 fF:

================================ ========== ============ =========
Routed capacitance over ...      median     99th pct.    largest
================================ ========== ============ =========
placement estimate of the ECO's  0.88       2.67         5.75
output (``eco_shift``)
global-route estimate of the     0.94       1.35         1.52
same database
================================ ========== ============ =========

(Over all 64,051 nets above 3 fF, the global-route estimate reads a median
0.83 and a 99th percentile of 1.31.) The global router's routes are the
ones that the routing session routes each net from, and each ECO session
brings those of its own nets up to date when it ends
(``global_route -end_incremental``). The global-route estimate of
clean11's ECO output also reads the sign-off figures closely: setup
-0.193 ns at ``u_basis1.read_data[3]_reg`` (sign-off -0.183 ns) and
``steering_data_hold[25]_reg/Q`` at 0.63 pF (sign-off 0.639 pF).

Since 9665388 each session reads the nets of the earlier sessions' lists
that it has not touched itself on that estimate (written once a session),
and keeps the placement estimate for the nets it changes; a net whose
global route misses one of its pins keeps the placement estimate. Trial
``eco16`` ran the ``func`` and ``shift`` sessions on clean11's ``mbist``
output at three threads:

================================ ================ ================
                                 clean11          eco16
================================ ================ ================
func, before its repairs         +0.02 ns         -0.14 ns
                                                  (TNS -0.64)
func, capacitance violations     27               38
within the 30% margin
func session                     329 s (4 thr.)   1,131 s (3 thr.,
                                                  estimate written
                                                  at every read)
Outputs over their limit on the  1 (``steering``  0
global-route estimate of the     ``_data_hold``
ECO output                       ``[25]``)
Setup on that estimate           -0.193 ns        -0.193 ns
================================ ================ ================

The ``func`` session's own view now shows the ``u_basis1`` read paths that
sign-off found; no repair can reach them, since they rest on the clock
(below). The trial was not routed again or signed off. A second trial
(``eco16b``) checked that writing the estimate once a session runs; it was
stopped after the first hold pass.

Clock tree: the gates that the tree builder moves (8644e91)
-----------------------------------------------------------

clean11's worst path started at the ``u_basis1`` memory, whose clock ran
through ``u_tracker.u_cg.u_icg_clone_7``. Before the tree builder that gate
stood at (278, 790), the centre of its sinks; after the tree stage it stood
at (308, 540), between its memories' subtree (rooted at y = 805) and three
registers at y = 510, with the leaf buffer that fed it still at (305, 790).
The tree builder moves each clock gate towards the centre of its output
net's bounding box; on clean11's placement it moved 996 of the gates, 46
of them more than 100 um. The builder also treats the gates and memories as
macro sinks, clustered four at a time within 1,569 um (its defaults), so
one leaf net of clk joins gates hundreds of microns apart.

Trials ran from clean11's placement through the tree stage and global
route at three threads (``tree15`` to ``tree20``), and were read on the
global-route estimate in ``func`` at the slow corner (probes of the
trials, not the project's checks). "Worst memory read" is the worst setup
slack of a path from any of the twelve memories, which no data repair can
mend since it rests on the memory's clock against its capturing
registers':

========================= ======== ======== ======== ================== =======
Variant                   Setup    TNS      Hold     Worst memory read  Latest
                          (ns)     (ns)     (ns)     (ns)               clk (ns)
========================= ======== ======== ======== ================== =======
clean11 (7ad5e3e)         -1.34    -66.2    -0.44    -0.124 u_basis1    5.18
Gates moved over 100 um   -1.19    -49.4    -0.29    +0.027 g_steer[0]  4.89
put back (tree15)
and gate clusters of      -0.59    -15.1    -0.12    -0.191 u_lane1     5.71
150 um (tree16)                                      .u_ram_re
and gate clusters of      -0.97    -48.4    -0.35    -0.452 u_basis1    5.26
300 um (tree17)
Gates held in place       -1.23    -24.3    -0.25    -0.182 u_lane1     4.90
during the builder,                                  .u_ram_re
regions counted in
registers, clusters of
150 um (tree18)
Gates held, regions in    -1.01    -16.6    -0.14    -0.196 u_lane1     4.94
registers (tree19)                                   .u_ram_re
Gates held (tree20)       -0.68    -27.9    -0.26    -0.641 g_steer[0]  5.08
========================= ======== ======== ======== ================== =======

Each variant moves the memories' clock arrivals by up to 1.5 ns, and every
one but tree15 leaves some memory's read path below zero: the figures
after the global route's repairs are chaotic, and the memory read paths
are where that shows. tree15 keeps every memory read path met, and gains
0.15 ns of setup, 17 ns of TNS and 0.29 ns of latest arrival over clean11;
it also brings clk's port registers within 0.5 ns of their mean at the
tree stage (0 over, against 2 on clean11's tree). The hold into the
``u_lane1.u_ram_re`` memory reads -0.215 ns there, which the ECO's hold
repairs mend as they mend clean11's -0.44 ns. 8644e91 commits tree15's
change only; it has not been through detailed routing.

In tree16 the worst memory read came from the same change: the gate
``u_covariance.u_lane1.u_cg.u_icg_clone_3`` went back 571 um to the centre
of its sinks at y = 540, while the builder had already fed it from near
its new place (y = 1,070), so the feeding net ran 530 um down and the
gate's subtree, rooted at the centre of sinks that include three far
gates (y = 990 to 1,610), ran back up. Counting a region's size in
registers keeps such far gates out of another region's clone (tree18,
tree19), and holding the gates in place keeps the builder's upper tree
consistent with them; neither kept every memory read path met.

The next run
------------

A fresh clone of 8644e91 ran ``make grt`` with an empty build folder at
the Makefile's thread counts (``clean13``) beside clean12's ECO: its global
route reads as tree15's did (-1.19 ns of setup, TNS -46.95 ns and -0.11 ns
of hold after the hold repair in ``mbist``), so the trial's figures above
stand for the flow at 8644e91. Detailed routing, the ECO with 9665388, and
sign-off have not run on it.

What is left
------------

- slack (-0.183 ns on clean12): the ``u_basis1`` read paths, to be judged
  on a routed run of 8644e91. Every variant of the tree moved some
  memory's clock by up to 1.5 ns; a step that holds each memory's clock
  within a budget of its read data's capturing registers would make the
  memory read paths deterministic, and has not been written.
- electrical (three outputs on clean12): 9665388, to be judged on a routed
  run.
- clocks: ``u_egress.skid_valid_reg`` (0.808 ns early on clean12; 0 port
  registers over 0.5 ns at tree15's tree stage).
- clock insertion (4.405 ns) and tracking power (80.3%) stay open with
  their rows; neither was worked on in this pass.
- The ECO's sessions warn that the merged parasitics name pins no longer
  on their nets (STA-1651) and cells that the session removed (STA-1648),
  after hold cells are added or taken off: in clean12's ``mbist`` session,
  as in clean11's, each warning reached the timer's limit of 1,000
  messages. The cause (likely coupling capacitance that the merge keeps to
  pins of moved loads) was not examined further.
