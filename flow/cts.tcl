# Clock tree

source flow/settings.tcl
source flow/common.tcl

open_stage_corners place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Build the tree with the shift constraints
# In shift, clk reaches every register, the ingress ones through the clock
# multiplexer, so the tree builder balances them all. With the functional
# constraints it took the multiplexer for a leaf and padded it with 4 ns of
# delay buffers, which left the ingress registers that late in shift.
read_mode shift
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Start the unit clock gates beside the root
# They start in a row in the bus channel just south of the clock pin, where
# no macro stands, so that each unit's gate starts its own subtree at the
# first level. The tree builder then moves each to the head of its subtree.
set core [$block getCoreArea]
set gates {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[regexp $unit_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 6} {
  error "found [llength $gates] unit clock gates on clk"
}

# Put the ingress clock multiplexer in the same row
# In shift it passes clk to the ingress registers, which then sit as deep in
# the tree as the rest. Left at the west pin, it put them 4 ns late in shift,
# and hold repair there broke the functional inputs.
lappend gates [$block findInst u_desp_clk_mux.u_mux]
set centre_x [expr {[$core xMin] + [$core dx] / 2}]
set row_y [expr {[$core yMax] - round(3 * $row_height * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$centre_x + round(($index - ([llength $gates] - 1) / 2.0) * $unit_gate_spacing * $dbu)}]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  puts "Unit gate [$inst getName] at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]"
  incr index
}

# Clone the inferred gates by region and split the root
source flow/clock_gates.tcl
clone_clock_gates $block $unit_gate_pattern $clone_region $clone_min_sinks
# Clone the unit gates by larger regions
# A unit's registers can span the die's height: in eco_eighth the lane-1
# covariance registers lay from y = 161 to 1,620 um, its one gate stood at
# 917 um, and the tree below it ran back and forth through 11 cells to the
# southern registers, which arrived 1.02 ns after the mean of clk's port
# registers (sign-off allows 0.5 ns) and set the largest insertion delay.
# Each clone takes one region's registers and gates, and the root's tree
# reaches it directly. Trial on clean_eighth's placement, to the end of the
# tree stage (placement estimate): clk port registers from 2.15-3.56 ns to
# 2.50-3.27 ns, hold buffers 2,388 to 1,565, setup -0.10 ns either way
# (TNS -0.34 to -0.26 ns), median register arrival 3.04 to 3.12 ns.
clone_clock_gates $block $unit_gate_pattern $unit_clone_region $unit_clone_min_sinks matching
# The root is not split: with the unit gates cloned across the core, the
# registers clocked straight from clk join the same tree as the clones. A
# split buffer left in the gates' row beside the clock pin put the ungated
# branch on a path down to the tree's centre and back up to the row
# (trial on clean_eighth's placement: latest arrival 4.45 ns).
global_connect
detailed_placement

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks.
set gate_places [clock_gate_places $block]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance
restore_clock_gate_places $block $gate_places $clock_gate_move_limit $row_y

# Drive the long gate outputs through a buffer beside each gate
# The tree builder moves each clock gate to the head of its subtree, the
# unit gates too. Held in their row beside the root, the gates left the
# builder 1,300 to 2,200 um to each subtree, and the insertion delay spread
# from 1.1 to 5.0 ns.
buffer_clock_gate_outputs $block $cts_root_buffer $gate_drive_span
split_wide_clock_buffers $block $clock_max_fanout
bypass_macro_delay_chains $block
remove_clock_delay_buffers $block
set macro_clock_drivers [place_macro_clock_drivers $block $macro_halo $row_height]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Buffer the long trunk nets
# The tree left nets of 600 to 1,500 um between buf_16 cells at its top
# (delay and level buffers), whose far pins read up to 214 ps of slew at
# typical before routing, against sign-off's 150 ps.
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
fix_macro_clock_drivers $block $macro_clock_drivers

# Balance the branches on the tree as built
# The tree builder balances on its own wire model, before the gate drivers,
# splits and long-wire buffers above change the branches; the timer reads
# the registers' arrivals on the finished tree. With the builder's delay
# buffers taken out above, early branches get buffers towards the median.
# (trim_clock_tree, which took delay buffers off late branches only, has
# nothing left to take and is not run.)
foreach step $clock_balance_steps {
  estimate_parasitics -placement
  balance_clock_tree $block clk $clock_balance_buffer $step $clock_balance_tolerance \
    $clock_balance_quantile $clock_balance_max_chain $clock_balance_skip \
    [expr {$clock_balance_keep_enablers_early ? $unit_gate_pattern : ""}] 0 $clock_balance_port_lead
  detailed_placement
}
# Balance the ingress registers behind the clock multiplexer among
# themselves: in func they take desp_clk alone, and sign-off holds its port
# registers within 0.5 ns of their mean. The FIFO entries sit behind their
# clock gates and set that mean; the write pointer and tready registers,
# on the ungated branch, arrived 0.711 ns before it on clean15.
set ingress_root [[[$block findInst u_desp_clk_mux.u_mux] findITerm X] getNet]
foreach step $clock_balance_steps {
  estimate_parasitics -placement
  balance_clock_tree $block [$ingress_root getName] $clock_balance_buffer $step $clock_balance_tolerance \
    $clock_balance_quantile $clock_balance_max_chain "" "" 1
  detailed_placement
}
estimate_parasitics -placement
report_clock_latency
save_stage cts_tree
