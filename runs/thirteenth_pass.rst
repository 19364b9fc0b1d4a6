Thirteenth pass: early lock, stale reacquisition, a stuck tracker start, capture hold at the ingress crossing
=============================================================================================================

Three defects of the resolver and the tracker, and two gaps in what sign-off
judged, were mended together (5c8c5c4) and the design laid out once more.
Run ``clean14`` started ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder on the RTL and flow of 5c8c5c4 (the
commits after it up to 7bed3b5 change tests and documents only), stopped at
global route with overflow, resumed there after 7bed3b5 changed one routing
setting (below), and was lost during the ECO's detailed route when its
machine was replaced; none of its sign-off ran. Run ``clean15`` is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at 7bed3b5 with an
empty build folder, start to end, and every routed figure below is its.

The defects
-----------

Early lock. The lock update compared its counter with max(1,
``LOCK_ON.count``) after every acquisition report, so with a count of 0 or
1 the first report, which sweeps the direct half alone, could lock. The
mirrored window then started from peak_m = 128 for as long as the lock held
(bins 128 to 143, while the reflected ray was at bin 217). The lock-on limit
is now max(2, ``LOCK_ON.count``), so acquisition has swept both halves
before tracking starts, after initialization and after each loss of lock.

Stale reacquisition. The fast and slow averages of bins outside the
tracking windows kept the values of the first sweeps of the run, made with
the unconverged basis and many times larger than after convergence, and an
acquisition sweep moved each only part of the way. After a forced loss of
lock the first direct sweep picked a bin far from the ray. An acquisition
sweep now sets both averages of every bin it sweeps to the new power (shift
0); tracking sweeps smooth as before.

Stuck tracker start. With W = (e1, e2) and one ray, G is the covariance of
elements 0 and 1, rank one, and its 16-bit determinant comes out at 0 or
below, so the floor test kept W at (e1, e2) for ever. With a low
determinant, the column with the larger diagonal of G now becomes C' of
that column divided by that diagonal (the same reciprocal and scaling as
the full update, with the diagonal as divisor and the column's sums as
numerator), and the other column restarts from its column of (e1, e2), so
the basis stays two-dimensional. W' = W only when that diagonal is not
positive; ``det_low`` is set either way.

The model, the resolver's unit vectors, the model's unit tests and the case
files follow the same rules; ``doc/arithmetic.rst`` and
``doc/specification.rst`` state them.

Tests
-----

``tests/cases/make_cases.py`` writes three new cases on a 16-element
line-array table (bins evenly spaced in u from 0 to 0.9) with a random ray
phase in every snapshot, and the bench's new run ``recovery`` plays them
against the model: ``early_lock`` (rays at bins 57 and 217, ``LOCK_ON``
count 1, then 0), ``reacquire`` (rays at 46 and 163, then at 113 and 191,
one loss of lock forced through ``LOCK_OFF``) and ``single_ray`` (one ray
at bin 75, 1,400 ADC units over noise of 1).

Each case's own checks were run against the model with one rule taken back
at a time:

================================ =========== ========= ==========
Rule taken back                  early_lock  reacquire single_ray
================================ =========== ========= ==========
lock-on limit max(1, count)      fails       passes    passes
no restart of the averages       passes      fails     fails
W' = W with a low determinant    passes      passes    fails
================================ =========== ========= ==========

The failures read ``early_lock: locked after the direct half alone``,
``reacquire: a report after the new lock names a bin without a ray`` and
``single_ray: the direct peak is not the ray's bin``. Of eight scenes drawn
for ``reacquire`` with the averages not restarted, five failed so; the case
uses one of them.

