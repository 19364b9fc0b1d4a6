# Global routing

source flow/settings.tcl
source flow/common.tcl

open_stage_corners cts
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_parasitics
set_layer_parasitics
set ::clock_tree_built 1
read_mode mbist

# Take the tree's non-default rules off
# The tree builder gave 1,776 clock nets double spacing, and with them the
# router was still removing overflow after 60 extra iterations, then began
# dropping the rules net by net itself.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets clock nets"

# Route globally
# Reports of an earlier run must not stand for this one's
file delete -force $flow_dir/grt_congestion.rpt $flow_dir/grt_incremental.rpt
# Metal2 and Metal3 carry most pin access, so they keep more of their
# tracks free for the detailed router.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $flow_dir/grt_congestion.rpt -allow_congestion -verbose

# Stop on overflow
# The congestion report lists one marker for each overflowing edge, and the
# database is kept for the picture.
set overflow [expr {[file exists $flow_dir/grt_congestion.rpt] ? [file size $flow_dir/grt_congestion.rpt] : 0}]
if {$overflow > 0} {
  save_stage grt_congested
  error "global routing overflows; see $flow_dir/grt_congestion.rpt"
}

# Repair timing on the routed estimate
# The incremental router must be allowed to overflow while the repairs add
# cells, or it stops the repair with GRT-0232 (the option is read anew at
# each global_route call). Overflow left at the end is routed away below.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental -allow_congestion
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 0 -max_passes $setup_repair_passes
# Rebuffer chains are pure delay on the paths they sit on (flow/common.tcl)
remove_rebuffer_chains $block
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/grt_incremental.rpt

# Route again from the start if the repairs left overflow
if {[file exists $flow_dir/grt_incremental.rpt] && [file size $flow_dir/grt_incremental.rpt] > 0} {
  puts "The incremental route overflows after repair; routing again"
  global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $flow_dir/grt_congestion.rpt -allow_congestion -verbose
  if {[file exists $flow_dir/grt_congestion.rpt] && [file size $flow_dir/grt_congestion.rpt] > 0} {
    save_stage grt_congested
    error "global routing overflows after repair; see $flow_dir/grt_congestion.rpt"
  }
}

# Repair hold in the BIST mode, which times the functional paths too
repair_hold_on_routes $block grt_mbist

# Report
report_design_area
save_stage grt_mbist
