Verification
============

Modbury-SST is verified against :doc:`interface` and :doc:`arithmetic` at
four levels. The reference model is the executable form of both documents.
The unit testbenches check each RTL unit against vectors from the model. The
top-level testbench drives ``modbury_sst`` at its ports only and compares
every egress beat with the model. The gate-level checks run scan, reset and
BIST on the final netlist. The sign-off adds a mutant check and a coverage
check over the top-level testbench.

=============================== ========================================================= ==================
What                            Command, from the repository root                         Time
=============================== ========================================================= ==================
Model tests                     ``make model-test``                                        about 6 s
Unit tests                      ``tests/unit/NAME/run.sh``                                 minutes each
Case files                      ``python3 tests/cases/make_cases.py``                      about 2 s
Top-level testbench             ``tests/bench/run.sh [RUN ...]``                           build 2 to 5 min, runs 13 s
Bench and mutants (sign-off)    ``make signoff-ci``                                        about 10 min
Coverage (sign-off)             ``signoff run signoff/modbury_sst.toml --only coverage``   about 2 min
Gate-level checks               ``make check-gates``                                       needs ``final.v``
=============================== ========================================================= ==================

Give every ``signoff run`` an ``--out`` folder under ``build/``.

Reference model
---------------

``model/modbury_model.py`` computes every number of :doc:`arithmetic` with
Python integers: ``covariance``, ``tracker_update``, ``reciprocal``,
``project``, ``path_powers``, ``weights`` and ``split``. Its class ``Modbury``
is a transaction model of the whole block. You feed it accepted ingress beats
in order with ``beat()``, and ``egress()`` returns every egress beat it has
produced, read answers and reports alike. It has no cycle timing, so it
assumes that initialization ends before the next snapshot beat (a ``run``
write is always followed by 1000 idle ``desp_clk`` cycles), that no report is
dropped, and that a stop never falls inside a sweep (a case waits for every
report before it stops the block). ``model/scenarios.py``
makes the steering tables, the two-ray snapshots and the configuration beats.

``tests/model`` holds 16 pytest tests. ``test_units.py`` checks the
covariance against a direct complex sum, the reciprocal's accuracy over every
operand, the tracker's convergence on two rays, the block exponent after a
drop in level, the low-determinant update (a zero G keeps the basis, a
rank-one G moves the stronger column), the weights
against the direct ray (R6), the path powers and the lock detector.
``test_transactions.py`` checks register reset values and access rules, the
rules for ``run``, BIST and steering writes, snapshots discarded while
stopped, the report timeline and layout, lock and loss of lock, realignment
on ``tlast`` (S3), the ratio and scale of the path powers (S1), and stop and
restart.

Unit tests
----------

Each unit has a Verilator testbench in ``tests/unit``. The scripts of the
covariance, tracker, resolver and ingress tests also run their benches with a
fault injected into the stimulus or the expected values, and fail unless each
fault is caught. The infrastructure benches plant stuck cells and port faults
in the memory models.

============== ================================================================= ===================
Folder         What is checked                                                   Findings
============== ================================================================= ===================
covariance     covariance unit against model vectors at ``LANES`` = 2, and 3     R11
               with ``LANES=3``: entries, D, slot timing, gather grants,
               throughput and the block end
tracker        tracker and reciprocal against model vectors at 2 and 3 lanes,    R10
               update finished in slot 36 to 38 of 64
resolver       divider and multiplier arithmetic, then whole sweeps with one
               and two MACs, against model vectors
ingress        stream, ``tlast`` realignment, acceptance and 150 random resets   R4, S4
               of each kind with a FIFO protocol check, over four seeds, and
               three more clock ratios
infra          primitives, memory wrappers (a stuck cell flags only its own      R3, R13
               memory), March C- sequencer (port-B faults found only in the
               port-B pass), configuration registers and egress
top            smoke test of ``modbury_sst``; ``lint.sh`` elaborates the top
               in Verilator and Yosys at 2 and 3 lanes
