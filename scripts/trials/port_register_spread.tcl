# Port-register clock spread of a stage database, at the placement estimate
#
# A probe for judging clock-tree trials before routing, not a check: it
# prints, for clk and desp_clk, the registers reached from the data ports
# (or reaching the outputs) through logic, their clock arrivals at the slow
# corner and how many sit more than 0.5 ns from their mean. Sign-off's
# port_skew item, on the routed and extracted layout, is the figure that
# counts. Used for the tree trials of runs/ninth_pass.rst.
#
#   FLOW_DIR=<build/flow> STAGE=cts openroad -no_init -no_splash -exit \
#     -threads 2 scripts/trials/port_register_spread.tcl
source flow/settings.tcl
source flow/common.tcl
open_stage $::env(STAGE)
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
proc is_reg {inst} { return [regexp {sdf|dfrbp|dll} [[$inst getMaster] getName]] }
set regs [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set n [$bterm getName]
  if {[regexp {^(clk|desp_clk|rst_n|desp_rst_n|scan_|test_mode)} $n]} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set net [lindex $queue end]; set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_reg $inst]} { dict set regs [$inst getName] 1; continue }
    foreach o [$inst getITerms] { if {[$o isOutputSignal]} { lappend queue [$o getNet] } }
  }
}
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} { lappend queue [$bterm getNet] }
}
while {[llength $queue]} {
  set net [lindex $queue end]; set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach it [$net getITerms] {
    if {![$it isOutputSignal]} continue
    set inst [$it getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_reg $inst]} { dict set regs [$inst getName] 1; continue }
    foreach o [$inst getITerms] { if {[$o isInputSignal]} { lappend queue [$o getNet] } }
  }
}
puts "port registers found: [dict size $regs]"
foreach clock {clk desp_clk} {
  set values {}
  set names {}
  foreach name [dict keys $regs] {
    set ck [get_pins -quiet "$name/CLK"]
    if {$ck eq ""} continue
    set clocks [get_property $ck clocks]
    if {[lsearch [lmap c $clocks {get_name $c}] $clock] < 0} continue
    set a [get_property $ck arrival_max_rise]
    if {$a eq "" || $a eq "INF"} continue
    lappend values $a
    lappend names [list $a $name]
  }
  set n [llength $values]
  if {!$n} { puts "$clock: none"; continue }
  set mean [expr {[tcl::mathop::+ {*}$values] / $n}]
  set over 0
  foreach v $values { if {abs($v - $mean) > 0.5} { incr over } }
  set sorted [lsort -real -index 0 $names]
  puts [format "PORTSKEW %s: %d port registers, mean %.3f, min %.3f (%s), max %.3f (%s), over 0.5 ns: %d" $clock $n $mean [lindex $sorted 0 0] [lindex $sorted 0 1] [lindex $sorted end 0] [lindex $sorted end 1] $over]
}
