# Hand-off views

source flow/settings.tcl
source flow/common.tcl

set view $::env(VIEW)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set views_dir $flow_dir/views
file mkdir $views_dir

# Open the database at one corner
# Every corner has a session of its own, because with several corners loaded
# write_timing_model gives the fast view the slow corner's delays.
define_corners $corner
set ::session_corners [list $corner]
foreach lib [liberty_files $corner] {
  read_liberty -corner $corner $lib
}
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
puts "views: $view of $stage at the $corner corner"

# Netlists and the abstract
if {$view eq "abstract"} {
  write_verilog $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_power.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# Find the routed nets
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "views: $routed routed signal nets"
set spef $views_dir/${design}_$corner.spef

# Estimate the parasitics of an unrouted stage
# This only serves to try the views before routing, never for the final ones.
if {$view eq "corner" && !$routed} {
  if {$stage eq "final"} {
    error "$stage has no routed signal nets"
  }
  set_wire_parasitics
  estimate_parasitics -placement -spef_file $spef
}

# Restore the layer resistances of the technology LEF
# set_layer_rc in the routing stages stores its per-micron estimates in the
# database's layers, and the extractor takes each cut's resistance from
# there, so a via would count a thousandth of its 20 ohms.
if {$view eq "corner" && $routed} {
  set tech [ord::get_db_tech]
  set layer ""
  foreach line [split [read [open $tech_lef]] "\n"] {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
      [$tech findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  puts "views: Via1 [[$tech findLayer Via1] getResistance] ohms, TopVia1 [[$tech findLayer TopVia1] getResistance] ohms"

  # Extract with the kit's rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

  # Scale the wire capacitance to the corner
  # The kit's extraction rules are nominal only. The slow and fast corners
  # take the same spread as the sign-off timing, 12% up and down.
  set capacitance [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $spef
}

# Read the constraints between two reads of the parasitics
# The port budgets are taken from the clock arrival once the tree is built,
# and a load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $spef
set ::clock_tree_built 1
set mode [expr {$view eq "sdc" ? $::env(MODE) : "func"}]
# The timing model leaves out the ports' driving cell
# write_timing_model would count the buffer that the constraints put on each
# input, the clock ports too, into every arc, so that the top would read the
# block's clock-to-output and hold a buffer's delay away from flat timing.
# The model's arcs start at the pin; the top's own driver comes on top. The
# handed-off SDC keeps the driving cell for the block's own timing.
if {$view eq "corner"} {
  rename ::set_driving_cell ::views_set_driving_cell
  proc ::set_driving_cell {args} {}
}
read_mode $mode
if {$view eq "corner"} {
  rename ::set_driving_cell {}
  rename ::views_set_driving_cell ::set_driving_cell
}
read_spef $spef

# Constraints of one mode
if {$view eq "sdc"} {
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  exit
}

# Timing model
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