============== ================================================================= ===================

Top-level testbench
-------------------

``tb/modbury_sst_tb.sv`` instantiates ``modbury_sst`` once as ``dut`` and
touches nothing but its ports. The sign-off runs it once for each entry of the
bench run list in ``design.json``. ``tests/bench/run.sh`` does the same
locally, with the kit's memory models and unknown values made random, so each
run starts from an arbitrary power-up state (set ``SEED`` to change it). Give
run names as arguments to run only those, for example
``tests/bench/run.sh modes``. A run passes when its last line is
``BENCH PASS``, and each run has its own watchdog.

``clk`` runs at the period given by ``+period_ns`` (7.142 ns) and
``desp_clk`` at 12.5 ns with an odd phase against it. The ingress driver
presents each beat on a falling ``desp_clk`` edge and holds it until a rising
edge takes it. The sink chooses ``m_axis_tready`` on each falling ``clk``
edge, always high, at random with a given percentage, or held low. These
checks are on in every run:

* every egress beat is framed: a read answer is one beat with ``tuser`` and
  ``tlast``, a report is 11 beats with ``tlast`` on the last only, and the two
  never interleave;
* a stalled beat stays valid and unchanged until it is taken;
* each report has the marker 0xA5, no reserved bit set, the ``late`` flag
  clear (R10) and both peaks in their halves;
* ``soft_out`` equals ``soft_in`` of exactly two ``clk`` cycles earlier, in
  every cycle;
* ``s_axis_tready`` falls at once with either reset and stays low while it
  is asserted, and ``m_axis_tvalid`` is 0 during ``rst_n``;
* every register read is answered exactly once.

A case (see below) is played from its stimulus file while each egress beat is
compared with its expected file, so reports are checked bit for bit against
the model.

The acquisition and tracking runs print the ends of their power window,
three whole blocks, as ``FIGURE power_window_start_ns`` and
``power_window_end_ns``. The bench sees blocks only at the link: at the full
rate four snapshots wait between the link and the lanes, so it marks block b
when the link takes snapshot 64 b + 4 after ``run``, about 12 ``clk`` cycles
after the lanes start the block.

Runs
~~~~

============= ============================================================ ============================================================ ==================
Run           Drives                                                       Checks                                                       Findings
============= ============================================================ ============================================================ ==================
acquisition   case ``acquisition`` at the full snapshot rate from a        reports equal to the model, at most 72 ``clk`` cycles per    R1, R6, R10, S1
              random start, the soft bus toggling every cycle              snapshot (``FIGURE cycles_per_snapshot``), ``STATUS``,
                                                                           ``BLOCKS`` and ``DROPS`` after the stream, three
                                                                           acquisition reports in the power window (blocks 2 to 4)
tracking      case ``tracking`` (lock after two reports), then case        reports equal to the model, at least three locked tracking   R10
              ``edges``: both peaks at the top of their halves, a          reports, three of them in the power window (blocks 4 to 6)
              ``LOCK_OFF`` count of 0, and beta 0xFFFF over a drop of      and no other, ``STATUS.late`` clear
              30 dB in level
recovery      cases ``early_lock`` (``LOCK_ON`` count 1, then 0),          reports equal to the model, ``STATUS`` and ``BLOCKS`` after
              ``reacquire`` (rays moved, one forced loss of lock),         the last three cases, ``det_low`` clear in the last report
              ``single_ray`` (one ray, 50 dB over the noise) and           of ``single_ray``
              ``moving_ray`` (direct ray moving one bin every second
              block)
idle          ``run`` with no snapshots, quiet bus, then case ``corners``  no egress and ``tready`` high while idle; reports of
                                                                           ``corners`` equal to the model
config        a write in the first cycle after reset, every register,      reset values, write masks, read-back, 13 bad packets         R5
              all-ones writes, bad opcodes and addresses, ``tlast`` on     counted, ``DROPS`` cleared by any write, registers restored
              configuration beats, writes after long idles, run and stop   by ``rst_n``
