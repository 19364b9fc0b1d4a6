# Downsize the clock tree's leaf buffers: a trial, not part of the flow
#
# Trials x34 and x34b of runs/sixteenth_pass.rst. The tree builder draws
# every clock buffer as sg13g2_buf_16, leaves too. The proc below swaps each
# leaf (a buffer whose net reaches only register and gate clock pins) to the
# smallest of the given sizes that keeps the slew bar and the arrival rule.
# To repeat the trial, source this file after flow/clock_gates.tcl in
# flow/cts.tcl and call, before the balancing loop:
#
#   estimate_parasitics -placement
#   downsize_clock_leaves $block {clk desp_clk} {sg13g2_buf_4 sg13g2_buf_8} \
#     0.12 $clock_balance_quantile 0.01 \
#     [expr {$clock_balance_keep_enablers_early ? $unit_gate_pattern : ""}]
#   detailed_placement
#
# On clean18's placement, measured at the tree stage by
# scripts/trials/power_at_stage.sh (estimates): x34 (buf_4 first, slew bar
# alone) cut standard-cell power from 86.920 to 78.339 mW in acquisition and
# from 70.270 to 64.053 mW in tracking, which raised the tracking ratio from
# 80.8% to 81.8%; x34b (the arrival rule below) to 79.414 and 64.831 mW,
# 81.6%. The clock network is a larger share of acquisition than of
# tracking, so any saving across the tree raises the ratio. On the global
# routes of the tree stage the latest register moved from 3.533 to 3.642 ns
# (x34) and 3.607 ns (x34b).

# Downsize the clock buffers that drive only clock sinks
# The tree builder draws every buffer as its characterization buffer
# (sg13g2_buf_16), the leaves too, which drive at most 8 register or gate
# clock pins within a cluster. A buf_16 takes four times buf_4's internal
# energy a transition (twice buf_8's) and loads its driver with 17 fF
# against 3.7 fF (8.6 fF), and the tree draws alike in every workload. Each
# leaf takes the first of sizes (smallest first) whose slew at every load
# stays within bar on the present parasitics and whose latest load arrives
# no later than the quantile of the register arrivals (the balance target,
# which an early branch is padded to anyway) or than before plus tolerance.
# At the slow corner buf_4 is 30 ps slower than buf_16 unloaded and 60 ps
# at a leaf's 30 fF, buf_8 10 ps, which its driver's lighter load gives back.
# Leaves that drive a memory, and those of the registers that enable the
# unit gates (kept early by balance_clock_tree), take only the tolerance.
# Returns the number of buffers downsized.
proc downsize_clock_leaves {block ports sizes bar quantile tolerance early_gates} {
  set db [ord::get_db]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    lappend arrivals $value
  }
  if {![llength $arrivals]} { error "downsize_clock_leaves: no register arrival" }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {int($quantile * ([llength $arrivals] - 1))}]]
  set enablers [dict create]
  if {$early_gates ne ""} {
    foreach iterm [unit_gate_enablers $block $early_gates] {
      dict set enablers [$iterm getInst] 1
    }
  }
  set changed [dict create]
  set kept 0
  foreach net [clock_network_nets $block $ports] {
    set inst [net_driver $net]
    if {$inst eq ""} continue
    set master [$inst getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]]} continue
    set loads {}
    set leaf 1
    set early 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        set leaf 0
        break
      }
      if {[dict exists $enablers $load]} { set early 1 }
      lappend loads [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
    if {!$leaf || [llength $loads] == 0 || [llength [$net getBTerms]]} continue
    set before 0.0
    foreach pin $loads {
      set value [get_property $pin arrival_max_rise]
      if {$value ne "" && $value > $before} { set before $value }
    }
    set limit [expr {$before + $tolerance}]
    if {!$early && $target > $limit} { set limit $target }
    set done 0
    foreach size $sizes {
      set candidate [$db findMaster $size]
      if {$candidate eq "NULL"} { error "no master $size" }
      if {[$candidate getName] eq [$master getName]} {
        set done 1
        break
      }
      $inst swapMaster $candidate
      set slew 0.0
      set latest 0.0
      foreach pin $loads {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value > $latest} { set latest $value }
      }
      if {$slew <= $bar && $latest <= $limit} {
        dict incr changed $size
        set done 1
        break
      }
    }
    if {!$done} {
      $inst swapMaster $master
      incr kept
    }
  }
  puts [format "Clock leaf buffers downsized against a target of %.3f ns: %s; kept: %d" $target $changed $kept]
  return [tcl::mathop::+ 0 {*}[dict values $changed]]
}
