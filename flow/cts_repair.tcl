# Clock tree repair

source flow/settings.tcl
source flow/common.tcl

open_stage_corners cts_tree
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# Buffer the test and reset nets before any constraints are read
# Under case analysis the resizer leaves constant nets alone, and scan_en
# reaches 12,222 pins. Without constraints it builds their buffer trees to
# the kit's fanout limit. With no clock defined it takes the built tree for
# plain nets too, and once strung chains of its smallest buffer into a
# cloned gate's branch (1.1 ns slews, 2 ns of extra insertion at the ingress
# registers), so the clock network is held untouched meanwhile.
source flow/clock_gates.tcl
set clock_nets [clock_network_nets $block {clk desp_clk}]
puts "Clock network: [llength $clock_nets] nets held during the constraint-free repair"
foreach net $clock_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Read the functional constraints
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_mode mbist
estimate_parasitics -placement

# Buffer the desp_clk wire to the multiplexer beside the root
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup on every failing endpoint, then hold at both corners
# With the worst path of each group alone in view (-repair_tns 0), the
# seventh run's tree left 66 endpoints failing by up to 0.484 ns here and
# the worst path's buffers unsized. On the tree without the builder's delay
# buffers every failing endpoint took 10 minutes (808 at the start) and
# left one at -0.005 ns. (With 700 failing endpoints, on the earlier trees,
# one pass had taken longer than 25 minutes.)
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns $setup_repair_tns -max_passes $setup_repair_passes
# Rebuffer chains are pure delay on the paths they sit on (flow/common.tcl)
remove_rebuffer_chains $block
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage cts_mbist