modes         case ``modes``, then 16 runs of two blocks stopped at a set  reports equal to the model; after each stop no report or     R7
              ``clk`` cycle after the last snapshot, from the tracker's    exactly report 0, whole, never one that starts more than
              update through the sweep and the reprojection to the cycle   12 cycles after the stop beat; ``STATUS`` stopped; then the
              before the report, then case ``restart``                     model's reports again
bist          BIST start, then a steering write, ``run`` and a second      ``bist_busy`` in the first read, ``run`` refused, two bad    R2, R3, R13
              start during BIST; case ``reload``; BIST start while         packets and one refused steering write, ``BIST`` = done
              running; a second BIST                                       and pass, reload reports equal to the model
backpressure  case ``backpressure`` with the sink ready 35% of the time;   reports equal to the model; the 12 answers in order; a       S6
              12 reads with the sink held; the sink held over two          dropped report counted and its number skipped
              report times
stream        case ``stream``: snapshots before ``run``, a cut snapshot,   no beat waits before ``run`` or while stopped, reports       S2, S3
              an early ``tlast``, configuration beats inside a snapshot,   equal to the model, ``DROPS.misaligned`` = 3
              five beats in one group; then a stop with streaming
resets        reset of minimum length from a random start; ``rst_n``       a write held across the release takes effect, reports from   R1, R4, R5, S3
              alone and both resets in the middle of case ``restart``;     reset equal to the model after each reset, the cut snapshot
              24 phases of each across a transfer                          realigned, registers at their reset values
link_reset    six ``desp_rst_n`` pulses during case ``stationary``, then   reports equal to the model, block still running, ``BLOCKS``  R4, S4
              30 phases across a transfer and four resets during a         as sent, a beat in transfer executed once or lost, a write
              running handshake                                            in the first ready cycle takes effect
scan_mode     ``test_mode`` = 1 with ``desp_clk`` stopped, link resets     the link reopens within 12 ``clk`` edges of both resets and
              in test mode, return to functional use                       7 of a link reset, registers written and read on ``clk``
============= ============================================================ ============================================================ ==================

The specification asks a stop to act at once. The ``modes`` run reads that
as 12 ``clk`` cycles from the edge that takes the stop beat: the beat crosses
the FIFO and stops the block in about 9, so a report that starts later was
made after the stop. A stop that lands in the last cycle before the report
state still abandons it.

The runs take 13.3 s together on one thread, against a limit of 40 s.

Case files
~~~~~~~~~~

``tests/cases/make_cases.py`` plays each case through the model and writes
``NAME.stim.hex`` and ``NAME.expect.hex``, which the testbench reads with
``$readmemh``. When you change the model or the scenarios, run it again and
commit the files it writes. Each stimulus line is a 112-bit word:

=========== =================================================================
Bits        Content
=========== =================================================================
[111:104]   kind: 0x00 beat, 0x01 idle, 0x02 sync, 0xFF end
[97]        ``tuser`` of a beat
[96]        ``tlast`` of a beat
[95:0]      ``tdata`` of a beat
[31:0]      ``desp_clk`` cycles of an idle, or egress beats to wait for in a sync
=========== =================================================================

Each expected line is a 68-bit word with the end marker in bit 67, ``tuser``
in bit 65, ``tlast`` in bit 64 and the data in bits [63:0]. A sync holds the
stream until the egress has sent all that the model produced so far, so a read
cannot overtake a report that the design is still sweeping for.

============== ======================================================================= =============
Case           Content                                                                 Runs
============== ======================================================================= =============
acquisition    default registers, 6 blocks of two rays                                 acquisition
tracking       ``LOCK_ON`` lowered, 8 blocks, locked tracking sweeps                   tracking
edges          rays at bins 124 and 252, beta 0xFFFF, ``LOCK_OFF`` count 0, 6 blocks   tracking
               at full level then 6 blocks 30 dB lower
