Mutant check and the Yosys reading of the RTL
=============================================

The first run of ``signoff run --only mutants`` stopped before drawing a
mutant::

    error run: with no mutant on, run test=acquisition of modbury_sst_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL at 123295.917 ns: egress beat 0:
    got user 0 last 0 data 0xa500298000000000, expected ... 0xa500148000000000

Swapping the units of the Yosys-written netlist one at a time into the
Verilator build of the RTL isolated the ingress. Its snapshot assembly
wrote each beat with a part-select at a computed offset, which Yosys writes
as a select that starts below bit 0. Yosys and Icarus evaluate it correctly,
but Verilator returns zero for such a select, so beats 1 and 2 of every
snapshot read as zero. The assembly now writes each of its three slots at a
constant offset (1a14ea0). Synthesis itself was not wrong: the netlist of
``runs/power_estimate.rst`` passed the acquisition run at gate level.

After the fix the check passed (commit c636333, 562 s):

=========== ============= ====== ======
Draw        Caught        Score  Bar
=========== ============= ====== ======
all         29 of 30      96.7%  85%
control     18 of 20      90.0%  70%
=========== ============= ====== ======

Mutant 20 (the ingress reset synchronizer's test-mode bypass stuck at 0)
survived the first run and is now caught by the new ``scan_mode`` run.
Three survivors remain, and each is listed as a weakness because no test
at the ports can see it under the specification:

* 30, ``u_tracker.init_busy`` without reset: a reset during initialization
  leaves the pass writing W = (e1, e2) and C = 0, which is what every later
  ``run`` writes again.
* 103, ``block_end && running`` stuck at 1 for the imaginary part of g12:
  the register takes its final value one boundary early, and only the
  reduction after the boundary reads it; after a stop, initialization clears
  it.
* 111, the mbist settle wait inverted: each settle wait is two cycles
  shorter, the March sequence and result are unchanged, and the launch
  registers in the wrappers still keep ``BIST_MEN`` low around ``BIST_EN``.
* 108 of the control draw at 3f1f456 (run ``ci17``), the back-end step of
  ``u_resolver.bin_fresh`` stuck at 1: the flag is then written at every
  back-end step of a bin instead of one step before the bin's first average
  update. It reads the group's first bin, its half, the sweep's kind and
  the previous sweep's record, which hold still through the group's
  back-end (the average memories' addresses read the same ``group_base``
  at those steps), so it selects the same shifts; the mutant is
  equivalent, and no test can see it.

The numbers follow the draw, which changes with the RTL: the settle wait is
111 in ``ci16``'s draw and 112 in ``ci17``'s, ``block_end && running`` 102
or 103.
