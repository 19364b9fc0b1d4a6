Placement runs
==============

Both runs ran ``make place`` (synthesis, floorplan, scan flops, power grid,
global placement, repair of slew, capacitance and fanout, setup repair on
the worst paths, legalization) and timed the placed database at the slow
corner (1.08 V, 125 C) with the SDC of each mode, 5% derates, 0.2 ns setup
and 0.05 ns hold uncertainty and ideal clocks. Overflow and DRC are not
measured before global routing.

=============== ========= ========= ========= ========= ========== ========== ===========
Run             Commit    WNS func  WNS mbist TNS func  Hold       Instances  Utilization
=============== ========= ========= ========= ========= ========== ========== ===========
placement_trial 4e45a4d   -2.094    -2.094    -394.8    -0.746     99,815     51.5%
placement_final 510e573   -1.730    -1.730    -221.2    -0.741     99,798     51.5%
placement_ci    1e018ec   -0.235    -0.235    -0.874    -0.746     99,886     47.7%
=============== ========= ========= ========= ========= ========== ========== ===========

Trial
-----

The worst paths of the trial, by unit (``timing_func_units.rpt``)::

    unit        failing  worst   stages  worst path
    u_tracker       562  -1.229      15  control_operand[9]_reg/Q -> addend_value[13]_reg/D
    u_resolver      276  -2.094      42  g_lane[0].u_mac.final_column_reg/Q -> g_lane[0].u_mac.q2_re[12]_reg/D
    u_covariance     30  -1.222      15  u_mbist.bist_expect_reg/Q -> u_lane1.u_ram_im.fail_reg/D
    u_config          1  -0.044      24  u_ingress.head[92]_reg/Q -> steering_refused_count[7]_reg/D

Three causes were fixed in the RTL. The resolver's column select fanned out
through ten buffers (2.6 ns) into the final adder and saturation: the
finished column now has its own registers and the sum is registered before
scaling (e2b0377). The tracker's operand target field drove the 56-bit addend
multiplexer: it is now decoded a cycle earlier into registered one-hot
selects (8cfe2e8). The BIST compare and expected bit crossed the die into
every wrapper's compare in one cycle: each wrapper now registers them
(402f520).

Final
-----

::

    unit        failing  worst   stages  worst path
    u_resolver      224  -1.107      37  u_multiplier.shift_stage[0][9]_reg/Q -> u_multiplier.accumulator[65]_reg/D
    u_mbist          34  -0.860      13  u_rst_core.stage2_reg/Q -> u_mbist.bist_compare_reg/RESET_B
    u_tracker       326  -1.730      15  addend_select[2]_reg/Q -> addend_value[36]_reg/D
    u_covariance     60  -1.019      38  u_lane1.column_re[5]_reg/Q -> u_lane1.product_rr[23]_reg/D
    u_config         18  -0.254      15  u_ingress.head[88]_reg/Q -> bad_packet_count[8]_reg/D

The resolver's and the BIST compare's paths are gone, and TNS fell from -395
to -221 ns, but the tracker's worst path moved only to the new one-hot
selects. Its cells are weak and far apart::

    u_tracker.cell_13726/Y (sg13g2_a221oi_1)   cap 0.101 pF  slew 2.003 ns  delay 1.324 ns
    u_tracker.cell_13730/Y (sg13g2_nand4_1)    cap 0.091 pF  slew 1.827 ns  delay 2.233 ns

so the 21-input AND-OR of the addend spans half the die, and the setup repair,
which the flow limits to the worst paths, did not resize it. The lanes'
12 x 12 multiplier runs in one cycle after a column register whose fanout
takes 3.5 ns of buffers. The reset reaches the mbist and tracker flops
through an unbuffered tree (recovery, -0.86 ns), which the clock-tree stage
buffers.

Open, for the next run: pipeline the tracker's addend selection and MAC
(an extra MAC stage), duplicate the lane column registers and split the lane
multiplier over two stages, register the resolver multiplier's shift stage,
repair setup on every failing endpoint with slew repair first, and buffer the
reset tree. The hold misses (-0.74 ns) are the macros' input hold times,
which the hold repair after the clock tree must cover (about 1,500 buffers).

Placement in CI
---------------

Run ``placement_ci`` is ``make ci`` from a clean clone of 1e018ec. The flow
now keeps the synthesizer's sized buffers (stripping them and letting
repair_design rebuild from the smallest buffer left about ten times the
negative slack), times placement with the mbist constraints, which cover
every functional path and the BIST engine's, places at density 0.70 and
repairs setup in two passes, the worst endpoint first and then all of them,
with legalization after each. The outline now counts the buffers and the
expected 17.5% growth, so utilization is 47.7% at placement::

    unit        failing  worst   stages  worst path
    u_tracker         6  -0.235      43  multiplier_first[5]_reg/Q -> product_sum[34]_reg/D
    u_resolver        2  -0.074      12  u_power_slow.expect_local_reg/Q -> g_steer[3].u_steer.fail_reg/D

WNS of -0.235 ns meets the -0.36 ns bar in both modes. The resolver path is
left by synthesis merging the per-wrapper BIST expect registers across
wrappers, which undoes their local registering; they need a keep attribute.

The instance count, 99,798 (99,886 in ``placement_ci``), is three times the planned 32,000 (see
``synthesis_lanes.rst``), and the core grew to 4.78 mm2 to keep 51.5%.

The picture ``runs/placement.png`` is drawn from the ``placement_ci`` database by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``, with the
cells coloured by the unit in their names.

The placed-design check (``scripts/check_placement.tcl``) passed
utilization, outline, macro arrangement, keep-outs, pin sides, tap pins and
layers on this database; scan chains are not stitched yet. ``signoff run
--early`` on it passed sdc, constrained and exceptions in every mode.