corners        element 1 of the direct steering vectors 0, snapshots on element 0      idle
               only: silent, faint and strong blocks, a stop, then a second run
               with element 0 of every vector at 1
modes          every parameter changed, mid-block changes, lock and loss of lock, a    modes
               refused steering write, stop and restart
reload         a table of amplitude 110 after BIST                                     bist
backpressure   reads in the middle of blocks                                           backpressure
stream         snapshots before ``run`` and three misaligned groups                    stream
restart        4 blocks after reset                                                    resets, modes
stationary     identical snapshots, so that lost ones change nothing                   link_reset
early_lock     line-array table, rays at bins 57 and 217 with a random phase in every  recovery
               snapshot, two runs of 10 blocks with ``LOCK_ON`` counts 1 and 0
reacquire      rays at bins 46 and 163 for 10 blocks, then at 113 and 191, one loss    recovery
               of lock forced by ``LOCK_OFF`` in block 22
single_ray     one ray at bin 75, 1,400 ADC units over noise of 1, 14 blocks           recovery
moving_ray     line-array table, random phases, beta 0x8000; a direct ray from bin 36  recovery
               moving up one bin every second block from block 4 and a mirrored ray
               at 186, 22 blocks with ``LOCK_ON`` count 2; then a direct ray from
               bin 88 moving down and a mirrored ray at 163, 14 blocks with count 0
============== ======================================================================= =============

The generator also checks that each case reaches what it is meant to reach,
and stops with an error otherwise. For example, ``edges`` must have a tracking
sweep with both peaks above bins 120 and 248, a saturated weight, a block
exponent that falls at least three times, a stored sum that saturates when
doubled and an updated sum at the 32-bit limit. ``corners`` must have G with
no reduction shift, a split of 0/0, a direct power below 1 with h11 > 0, a
split at 65535 with Sm = 0, and a path power division that saturates on its
first quotient bit. ``early_lock`` must stay unlocked after the first report
of each run and lock after the second, ``reacquire`` must lose lock exactly
once and name the rays' new bins in every report from the next lock on,
``single_ray`` must have an update with a low determinant, a basis that leaves
(e1, e2) and the ray's bin as direct peak from the third report on, and every
tracking report of ``moving_ray`` must name a direct bin within 4 bins of the
ray's bin in the block before the sweep.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
each one bit of an operator, condition, constant or register inverted or
stuck, or a lost reset, and runs the bench on each. At least 26 and 14 must
make a run fail or hang. ``runs/mutants.rst`` records the runs and the
survivors. The same three mutants survive at both commits: ``init_busy``
without reset in the tracker, the g12 boundary enable stuck at 1, and a
shorter settle wait in the BIST sequencer. None of them changes an output
that the specification defines.

========= ============= ============= ===========
Commit    All           Control       Time
========= ============= ============= ===========
c636333   29 of 30      18 of 20      562 s
30e29c9   29 of 30      18 of 20      605 s
========= ============= ============= ===========

Coverage
--------

The coverage check builds the RTL with line and branch coverage and runs
every bench run. It counts each module once, whatever its number of
instances, and leaves out constant functions and code that parameters
switch off.

========= =========== ============ ==========================
Commit    Lines       Branches     Bench
========= =========== ============ ==========================
1c1c73f   98.71%      96.99%       11 runs
30e29c9   99.38%      98.76%       11 runs, ``edges``, ``corners`` and the stops
========= =========== ============ ==========================

The bar is 90% of each. These points stay unreached, because no sequence at
the ports can reach them:

======================================== ==================================================================
Place                                    Reason
======================================== ==================================================================
``config_regs.sv:268``,                  ``late_pulse`` needs a block end while the update is still busy.
``resolver.sv:314``                      The update ends in slot 38 of 64 at the highest snapshot rate.
``tracker.sv:701``                       Stale gather reads count down only after a one-cycle abort, which
                                         only a block end during a gather (a late update) gives. A stop
                                         holds the abort until ``run``, which clears the count.
