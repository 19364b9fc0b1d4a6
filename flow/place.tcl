# Placement

source flow/settings.tcl
source flow/common.tcl

open_stage pdn
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Time with the BIST mode's constraints
# They differ from the functional ones only by leaving the BIST engine free,
# so they time every functional path as well as the engine's own.
read_mode mbist
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Place globally
# Timing-driven placement stays off, because its buffering stops with
# RSZ-2008 on this netlist.
set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
# Pad the cells for the global placer only
# The detailed placer crashed (signal 11) with the padding still set.
set_placement_padding -global -right $place_padding_sites
global_placement {*}$options
set_placement_padding -global -right 0

# Stitch the scan chains by location
source flow/scan_chains.tcl
stitch_scan_chains $block $scan_chains $scan_column_width

# Buffer the ports
# buffer_ports leaves out inputs held by case analysis, which switch in the
# test modes, so those get their buffer by name.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {test_mode scan_en} {
  set loads [[$block findNet $port] getITerms]
  set buffer [expr {[llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
  if {![string match sg13g2_buf* $buffer]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name input_buffer_$port
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legalize
detailed_placement

# Buffer the long nets of single-size gates
# On the placed netlist of the fourth run this took WNS from -1.26 to
# -0.54 ns before any setup repair (runs/fifth_pass.rst).
buffer_weak_drivers $block $weak_driver_hpwl $weak_driver_buffer
detailed_placement

# Repair setup, the worst endpoint first and then all of them
# The second pass took the total negative slack from 41 ns to 6 ns after the
# first had settled the worst paths.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# Take out the rebuffer chains, and repair again without buffering, which
# would string new ones
if {[remove_rebuffer_chains $block] > 0} {
  detailed_placement
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence $setup_repair_sequence
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every supply pin of the new cells is on its rail
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are unconnected"
}

# Report area
report_design_area
set out [open $flow_dir/place_area.rpt w]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out [format "core_um       %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "core_mm2      %.4f" [expr {$core_area / 1e6}]]
puts $out [format "cells         %d" $cells]
puts $out [format "cell_mm2      %.4f" [expr {$cell_area / 1e6}]]
puts $out [format "macro_mm2     %.4f" [expr {$macro_area / 1e6}]]
puts $out [format "utilization   %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $out

save_stage place
