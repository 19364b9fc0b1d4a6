# Flow settings

# Design
set design modbury_sst
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads 4

# Kit views
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# The memories are characterized at -55 C for the fast corner, the cells at -40 C
set corner_views {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   macros typ_1p20V_25C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}

proc liberty_files {corner} {
  global kit_dir macro_masters corner_views
  set views [dict get $corner_views $corner]
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views cells].lib]
  foreach master $macro_masters {
    lappend files $kit_dir/sg13g2_sram/lib/${master}_[dict get $views macros].lib
  }
  return $files
}

proc macro_lefs {} {
  global kit_dir macro_masters
  return [lmap master $macro_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]
}

# Synthesis
set clock_period_ps 7142
set abc_driver sg13g2_buf_4
set abc_load_ff 6
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 3
# Keep every RTL flip-flop and its name (register arrays mapped as written,
# state encodings kept), so that the rtl check pairs each register
set keep_register_names 1

# Floorplan
set remove_synthesis_buffers 1
# The outline of the specification (doc/specification.rst, Floorplan): at
# the RTL freeze the routed design held 1.835 mm2 of cells and 0.958 mm2 of
# macros, so the core at 52% utilization is 5.371 mm2, and at 1.4 to 1 it is
# 2,740.80 um (a whole number of five-site steps) by 1,958.04 um (518 rows).
# Fixed here, the die, the pins and the grid's tap points stay put from run
# to run; the floorplan reports the estimated utilization against it.
set core_width 2740.80
set core_height 1958.04
set utilization 0.52
# Measured on the first pass: cells grew 25% from the synthesized and scan
# area to the clock-tree database (runs/first_pass.rst), and routing repair
# and antenna diodes add a little more. Used only for the estimate.
set growth_after_placement 1.26
set site CoreSite
set site_width 0.48
set row_height 3.78
set die_margin_x 4.8
set die_margin_y 7.56
set bus_channel 120.0
set macro_halo 10.0
set min_channel 60.0
set bus_stage_height 120.0

# Routing layers and tracks
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pins
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# Power grid
set rail_width 0.44
set top_strap_width 6.0
set top_strap_spacing 6.0
set top_straps_per_tap 6
set tap_strap_width 12.0
set tap_strap_spacing 6.0
set tap_pin_height 12.0
set macro_strap_width 4.0
# Metal5 straps per rail along the centreline: 24 mA each way at the
# technology LEF's 2 mA/um
set tap_band_straps 12
set tap_band_width 1.0
set macro_strap_spacing 4.0
set macro_strap_pitch 20.0

# Placement
# The clock tree, its repairs and the hold buffers raised bins of the band
# along the centreline from 70% to over 95%, and global routing no longer
# converged there. A lower target and one site of padding on each cell leave
# that room.
set place_density 0.60
set place_padding_sites 1
set timing_driven 0
set scan_chains 8
set scan_column_width 40.0
# Gates that come in one drive strength get a buffer on nets of this
# half-perimeter (um) and more
set weak_driver_hpwl 150.0
set weak_driver_buffer sg13g2_buf_4
# Setup repair after the rebuffer chains are taken out: no buffering move,
# which strings them
set setup_repair_sequence "unbuffer,sizeup,swap,clone"