``covariance.sv:113``                    Slots differ in length only when 136 is not a multiple of
                                         ``LANES``. At two lanes every slot is 72 cycles.
``mbist.sv:87``                          The sequencer's clock gate opens in ``IDLE`` only with
                                         ``bist_start`` (or ``scan_en``), so ``IDLE`` never sees it low.
``resolver.sv:402``,                     Default arms of state cases. No input leads to the unused state
``resolver_divider.sv:97``               codes.
``resolver.sv:850``                      The path power program has 47 steps, and the counter hands over
                                         to the weight steps after the last.
``sram_*.sv:142``,                       BIST compare mismatch. The kit's memory models have no faults.
``sram_2p_256x32.sv:186``
``tracker.sv:151``                       The upper half of ``bit_length``. Its operands have at most 33
                                         bits, and bit 32 is never set.
``tracker.sv:316``                       No control word carries target 7 with the accumulator addend.
======================================== ==================================================================

Gate-level checks
-----------------

``scripts/gates/gates.py`` simulates a netlist in Icarus with the kit's cell
and memory models, on the bench ``tests/gates/gates_tb.sv``. The targets in
``mk/gates.mk`` run it on ``build/flow/final.v``. To check an earlier stage,
write its netlist with ``make gates-netlist GATES_STAGE=place`` and set
``GATES_NETLIST`` to the file it writes in ``build/gates``.

================= ========================================================================
Target            Check
================= ========================================================================
check-scan        traces the eight scan chains through the netlist, then shifts random bits
                  through them and compares ``scan_out`` with the trace
check-reset       four-state check: with every flop unknown at the start, each control
                  output, clock-gate enable and memory enable is known in each of 200
                  cycles that begin 20 cycles after a reset of minimum length
check-bist        BIST passes on the netlist, a stuck bit in ``u_tracker/u_basis1`` sets
                  only its own fail bit, and the idle workload makes no memory access
check-gates       the three checks above
check-gates-fault the three fault targets below
================= ========================================================================

Each check has a ``-fault`` target (``check-scan-fault``,
``check-reset-fault``, ``check-bist-fault``) that plants faults in a copy of
the netlist and passes only if the check fails on every one: a broken and a
swapped chain link, a memory enable on an undriven net and a control flop
without reset, and a stuck bit in another memory and a memory enable tied
high.

``check-bist`` prints the ``BIST`` register that the bench reads by packet
after each run as a table of the twelve memories, and the number of cycles
the sequencer was active. Set ``BIST_TIMING`` to sign-off timing folders of
the ``mbist`` mode to have it print their setup and hold slack as well, over
all endpoints and over the paths that BIST uses (``runs/bist_final.rst``).

What is not verified
--------------------

* ``STATUS.late``, the ``late`` report flag and a skipped publish are never
  seen. The tracker's update ends in slot 38 of 64 at the highest snapshot
  rate, so no stream can make it late.
* The BIST fail bits of the top level are always 0, because the kit's memory
  models have no faults. Fault detection is checked in ``tests/unit/infra``
  and by ``check-bist``.
* The bench runs have not yet been run on the synthesized or the final
  netlist, from random starts (the sign-off's gate-level simulation).
* Scan shift is not simulated in RTL, where no chain exists yet. Only
  ``check-scan`` covers it, and clock gates opened by ``scan_en`` are never
  exercised in functional use.
* Simulation has no delays, so metastability at the clock crossings is not
  simulated. The crossings are covered by their constraints.
* The drop counters at 0xFFFF and ``BLOCKS`` and the report number at their
  wrap are not reached at the top level, whose runs are too short. Three
  lanes are tested in the unit tests only.
* A reset or a stop during initialization or during BIST is not driven.
* Power (R8) is estimated, not verified, and timing is left to the flow.
