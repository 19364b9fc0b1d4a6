# Clock insertion delay and port-register spread on the global routes
#
# A probe for judging clock-tree trials before detailed routing, not a
# check: scripts/physical/clock_tree.tcl with its extraction replaced by a
# global route of the stage database (the flow's layer settings) and
# estimate_parasitics -global_routing. The placement estimate does not see
# the detours round the memories, which set the latest arrivals. Used for
# the tree trials of runs/fourteenth_pass.rst; make check-clock-tree on the
# routed database is the check.
#
#   PHYSICAL_ODB=<build/flow/cts_tree.odb> PHYSICAL_DIR=<folder> openroad \
#     -no_init -no_splash -exit -threads 8 scripts/trials/clock_tree_grt.tcl

source flow/settings.tcl
source flow/common.tcl

set odb [expr {[info exists ::env(PHYSICAL_ODB)] ? $::env(PHYSICAL_ODB) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(PHYSICAL_SPEF)] ? $::env(PHYSICAL_SPEF) : ""}]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set max_insertion 3.0

proc stop {message} {
  puts "CLOCK TREE CHECK FAIL: $message"
  exit 1
}

# Read the design at the slow corner
if {![file isfile $odb]} { stop "no database $odb" }
puts "Checking $odb"
define_corners slow
read_kit_libraries
read_db $odb
set block [ord::get_db_block]
read_mode func

# Spoil the clock tree in memory to show that the check fails
# Every buffer between the clock ports and the sinks becomes a delay cell.
proc clock_buffers {} {
  global block
  set found {}
  set nets [lmap name {clk desp_clk} { [$block findBTerm $name] getNet }]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} $master]} continue
      if {[string match sg13g2_buf_* $master]} { lappend found $inst }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}
switch $fault {
  "" {}
  slow_tree {
    set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set swapped 0
    foreach inst [clock_buffers] {
      $inst swapMaster $delay
      incr swapped
    }
    if {!$swapped} { stop "no clock buffer to slow down, the design has no clock tree" }
    puts "Fault: $swapped clock buffers swapped to sg13g2_dlygate4sd3_1"
  }
  default { stop "unknown fault $fault" }
}

set_dont_use $dont_use_cells
set_wire_parasitics
set_layer_parasitics
set ::clock_tree_built 1
foreach net [$block getNets] { if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL } }
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
puts "Parasitics: global-route estimate"
set_propagated_clock [all_clocks]

# Collect the clock sinks
# Flip-flops come from the timer, the memories by pin name, so a memory
# clock that the timer does not count as a register is still measured.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins 0
set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {CLK A_CLK B_CLK}} continue
    if {[$iterm getNet] eq "NULL"} { stop "[$inst getName]/$name is unconnected" }
    set pin [get_pins "[$inst getName]/$name"]
    set full [get_full_name $pin]
    dict set sinks $full $pin
    dict set macro_sinks $full 1
    incr macro_pins
  }
}
puts "Sinks: [dict size $sinks] clock pins, $macro_pins of them on memories"
if {[dict size $sinks] == 0 || $macro_pins == 0} { stop "no flip-flop or memory clock pins found" }

# Measure each sink's latency
# The arrival of the active edge at the pin is its latency, because both
# clocks start at 0 and have no source latency.
set latency {}
foreach {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    stop "no arrival at $name"
  }
  dict set latency $name [list $clock $early $late]
}
puts "Timed: [dict size $latency] sinks with one clock"

# Report the insertion delay by clock and kind
set failed {}
foreach clock {clk desp_clk} {
  foreach kind {flop macro} {
    set lowest ""
    set highest ""
    foreach {name entry} $latency {
      lassign $entry on early late
      if {$on ne $clock} continue
      if {($kind eq "macro") != [dict exists $macro_sinks $name]} continue
      if {$lowest eq "" || $early < [lindex $lowest 0]} { set lowest [list $early $name] }
      if {$highest eq "" || $late > [lindex $highest 0]} { set highest [list $late $name] }
    }
    if {$highest eq ""} {
      puts [format "%-9s %-6s no sinks" $clock $kind]
      continue
    }
    set status [expr {[lindex $highest 0] <= $max_insertion ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} { lappend failed "$clock $kind insertion" }
    puts [format "%-9s %-6s      min %6.3f ns at %s" $clock $kind {*}$lowest]
    puts [format "%-9s %-6s %-4s max %6.3f ns at %s (limit %.1f ns)" $clock $kind $status {*}$highest $max_insertion]
  }
}

# Find the registers on port paths
# Test controls, scan ports and resets are left out, because the functional
# mode holds them or times them as asynchronous.
set excluded {clk desp_clk rst_n desp_rst_n test_mode scan_en scan_in* scan_out*}
set inputs [lmap port [all_inputs] {
  set name [get_name $port]
  if {[llength [lmap pattern $excluded { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
  set port
}]
set outputs [lmap port [all_outputs] {
  set name [get_name $port]
  if {[string match scan_out* $name]} continue
  set port
}]
set clock_pin_of {}
foreach {name pin} $sinks {
  dict set clock_pin_of [string range $name 0 [string last / $name]-1] $name
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  set instance [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $instance]} {
    dict set port_registers [dict get $clock_pin_of $instance] 1
  }
}
puts "Port registers: [dict size $port_registers] from [llength $inputs] inputs and [llength $outputs] outputs"
if {[dict size $port_registers] == 0} { stop "no register found on a port path" }

# Report the port registers about their mean
# Sign-off judges their spread (clocks); each port path is timed from its own
# register's arrival against budgets that count from the mean, so the spread
# is reported here only. Each register counts at the midpoint of its early
# and late arrival, as the port budgets do.
foreach clock {clk desp_clk} {
  set times {}
  foreach name [dict keys $port_registers] {
    if {![dict exists $latency $name]} continue
    lassign [dict get $latency $name] on early late
    if {$on eq $clock} { dict set times $name [expr {($early + $late) / 2}] }
  }
  if {![dict size $times]} {
    lappend failed "$clock port registers"
    puts [format "%-9s ports  FAIL no port register on this clock" $clock]
    continue
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early_name [lindex [lsort -real -stride 2 -index 1 $times] 0]
  set late_name [lindex [lsort -real -decreasing -stride 2 -index 1 $times] 0]
  puts [format "%-9s ports  %d registers, mean %.3f ns, earliest %+.3f ns at %s, latest %+.3f ns at %s" \
    $clock [llength $values] $mean [expr {[dict get $times $early_name] - $mean}] $early_name \
    [expr {[dict get $times $late_name] - $mean}] $late_name]
}

# Judge the results
if {[llength $failed]} {
  puts "CLOCK TREE CHECK FAIL: [join $failed {, }]"
  exit 1
}
puts "CLOCK TREE CHECK PASS"
