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
# Route the ECO's nets globally again when the global routes do not come back
# On clean_eighth eco_shift.odb held guides on every net with pins to join
# (97,145 of 97,482), but the global router read no routes from it
# (grt::have_routes 0) after the two incremental sessions, where
# clean_seventh's read them; the cause was not found. With the routed wires
# still on, the global router takes each wired net as routed and routes only
# the nets that the ECO left without wires (2,261 there), so every other net
# keeps the route that the ECO's extraction read. clean_eighth routed every
# net globally again once the wires were off: the new routes moved the
# parasitics under the ECO's repairs, and sign-off read -1.626 ns of setup on
# 174 endpoints and hold misses at every corner (runs/eighth_pass.rst).
if {![grt::have_routes]} {
  puts "The global routes of eco_shift.odb are not readable; routing the unwired nets globally"
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete -force $flow_dir/eco_congestion.rpt
  global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $flow_dir/eco_congestion.rpt -allow_congestion -verbose
  if {[file exists $flow_dir/eco_congestion.rpt] && [file size $flow_dir/eco_congestion.rpt] > 0} {
    error "global routing of the ECO's nets overflows; see $flow_dir/eco_congestion.rpt"
  }
  if {![grt::have_routes]} {
    error "the global routes are missing after routing the ECO's nets globally"
  }
}
# Every net with pins to join must have guides before the wires come off
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
puts "Nets with pins to join and no guide: [llength $unguided]"
if {[llength $unguided]} {
  error "no global route for [llength $unguided] nets, first [lrange $unguided 0 4]"
}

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
# Nets still over the limit: routed again above the layer of their violation
if {[check_antennas -report_file $flow_dir/eco_antenna_left.rpt]} {
  route_antenna_nets_higher $block [antenna_violations $flow_dir/eco_antenna_left.rpt] $route_options
}
check_antennas -report_file $flow_dir/eco_antenna.rpt
save_stage eco
