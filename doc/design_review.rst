Modbury-SST design review
=========================

The plan was reviewed twice by reading, against the requirements, before any
design work: once for ordinary operation, limits, errors, mode changes and
budgets (R1 to R15), and once more for the cases S1 to S6. Each row gives the
failing case that the review showed, its severity, the change made, and the
test or run that shows the change works. A bare name such as ``acquisition`` is a run of the
top-level testbench (``+test=acquisition``). Other entries name a test
function, a test folder, a file or a run record.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reset leaves every memory unknown. The first gather reads a bank that was never written, a G made of garbage passes the floor, garbage W is published, and the power averages start from power-up contents, so reports depend on the start state.
     - serious
     - ``run`` starts an initialization pass (W = e1, e2, C = 0, power memories cleared). A history flag lets the tracker work only on a block accumulated after the pass, and the resolver sweeps only after the first publish.
     - ``acquisition`` and ``resets`` (reports from reset to the third compared with the model); gate-level runs from random starts not yet run
   * - R2
     - BIST leaves solid data in every memory, so W = 0, a fixed point of the update, and the steering table is lost. Steering writes during BIST would be silently lost, since the macro ignores its functional port while ``BIST_EN`` is high.
     - serious
     - BIST starts only while stopped, steering writes are refused and counted during BIST, ``run`` after BIST repeats the initialization pass, and the table must be reloaded.
     - ``bist`` (BIST, refused steering write and ``run``, reload, reports equal to the model)
   * - R3
     - BIST starts while stopped, when every unit clock gate is off, so the capture registers and fail flags see no clock and every memory reads as passing. A ``BIST_CLK`` on another net would also time the output from the wrong pin.
     - serious
     - A registered ``bist_active`` opens the gate of every unit that holds a wrapper, and ``BIST_CLK`` shares the ``CLK`` net.
     - ``bist``; ``tests/unit/infra`` (a stuck cell in each wrapper kind flags only that memory); BIST on the final netlist not yet run
   * - R4
     - A reset of one domain breaks the async FIFO. With ``rst_n`` asserted in traffic, ``tready`` stays high for up to three ``desp_clk`` edges and beats are lost. With ``desp_rst_n`` asserted at write pointer 5 (Gray 0111) the core can sample 0100 and read stale entries, shifting every later snapshot.
     - serious
     - ``rst_n`` resets the link on both sides at once. ``desp_rst_n`` leaves the pointers alone and runs a request and acknowledge handshake with the core (see S4).
     - ``resets``, ``link_reset``; ``tests/unit/ingress`` (150 random resets of each kind with a FIFO protocol check)
   * - R5
     - The write-side gate opens one edge after ``tvalid`` while ``tready`` is already high, so the first beat after reset or a long idle is taken with no clock at the FIFO: a lost configuration beat or a snapshot shifted by one beat.
     - serious
     - Each FIFO entry has its own clock gate, enabled by the write handshake.
     - ``config``, ``resets`` (a write held through the release takes effect)
   * - R6
     - Direct-path weights w = p1 w1 + p2 w2 are the conjugate of the projection. With w1 = e0, w2 = e1 and a = (1, j)/sqrt 2 they give w^H a = 0, a null on the direct ray.
     - serious
     - w = conj(p1) w1 + conj(p2) w2.
     - ``test_weights_keep_direct_ray`` in ``tests/model``; ``acquisition`` compares the weights with the model
   * - R7
     - A steering write scheduled in the resolver's turnaround cycles never completes, ``tready`` falls, and the register write that would stop the block waits behind it: deadlock.
     - serious
     - Steering writes complete in any cycle while stopped, and are dropped and counted otherwise.
     - ``modes``
   * - R8
     - Tracking differs from acquisition only in the resolver, which then saves about 74% of its power. The 80% target needs the resolver at 27% of the acquisition power, and first estimates put it near 20%, so tracking lands at 85 to 88%.
     - serious
     - Left open as the largest risk. The power that does not change with mode is cut, and the ratio is estimated on the synthesized netlist. The target is not relaxed.
     - ``make check-power-ratios`` on run ``eco_sixth`` (routed netlist, extracted parasitics, windows of three whole blocks): tracking 79.8% and idle 10.8% of acquisition, which pass, on run ``clean_seventh`` tracking 80.1% (open, ``runs/seventh_pass.rst``) and idle 10.9%, on run ``clean_ninth`` tracking 80.3% (open, ``runs/ninth_pass.rst``) and idle 11.3%, on run ``eco_tenth`` tracking 80.4% (open, ``runs/tenth_pass.rst``) and idle 11.3%, on run ``clean11`` tracking 80.3% (open, ``runs/eleventh_pass.rst``) and idle 11.4%, and on run ``clean12`` the same (``runs/twelfth_pass.rst``); zero-delay activity leaves glitch power out (``runs/sixth_pass.rst``; estimates on synthesized netlists in ``runs/power_estimate.rst``)
   * - R9
     - The planned macro row was wider than the core, and the cell area left out the scan flip-flops and the 15 to 20% that the tree and repairs add, so final utilization would be about 57%.
     - serious
     - Core sized from the final cell area. The plan gave about 3.3 mm2 (2,150 x 1,536 um) with 160 um edge strips; the netlist came out three times larger, and the outline was fixed at the RTL freeze from the routed cells and macros at 52% (core 2,740.80 x 1,958.04 um, die 5.427 mm2), held as numbers in the flow's settings. The macro columns back onto the west and east core edges with no edge strips, which routing needed (``runs/second_pass.rst``).
     - ``runs/placement.rst``, ``runs/second_pass.rst``, ``runs/sixth_pass.rst``; ``scripts/check_placement.tcl`` (outline equal to the settings, utilization at most 52% before the tree)
   * - R10
     - Read row by row, the gather waits on one lane at a time, and the update does not finish by the block boundary, so the basis never changes.
     - minor
     - Per-lane read queues with two rows in flight, so both lanes serve the gather in every spare cycle.
     - ``acquisition`` and ``tracking`` (``STATUS.late`` stays 0); ``tests/unit/tracker`` (update ends in slot 36 to 38 of 64)
   * - R11
     - At L = 3, slots of 50 cycles miss 136/3 + 4 = 49.33 cycles.
     - minor
     - Slots of 49, 49 and 50 cycles.
     - ``tests/unit/covariance`` at LANES = 3 (slots of 49, 49 and 50 cycles)
   * - R12
     - The macros' input hold times need about 1,500 hold buffers that the cell estimate and the channels left out.
     - minor
     - Launch registers inside the wrappers, hold buffers in the budget.
     - hold repair after the tree, on the global routes and on the extracted layout: 3,741 and 69 (shift), 99 and 2, and 24 and 2 hold buffers in run ``eco_sixth`` (``runs/sixth_pass.rst``); 3,022, 54 and 18 in ``eco_fourth``, whose fast-corner hold passed sign-off (``runs/fourth_pass.rst``)
   * - R13
     - March C- on both ports of a two-port macro in lockstep writes one word from two ports in one cycle, which the macro does not arbitrate.
     - minor
     - Port A first, then port B.
     - ``tests/unit/infra`` (port-B faults found only in the port-B pass); ``bist``
   * - R14
     - Only the Gray pointers had a bound. The FIFO words and the reset notices cross too, and clock groups would drop every bound.
     - minor
     - Every crossing gets ``set_max_delay -ignore_clock_latency`` and a hold false path.
     - ``constraints/common.sdc``; ``signoff --early`` (constrained, exceptions)
   * - R15
     - ``BIST_EN`` has no timing arcs in the macros' Liberty, so its arrival is never checked against the one-cycle guard.
     - minor
     - ``set_max_delay`` of one period from the ``bist_enable`` register to the ``BIST_EN`` pins.
     - ``constraints/mbist.sdc``; ``signoff --early`` in the mbist mode
   * - S1
     - Two rays with orthogonal steering vectors, the direct one ten times stronger: W converges to a basis of the plane that holds both, so the projected power is 16 at both peaks and a split taken from it reads 50:50. Doubling every sample leaves W and the projections unchanged, so the reported powers carry no signal level.
     - serious
     - G is published with W, and the ray powers are solved as the diagonal of B^-1 G B^-H on a fixed scale, smoothed and reported with their split.
     - ``test_path_powers_ratio_and_scale`` in ``tests/model`` (10:1 reads 10.55:1, doubled samples give 4.000 times the power); ``acquisition`` compares the powers with the model
   * - S2
     - After reset the block is stopped while the despreader streams. If snapshot beats were held, two snapshots and eight beats fill the buffers, ``tready`` falls, and the steering and ``run`` writes wait behind beats that only ``run`` would release.
     - serious
     - Snapshot beats are accepted and dropped while stopped, initializing or in BIST; accumulation starts on a snapshot boundary after initialization.
     - ``stream`` (more than ten snapshots before ``run`` never stall the stream)
   * - S3
     - ``rst_n`` alone in the middle of a snapshot: the despreader continues with beat 2, which the assembly takes as beat 0, and every later snapshot mixes two sampling instants with its elements rotated.
     - serious
     - ``tlast`` marks the fourth beat. A snapshot is kept only if ``tlast`` comes on exactly its fourth beat; otherwise it is dropped, counted, and the count restarts after ``tlast``.
     - ``stream``, ``resets`` (a snapshot cut by the core reset); ``test_tlast_realignment`` in ``tests/model``
   * - S4
     - ``desp_rst_n`` cleared core-side assembly registers asynchronously while the lanes ran, so the snapshot in use turned to zero part way through a slot, and a clear near a ``clk`` edge could leave the slot control metastable.
     - serious
     - ``desp_rst_n`` reaches the core only through a synchronizer. The core drops the partial snapshot and empties the FIFO in its own clock and acknowledges; the write pointer is never cleared by it.
     - ``link_reset``; ``tests/unit/ingress`` (the hold buffer survives ``desp_rst_n``)
   * - S5
     - Case analysis fixing the BIST state in both the functional and BIST modes leaves ``bist_active`` constant, so the paths from it to the clock gates and the ``BIST_EN`` bound are never timed.
     - serious
     - The mbist mode sets case values only on ``test_mode`` and ``scan_en``.
     - ``constraints/mbist.sdc``; ``signoff --early`` in the mbist mode
   * - S6
     - Eight register reads with ``m_axis_tready`` low: the answers do not fit the egress, and the plan's rule that configuration never stalls would drop them, while a host waits for every answer.
     - serious
     - A register read waits at the head of the FIFO until the egress has room for its answer; only writes never stall.
     - ``backpressure`` (twelve reads while ``m_axis_tready`` is low all answered in order)