# Clock tree
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
# Longest clock wire between two tree cells (um)
set clock_max_wire 400
set unit_gate_pattern {^u_[a-z_]+(\.u_lane[0-9]+)?\.u_cg\.u_icg(_clone_[0-9]+)?$}
set root_sink_pattern {^(u_[a-z_]+(\.u_lane[0-9]+)?\.u_cg\.u_icg(_clone_[0-9]+)?|u_desp_clk_mux\.u_mux)$}
set unit_gate_spacing 6.0
set clone_region 150.0
set clone_min_sinks 4
# Regions by which the unit gates are cloned (um), and the fewest sinks of
# one clone: about a quarter of the core's height, so that no clone's
# subtree spans much more than 500 um
set unit_clone_region 500.0
set unit_clone_min_sinks 8
# A clock-gate output wider than this gets a buffer beside the gate
set gate_drive_span 100.0
# Farthest the tree builder may move a clock gate (um); one moved farther
# goes back to its place (restore_clock_gate_places, flow/clock_gates.tcl)
set clock_gate_move_limit 100.0
# The kit's Liberty fanout limit, which binds the clock tree too
set clock_max_fanout 8
set hold_margin 0.05
# Branch balance after the tree (trim_clock_tree and balance_clock_tree in
# flow/clock_gates.tcl). The target is this quantile of the registers'
# arrivals. Branches later than the target by more than the tolerance lose
# the tree builder's delay buffers that serve them alone, counted at the
# trim step each; then buffers of the balance cell are strung at the input
# of every branch whose registers all arrive earlier than the target, each
# pass assuming its step per buffer, the first the larger so that none
# overshoots. Trial on cts_sixth's tree (estimate, func, slow corner):
# -0.302 ns, TNS -22.32 ns and 3,741 hold buffers as built; -0.310 ns,
# -10.95 ns and 2,826 with the median as target; -0.484 ns, -7.89 ns and
# 2,308 with the 90th percentile, where the unit gates' enable paths,
# which end at the top of the tree, lost what their registers gained.
set clock_balance_buffer sg13g2_buf_4
set clock_balance_quantile 0.5
set clock_trim_step 0.2
set clock_balance_tolerance 0.1
set clock_balance_steps {0.25 0.15}
set clock_balance_max_chain 8
set clock_balance_skip u_desp_clk_mux.u_mux
# The ingress clock multiplexer, whose output is driven through a buffer
# beside it like a clock gate's (buffer_clock_gate_outputs). Trial on
# clean_ninth's placement, global-route estimate in shift: the mux output's
# slew from 0.473 to 0.109 ns, the ingress registers 0.27 ns earlier
# (u_ingress.g_entry[2].beat[96]_reg 3.885 to 3.615 ns), hold at
# u_ingress.write_pointer[1]_reg/D from s_axis_tvalid 0.20 to 0.54 ns
set clock_mux_pattern {^u_desp_clk_mux\.u_mux$}
# Whether the registers that enable the unit gates stay early in the
# balance. They did while the unit gates stood beside the root, at the top
# of the tree. Since the gates are cloned by region (bc2506b) their clones
# sit 1.2 to 1.5 ns into the tree, and the 45 enablers, clocked at about
# 1.45 ns on the ungated branch, launched into registers arriving up to
# 4.3 ns: clean_ninth's hold repair strung 2.1 to 2.8 ns of delay cells
# after u_ingress.snapshot_valid_reg and u_covariance.u_lane0.reading_reg
# (setup -1.941 and -1.260 ns at sign-off), and u_egress.skid_valid_reg
# stood 0.788 ns ahead of the mean of clk's port registers (0.5 allowed).
# Balanced with the rest on a trial on clean_ninth's placement, clk's port
# registers came within 0.25 ns of their mean at the end of the tree stage
# (setup -0.048 ns), but global route ended at -1.36 ns (TNS -49.90)
# against clean_ninth's -0.45 ns (-0.725 against -0.498 ns before its
# hold repair): that repair, which still puts its cells at the driver,
# strung up to 1.5 ns cells on the worst paths
# (u_tracker.u_basis1.write_data_launch[25]_reg, -1.597 ns on the
# placement estimate). They stay early until those stages repair hold at
# the pins as the ECO does (runs/tenth_pass.rst).
set clock_balance_keep_enablers_early 1
# How far ahead of the balance target the port registers among those
# enablers may stay (placement estimate; balance_clock_tree). Trial x32 on
# clean17's placement: with every enabler kept early,
# u_egress.m_axis_tvalid_reg sat 0.650 ns ahead of clk's port-register mean
# on the global routes of the tree stage, and routed arrivals there run
# about a quarter later than those estimates.
set clock_balance_port_lead 0.3
# Clock-pin slew at the slow corner above which the ECO splits a clock net:
# sign-off's 150 ps at typical, at the slow cells' 1.5 times and less 10%
set clock_slew_bar 0.20
# On the extracted layout: eco_fifth's repair at 0.05 ns left two steering
# memory inputs 15 ps short at sign-off's fast corner
set eco_hold_margin 0.08
# Buffer that the ECO puts beside an output over its capacitance limit
set heavy_output_buffer sg13g2_buf_8
set setup_repair_passes 100
# Share of the failing endpoints that setup repair works on after the tree
# and in the ECO (percent); global routing repairs the worst alone
set setup_repair_tns 100
set hold_buffer sg13g2_dlygate4sd3_1

# Routing
# Global-route capacity kept free on each layer for pin access. 0.65 on
# Metal2 and 0.5 on Metal3 needed 42 extra iterations against congestion
# (9 min 51 s) in grt_third and detoured 611 clock nets to more than twice
# their span; 0.45 and 0.3 needed 15 (1 min 56 s), with 507 such clock
# nets and 4% less wire (trial grt_adjust4 on the same database). Metal5
# carries no pin access and keeps 0.05: at 0.15, clean14's placement left 46
# edges over by one track after 60 iterations, 56 of the 105 overflow on
# Metal5 and most of it where the covariance lanes' gather bus enters the
# tracker (x 600 to 900 um, y 700 to 1,200 um); at 0.05 the same database
# routed without overflow after 21 iterations (trial grt_metal5)
set routing_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
set congestion_iterations 60
set antenna_diode sg13g2_antennanp
# eco_sixth's three rounds left 80, 10, 2, then 1 net; the margin asks for
# diodes on nets just under the limit too, since the next routing round
# changes their wires
set antenna_iterations 5
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64

