# Detailed routing

source flow/settings.tcl
source flow/common.tcl

open_stage_corners grt
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {![grt::have_routes]} {
  error "the global routes are missing from grt.odb"
}

set route_options [list -output_drc $flow_dir/drt_violations.rpt -droute_end_iter $route_end_iteration \
  -verbose 1]
detailed_route {*}$route_options

# Repair antennas left by the router
# Diodes need free sites, so the fill is taken out and put back around each
# round.
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas]} {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
# Nets still over the limit: routed again above the layer of their violation
if {[check_antennas -report_file $flow_dir/drt_antenna_left.rpt]} {
  route_antenna_nets_higher $block [antenna_violations $flow_dir/drt_antenna_left.rpt] $route_options
}
check_antennas -report_file $flow_dir/drt_antenna.rpt
save_stage drt