On the RTL, the run ``recovery`` fails at 771d16d (every egress mismatch
from ``early_lock``'s report 0) and with each fix taken out alone
(lock limit: report 0 of ``early_lock`` locked; averages: its psd differs
from report 0; tracker: ``single_ray``'s reports from its first). With all
three it passes, and so does the whole bench (12 runs, ``tests/bench/run.sh``).

The two gaps
------------

Capture hold at the ingress crossing. ``constraints/shift.sdc`` cut hold
from every register to the D pin of every scan flip-flop, as hold at D
belongs to ``func`` and ``mbist``. Those modes cut the hold of the
``desp_clk``-``clk`` crossings, and in a capture cycle the ingress
multiplexer puts the write side on ``clk``, so the 108 crossing endpoints
(the head register, 98 bits, and the first stage of the write-pointer,
request, read-pointer and acknowledge synchronizers, 4, 1, 4 and 1 bits)
were timed in no mode. ``shift`` now keeps their hold check, and the
constraints stop with an error unless exactly 108 pins match. The flow's
``shift`` hold repairs (tree, global route, ECO) then serve them. On
clean14's tree the worst of them read +0.052 ns at the fast corner after
the tree stage's repair, with the FIFO entries clocked at 1.19 ns and the
head register at 1.48 ns (placement estimate).

``make signoff`` runs the project's own checks. The target now runs the
scan, reset, clock-tree, utilization, clock-gate and power-ratio checks on
the final database beside the sign-off command, then the BIST check (with
sign-off's ``mbist`` timing) and the current-density check (on sign-off's
drop reports), and fails when the command or any check fails.
The recipe was tried with stand-in targets in place of the command and the
checks (``SIGNOFF=true`` or ``false``, and passing or failing stand-ins for
each group of checks, the final stages held by ``make -o``): it ended
``SIGNOFF AND OWN CHECKS PASS`` with exit 0 only when all passed, and
failed with exit 2 in each of the seven other cases. It has not yet run on
a final database.

Global routing and Metal5
-------------------------

The first global route of clean14 stopped with overflow:

``Error: grt.tcl, 46 global routing overflows; see build/flow/grt_congestion.rpt``

after 60 congestion iterations (14 min 48 s): 105 overflow in all, 56 on
Metal5, 31 on Metal3, 14 on Metal2 and 4 on Metal4, every edge one track
over, in a band at x 600 to 900 um and y 700 to 1,200 um where the
covariance lanes' gather bus enters the tracker (``scripts/congestion_map.py``:
1,488 top-level nets, 227 of the tracker's). clean12's placement of the
earlier RTL had routed there without overflow. Two trials routed the same
clock-tree database again: Metal5's adjustment from 0.15 to 0.05 alone
(``grt_metal5``) left no overflow after 21 iterations (229 s at 6 threads);
Metal2 to Metal4 eased as well, none after 14 (130 s). Metal5 carries no pin
access, so 7bed3b5 changes its adjustment alone, and the run resumed at
global route with every earlier stamp unchanged.

Run clean15
-----------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 7bed3b5 with an
empty build folder, at the Makefile's thread counts (``THREADS`` 4,
``ROUTE_THREADS`` 8, ``DRT_THREADS`` 12), on a machine about 1.3 times
slower than clean12's in the single-threaded stages and 1.67 times in
detailed routing. For the first 30 minutes ``.ci/run`` ran beside it in
another clone (``ci15``, below). Stage times: synth 115 s, floorplan, scan
and power grid 51 s, place 933 s, cts 211 + 385 + 68 s, grt 856 + 186 s,
drt 7,252 s, ECO 1,192 + 1,706 + 768 s.

Global route: no overflow (24.96% of the resources used, 8,894,023 um),
so the Metal5 setting of 7bed3b5 holds on the placement that clean14
overflowed (placement and tree are the same: the stages repeat exactly at
their thread counts). In the ``mbist`` view after its hold repair, setup
-1.39 ns (TNS -105.14 ns) and hold 0.00 ns on the global-route estimate;
``shift`` hold +0.02 ns after its repair, -0.11 ns after the antenna
diodes and fill (the ECO's ``shift`` session repairs it). Detailed route:
0 violations and 0 antenna violations after its antenna rounds,
6,958,136 um of wire and 695,667 vias. The ECO's sessions, in their own
views of the extracted layout: ``mbist`` setup -0.31 ns (TNS -0.37 ns) and
hold +0.08 ns after 1,478 cells added, resized or moved; ``func`` -0.07 ns
(TNS -0.43 ns) and +0.08 ns after 310 cells; ``shift`` hold +0.08 ns after
45 cells. The ``mbist`` and ``func`` figures equal clean14's.

CI: ``.ci/run`` in a fresh clone of 7bed3b5 with an empty ``HOME`` passed
(``ci15``): model tests 16 of 16, ``signoff run --only
lock,design,bench,coverage,mutants`` with design 14 of 14, bench 16 of 16,
coverage 3 of 3 and mutants 2 of 2 items, placed setup +0.003 ns in
``func`` and ``mbist`` with ideal clocks, ``signoff run --early`` 3 passed,
the placement check passing (8 chains of 1,428 and 1,427 flops, 11,421 scan
flops) and failing on its planted fault.

The ECO's routing session and the rest of the run
-------------------------------------------------

The first session on this machine stopped clean15 in the ECO's routing
session (which routes every net again from the guides), after that routing
had reached 0 violations in 28 iterations and in its first antenna round.
The next session found the clone and its build folder as they were. The
ECO is one ``make`` target that writes its database only at its end, so
``make signoff`` would have run the ECO's three timing sessions again from
the start; it was stopped one minute in, and the ECO's routing session was
run instead with the Makefile's own command for that stage (the same
script, environment and 12 threads), on the three session databases of the
first session, and ``make signoff SIGNOFF_FLAGS=--record`` was started after
it in the same clone, at 7bed3b5 throughout. That first minute wrote over
the ``mbist`` session's log, so its figures above come from the first
session's reading of it; the databases were not touched.

The routing session took 8,816 s: 0 violations after its first pass of
iterations, antenna rounds with 102 nets, then 6, then none; 6,978,700 um of
wire (Metal2 1,692,389, Metal3 2,536,513, Metal4 1,323,075, Metal5 1,325,034,
TopMetal1 101,687 um) and 701,051 vias. Final database, picture and GDS
followed in 44 s: 318,725 standard-cell instances (fill included) and 12
memories.

Sign-off
--------

``signoff run`` (1.6d) in ``make signoff`` ended:

``SIGNOFF OPEN modbury_sst (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``

the same open items as clean12. Its figures, against clean12's:

================================== ================================ ================================
Figure                             clean12 (3724ad0)                clean15 (7bed3b5)
================================== ================================ ================================
Setup, slow, ``func`` and          -0.183 ns, 20 of 25,383          -0.126 ns, 12 of 25,395
``mbist``                          endpoints, 1.557 ns in all       endpoints, 0.563 ns in all
Hold, worst of every mode/corner   +0.010 ns                        +0.006 ns (fast, ``func``)
``shift`` hold, fast               met                              +0.009 ns
Capacitance over the limit         3 outputs                        1 output, 334.7 fF of 300
Port registers over 0.5 ns, slow   ``clk`` 2 of 341 (0.808 ns),     ``clk`` 7 of 341 (1.062 ns),
                                   ``desp_clk`` none (0.322 ns)     ``desp_clk`` 108 of 792 (0.711)
Clock-pin slew, typical            121.39 ps                        137.79 ps (limit 150)
Power in acquisition (typical)     118.64 mW                        117.45 mW
Static drop VDD / VSS              0.593% / 0.602%                  0.58% / 0.603%
Wire                               6,938,720 um                     6,978,700 um
================================== ================================ ================================

Setup: 10 endpoints are the ``u_tracker.u_basis0`` memory's read data into
``read_data[*]_reg`` (worst ``read_data[2]``, -0.126 ns): the memory's
clock arrives at 3.245 ns and the capturing register's at 2.648 ns, behind
the gates ``u_tracker.u_cg.u_icg_clone_5`` and ``clone_6``, and the
memory's access takes 5.46 ns. The other 2 run from
``u_tracker.data_pointer[4]_reg`` into ``u_basis1.address_launch[2]`` and
``[3]`` (-0.106 ns). clean12's misses were on ``u_basis1``'s read data; the
move of the clock gates back to their sinks (8644e91) shortened that
memory's late clock, and the same kind of read path now binds on
``u_basis0``.

Capacitance: ``fanout27861/X`` (``sg13g2_buf_1``, net ``net27860``, 8
loads) reads 334.7 fF at the slow corner and 302.6 fF at typical. The net
is in the ECO's ``mbist`` session's list, and the later sessions read it on
its global route (``eco_func_stale.txt``), which 9665388 introduced in
place of the placement estimate; on clean12 three such nets were over.

Port registers: the late ``clk`` port registers are the steering memories'
write-data launch registers (``u_resolver.g_steer[3].u_steer``), and the
early ``desp_clk`` ones the ingress write pointer, against a mean that the
FIFO entry registers (up to 2.609 ns) pull late.

The rtl item failed in the whole run, as in every make run before (486 of
11,552 registers and 656 of 3,224 memory inputs unmatched, with the merged
BIST registers), and ``signoff run --only rtl --out`` a separate folder on
the same build passed 7 of 7 items in 744 s; that run stands in, and its
pending row says so. ``--record`` wrote 16 figures to ``runs/signoff.csv``.
The mutants item passed 2 of 2 with two survivors, 30 of the whole draw
(``u_tracker.init_busy`` never reset) and 102 of the control draw
(``block_end && running`` stuck at 1 in the logic of ``g12_im``), the
faults that ``runs/mutants.rst`` lists as weaknesses no port test can see
(there as 30 and 103).

The project's own checks
------------------------

``make signoff`` ran its checks on the final database and failed:

========================== ======================================= ========
Check                      clean15                                 clean12
========================== ======================================= ========
``check-scan``             passes: 8 chains, 5 of 1,428 and 3 of   passes
                           1,427, 11,421 flops, shifted
``check-reset``            could not run in ``make signoff``;      passes
                           passes alone on the same netlist
                           (d9d0d86): none unknown
``check-clock-tree``       fails: 5.020 ns at a register, 3.793    4.405,
                           ns at a memory, limit 3.0               3.917
``check-utilization``      passes: 50.0% of 52%                    49.9%
``check-clock-gates``      passes: 97.0%                           97.0%
``check-power-ratios``     fails: tracking 80.5% of 80%            80.3%,
                           (69.478 of 86.344 mW), idle 11.6%       11.4%
``check-bist``             could not run in ``make signoff``;      passes
                           passes alone (d9d0d86): 12 of 12
                           pass in 5,145 cycles, a stuck bit in
                           ``u_basis1`` sets bit 5 alone, no
                           access while idle
``check-current-density``  passes: worst 89.7% of its limit        77.1%
                           (Metal1, VSS)
========================== ======================================= ========

The reset and BIST checks stopped with a Python ``IndexError`` before they
simulated anything: ``scripts/gates/gates.py`` found the memory order of
``BIST.fail`` by splitting the interface document at a sentence that
12b7c17 reworded. A crash counts as a failure there, and ``make signoff``
failed. d9d0d86 reads the order from the document's Bit/Memory table and
stops with the checks' own "could not run" line when the document has no
such table or a gap in it (tried on two bad inputs). Both checks were then
run alone on clean15's final netlist (``make check-reset``, ``make
check-bist`` with sign-off's ``mbist`` timing), in the same clone at
4b03676, whose flow inputs are those of 7bed3b5 (31 s and 108 s), with
the results in the table. The BIST check prints sign-off's ``mbist``
timing beside its result: setup -0.126 ns with 10 of the 1,787 BIST paths
below zero (the ``u_basis0`` read paths above), hold +0.202 ns.
The recipe's message after the report checks names the group
(``OWN CHECKS FAIL: check-bist check-current-density``), not the check that
failed; the current-density check passed.

Capture hold at the crossing endpoints: sign-off's ``shift`` timing keeps
their hold check (its effective constraints cut hold to no head-register or
synchronizer D pin), and its worst ``shift`` hold is +0.009 ns at the fast
corner. For the figure at the 108 endpoints themselves,
``scripts/physical/capture_hold.tcl`` (4b03676, ``make
check-capture-hold``, now part of ``make signoff``) reads the final database
with sign-off's fast-corner SPEF and ``constraints/shift.sdc``: 108 of 108
timed, worst +0.172 ns at ``u_ingress.u_sync_acknowledge.stage1_reg/D``.
Its fault run requires 5 ns into every endpoint and fails (-4.828 ns).

CI after the run
----------------

``.ci/run`` in a fresh clone of 4b03676 with an empty ``HOME`` passed
(``ci16``, exit 0, about 34 minutes beside the gate checks): model tests
16 of 16, design 14 of 14, coverage 3 of 3, bench 16 of 16 and mutants 2
of 2 items (its draw left one survivor, 111 of the control draw, the
settle-wait fault that ``runs/mutants.rst`` lists), placed setup +0.003 ns
in ``func`` and ``mbist`` with ideal clocks, ``signoff run --early`` 3
passed, and the placement check passing (8 chains of 1,428 and 1,427
flops) and failing on its flipped macro. The commit after it changes
records and documents only.
