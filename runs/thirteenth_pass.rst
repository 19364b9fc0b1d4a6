Thirteenth pass: early lock, stale reacquisition, a stuck tracker start, capture hold at the ingress crossing
============================================================================================================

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

Where the run stands
--------------------

The ECO's routing session, which routes every net again from the guides,
started from the ECO's database and reached 0 violations after 28
iterations and about 86 minutes (the first detailed route took about 70
minutes to its first 0, in 22 iterations); its first antenna check then
found 102 nets, and the run was stopped in that antenna round, before its
final database, so ``clean15`` has no final database, GDS,
sign-off or own-check figures yet. Continued in the same clone (``make
signoff SIGNOFF_FLAGS=--record``, which begins again at the first stage
whose database is missing), it still needs the ECO's routing session, the
final database and the sign-off with the own checks beside it: about four
and a half hours on this machine. Until then the README's routed and
sign-off figures are clean12's, of the RTL before 5c8c5c4.

Not yet measured on the new layout, and so neither met nor missed: capture
hold at the 108 crossing endpoints in sign-off's ``shift`` timing (in the
ECO's own ``shift`` view, which times them, hold is +0.08 ns at worst), and
every figure that the own checks in ``make signoff`` give.