# Wire parasitics
# Per micron, in kilohm and picofarad, at the typical corner. The layer and
# cut values are fitted by scripts/fit_wire_rc.py to the typical extraction
# of run route_third (90,819 nets, the kit's rules as sign-off runs them);
# the per-micron model that placement and the tree use takes the fit's
# all-in figures for nets of 200 um or more, whose capacitance is raised by
# a tenth from routed wire to the Steiner length that the model sees. The
# earlier values, correlated on a placed design, put Metal5 at 0.086 fF/um
# where extraction reads 0.198, and a cut at 2 ohm where it reads 20.
set signal_wire_rc {1.17e-03 1.96e-04}
set clock_wire_rc {1.17e-03 1.96e-04}
set layer_rc {
  Metal2 {5.170e-04 1.294e-04}
  Metal3 {4.435e-04 1.590e-04}
  Metal4 {4.372e-04 1.684e-04}
  Metal5 {4.377e-04 1.980e-04}
  TopMetal1 {9.807e-06 1.214e-04}
}
set via_resistance {Via1 2.17e-02 Via2 1.88e-02 Via3 1.96e-02 Via4 2.02e-02 TopVia1 3.40e-03}
# Capacitance at each corner against the typical, as sign-off scales its
# extraction
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
# Slew and capacitance are repaired to this percentage below their limits,
# for what the wire models still miss (route_third had 512 slew and 251
# capacitance misses at sign-off after a repair to the limits)
set repair_slew_margin 20
set repair_cap_margin 20
# On the extracted layout the whole design is routed again afterwards, and
# in eco_sixth a repair buffer that the ECO left under 240 fF read 316.8 fF
# (limit 300) and a memory input 0.86 ns (limit 0.595) on the new routes
set eco_slew_margin 30
set eco_cap_margin 30
# Memory inputs whose slew reads over this after the ECO's repairs get a
# buffer in front of the pin: 60% of the memories' Liberty limit at the
# slow corner (0.5952 ns)
set macro_pin_slew_bar 0.36
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# ECO
# Settings that only the ECO stage reads (flow/eco_hold.tcl). The clock-net
# split there reads this bar, not the Clock tree section's clock_slew_bar.
# Clock-pin slew at the slow corner above which the ECO splits a clock net:
# sign-off's 150 ps at typical, at the ratio of slow to typical slew on
# routed clock nets and less 10%. Wire slews do not scale with the cells:
# in clean_seventh u_resolver.steering_data_hold[53]_reg/CLK read 0.194 ns
# at slow and 0.153 ns at typical (1.27 times) and failed sign-off, under a
# bar of 0.20 ns that took the cells' 1.5 times.
set eco_clock_slew_bar 0.17
# Passes of design repair and memory-input buffers after the hold repair:
# each buffer loads the net that it joins, so the next pass reads the
# nets again
set macro_input_passes 3
# Setup repair moves in the ECO, whose global routes are updated
# incrementally: no buffer removal, which stopped the repair with GRT-0703
# (a pin with no route segment) on a trial on clean_seventh's drt
set eco_setup_repair_sequence "sizeup,swap,buffer,clone,split"
# Setup slack that the ECO's repair leaves on every endpoint, for the
# routing session, which routes every net again from the guides, and for
# the nets that the ECO makes or changes, which it reads on the placement
# estimate. On eco_tenth's database, the ECO's view with those nets
# estimated read -0.90 ns where sign-off read -1.109 ns on the same worst
# path; the estimate read a median 0.93 of the extracted capacitance on
# 50,866 nets, and up to a sixth of it on nets that routing detoured.
set eco_setup_margin 0.15
# Radius within which the ECO's clock-net split groups slow clock pins, and
# leaves them on the driver: about the reach of one leaf cluster of eight
# registers, well inside the 350 um nets that routing made slow
set eco_clock_slew_radius 60
# Hold cells come off paths whose setup slack is under this bar, all of
# them (no hold margin is asked of what is left), since the hold repair at
# the pins puts back in front of each pin what that pin needs
set eco_prune_setup_bar 0.0
set eco_prune_hold_margin ""
# Hold repair at the failing pins (flow/hold_repair.tcl, in the ECO): the cells with an
# estimate of each one's least delay at the fast corner (ns), of which the
# shortest that covers a pin's lack is taken; the setup slack that a pin
# must keep; the longest chain in front of one pin; and the passes. As
# placed on the trials on clean_ninth's routed database,
# sg13g2_dlygate4sd1_1 read 0.074 ns and sg13g2_dlygate4sd2_1 0.127 to
# 0.176 ns; sg13g2_dlygate4sd3_1 reads 0.19 to 0.44 ns in the earlier ECO
# logs, and buf_1 is an estimate. The session prints the delays as placed.
set eco_load_hold_cells {
  {sg13g2_buf_1 0.04}
  {sg13g2_dlygate4sd1_1 0.07}
  {sg13g2_dlygate4sd2_1 0.12}
  {sg13g2_dlygate4sd3_1 0.25}
}
set eco_load_hold_setup_margin 0.1
set eco_load_hold_max_chain 8
set eco_load_hold_passes 8
