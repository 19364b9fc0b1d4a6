# Route the ECO database again from its global routes
#
# Reads eco_shift.odb, whose global routes the incremental router of both
# repair sessions brought up to date, takes every signal wire off, fills the
# rows again and routes the whole layout from the guides, with the same
# antenna rounds as flow/drt.tcl.
#
# Routing only the touched nets did not converge in eco_third: the router
# cannot read back its own wiring where it meets an off-grid macro pin
# (DRT-1010), and with those nets' wires taken off as well it laid new
# wires over the kept ones (1,082,382 violations after the first pass).
# Routed from the guides, the same database reached 0 violations in 33
# minutes on eight threads (eco_full_trial, runs/third_pass.rst).

source flow/settings.tcl
source flow/common.tcl

open_stage_corners eco_shift
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set readable_routes [grt::have_routes]

# Take every signal wire off
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Wires taken off $destroyed nets"

# Route globally again when the ECO's global routes did not come back
# On clean_eighth eco_shift.odb held guides on every net that has pins to
# join (97,145 of 97,482), but the global router read no routes from it
# (grt::have_routes 0) after the two incremental sessions, where clean_seventh's
# read them; the cause was not found. The layout is then routed globally
# again from the ECO's placement once every wire is off (with wires on, the
# global router takes a net as routed), with the global-route stage's layer
# adjustments, and stops on overflow as that stage does.
if {!$readable_routes} {
  puts "The global routes of eco_shift.odb are not readable; routing globally again"
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete -force $flow_dir/eco_congestion.rpt
  global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $flow_dir/eco_congestion.rpt -allow_congestion -verbose
  if {[file exists $flow_dir/eco_congestion.rpt] && [file size $flow_dir/eco_congestion.rpt] > 0} {
    error "global routing of the ECO database overflows; see $flow_dir/eco_congestion.rpt"
  }
  if {![grt::have_routes]} {
    error "the global routes are missing after routing eco_shift.odb globally again"
  }
}


# Fill the rows again; the repair took the fill out
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route, then repair antennas in rounds
set route_options [list -output_drc $flow_dir/eco_violations.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {![check_antennas]} {
    break
  }
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $flow_dir/eco_antenna.rpt
save_stage eco
