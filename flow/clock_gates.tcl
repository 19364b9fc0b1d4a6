# Clock gate cloning and the root split

# Return a name that no instance or net of the block has yet
# The ECO sessions add cells beside those of the tree's session, whose
# counters start again at zero.
proc unique_name {block base} {
  set name $base
  set index 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" \
      || [$block findNet "${name}_net"] ne "NULL"} {
    set name "${base}_[incr index]"
  }
  return $name
}

# Return the instances whose clock pin is on a net, and the pins
proc clock_sinks {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Clone a clock gate for each region of its registers
# Synthesis gives one gate to each enable, and the registers that share an
# enable can lie a millimetre apart, so the subtree below the gate grows as
# deep as the one above it. Each clone takes the registers of one grid
# region and is placed at their centre. A region ends at each memory that
# lies across it: registers above and below a memory go to different
# clones (the memories counted below a register are those of its whole
# column, so that a register beside a narrower memory of the column is not
# taken for one below it), since one clone for both stood on one side of the west memory
# stack in clean16 and its clock crossed the stack three times (5.414 ns
# at the latest register). Regions with fewer than min_sinks
# registers join the nearest larger one among the neighbouring regions
# between the same memories, and keep a clone of their own where there is
# none. In clean17 small regions joined larger ones across the memories,
# and 28 gates drove sinks on the far side of a memory
# (u_resolver.u_cg.u_icg_clone_2's clock crossed u_power_fast and the
# steering memory above it twice, 4.750 ns at the latest register after
# detailed routing); and with no bound on the distance, the clone of the
# resolver's unit gate at x = 1,836 um drove clones of its inferred gates
# at x = 845 and 1,048 um, which then held the latest registers (trial
# x32c). With select "other" the gates whose
# names match the pattern are left alone; with "matching" only they are
# cloned (the unit gates, whose sinks are then mostly clones of the first
# kind).
proc clone_clock_gates {block pattern region min_sinks {select other}} {
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set gates 0
  # Columns of memories: those whose spans across x overlap, with the span
  # of them all and each memory's top
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend memories [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set columns {}
  foreach memory [lsort -integer -index 0 $memories] {
    lassign $memory x0 x1 top
    set last [lindex $columns end]
    if {[llength $last] && $x0 <= [lindex $last 1]} {
      lassign $last c0 c1 tops
      set columns [lreplace $columns end end [list $c0 [expr {max($c1, $x1)}] [concat $tops $top]]]
    } else {
      lappend columns [list $x0 $x1 [list $top]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*lgcp* [$master getName]]} {
      continue
    }
    if {[regexp $pattern [$inst getName]] != ($select eq "matching")} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [clock_sinks $output $inst] {
      lassign [[$iterm getInst] getLocation] x y
      # the memories below the register in its column of memories
      set band 0
      foreach column $columns {
        lassign $column x0 x1 tops
        if {$x < $x0 || $x > $x1} {
          continue
        }
        foreach top $tops {
          if {$top <= $y} { incr band }
        }
      }
      set key [list [expr {int($x / ($region * $dbu))}] [expr {int($y / ($region * $dbu))}] $band]
      dict lappend groups $key [list $x $y $iterm]
    }
    if {[dict size $groups] < 2} {
      continue
    }

    # Merge small regions into the nearest large one
    set large [dict filter $groups script {key members} { expr {[llength $members] >= $min_sinks} }]
    if {[dict size $large] == 0} {
      continue
    }
    set joined $large
    dict for {key members} $groups {
      if {[dict exists $large $key]} {
        continue
      }
      lassign $key kx ky kb
      set best ""
      set best_distance 1e18
      foreach other [dict keys $large] {
        lassign $other ox oy ob
        if {$ob != $kb || abs($ox - $kx) > 1 || abs($oy - $ky) > 1} {
          continue
        }
        set distance [expr {abs($ox - $kx) + abs($oy - $ky)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        dict set joined $key $members
      } else {
        dict set joined $best [concat [dict get $joined $best] $members]
      }
    }
    set large $joined
    if {[dict size $large] < 2} {
      continue
    }

    # Keep the first region on the gate itself and clone it for the rest
    incr gates
    set index 0
    dict for {key members} $large {
      set sx 0.0
      set sy 0.0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 0]}]
        set sy [expr {$sy + [lindex $member 1]}]
      }
      set cx [expr {round($sx / [llength $members])}]
      set cy [expr {round($sy / [llength $members])}]
      if {$index == 0} {
        $inst setLocation $cx $cy
        incr index
        continue
      }
      set name "[$inst getName]_clone_$index"
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
      incr index
    }
  }
  puts "Clock gates cloned ($select): $gates gates into $clones more"
}

# Drive the registers and gates clocked straight from the root by one buffer
# The unit gates then share the root net with a single buffer beside them,
# so every branch starts at the same point and depth.
proc split_clock_root {block net_name buffer_master pattern x y} {
  set root [$block findNet $net_name]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master "${net_name}_root_buffer"]
  set branch [odb::dbNet_create $block "${net_name}_ungated"]
  $branch setSigType CLOCK
  set moved 0
  foreach iterm [clock_sinks $root ""] {
    set inst [$iterm getInst]
    if {[regexp $pattern [$inst getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $branch
    incr moved
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Root split: $moved sinks of $net_name moved behind [$buffer getName]"
}

# Return the nets of the clock network, from the clock ports to the clock
# pins of registers and memories
# The walk passes buffers, inverters, clock gates (CLK to GCLK) and the
# ingress clock multiplexer, and stops at every other cell.
proc clock_network_nets {block ports} {
  set seen [dict create]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    lappend queue $net
    dict set seen [$net getName] $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
      } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        set output GCLK
      } elseif {[$inst getName] eq "u_desp_clk_mux.u_mux" && $pin in {A0 A1}} {
        set output X
      }
      if {$output eq ""} {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] $next
        lappend queue $next
      }
    }
  }
  return [dict values $seen]
}

# Drive each long clock-gate output through a buffer beside the gate
# The tree builder moves each gate towards its registers and hangs the
# top of the gate's subtree on the gate's output, which the kit's only
# test-enable gate (drive strength 1) then drives alone. On the routed
# estimate one such net, 340 um across, came to 0.20 pF, a 1.5 ns slew and
# 1.2 ns of delay at the slow corner, and its registers missed hold by
# 0.9 ns. The ingress clock multiplexer (clock_mux_pattern) is driven so
# too: in eco_tenth its sg13g2_mux2_2 drove 367.4 fF at 1.17 ns of slew
# to the ingress registers' subtree, which then arrived 1.35 ns after
# clk's port registers in shift and missed hold from s_axis_tvalid.
# Returns the number of buffers added.
proc buffer_clock_gate_outputs {block buffer_master min_span} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  foreach inst [$block getInsts] {
    set pin GCLK
    if {[regexp $::clock_mux_pattern [$inst getName]]} {
      set pin X
    } elseif {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm $pin] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < $min_span} {
      continue
    }
    set name [$inst getName]
    set buffer [odb::dbInst_create $block $master [unique_name $block "${name}_drive"]]
    set stub [odb::dbNet_create $block [unique_name $block "${name}_gclk_stub"]]
    $stub setSigType CLOCK
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock gate %s drives %.0f um through %s" $name $span [$buffer getName]]
    incr added
  }
  puts "Clock-gate drive buffers: $added"
  return $added
}

# Split each clock buffer that drives more sinks than the kit's fanout limit
# The tree builder hangs every sink of a small gated net on one root buffer:
# in route_third four buffers under cloned egress gates drove 16 registers
# each against the Liberty limit of 8. A twin of the buffer, fed from the
# same net, takes the half of the sinks on its side of the longer axis.
# Returns the number of buffers added.
proc split_wide_clock_buffers {block max_fanout} {
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $max_fanout} {
      continue
    }
    set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $sinks]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $master "${name}_split"]
    set branch [odb::dbNet_create $block "[$output getName]_split"]
    $branch setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $branch
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set xsum 0
    set ysum 0
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] x y
      incr xsum $x
      incr ysum $y
    }
    $twin setLocation [expr {$xsum / [llength $moved]}] [expr {$ysum / [llength $moved]}]
    $twin setPlacementStatus PLACED
    puts [format "Clock buffer %s: %d sinks, %d moved to %s" $name [llength $sinks] [llength $moved] [$twin getName]]
    incr added
  }
  puts "Clock buffers split: $added"
  return $added
}

# Put each memory's clock driver in the channel in front of its clock pins
# The tree builder places a memory's last buffer on the pin, inside the
# keep-out, and legalization then took it to the nearest free site. On
# grt_sixth that was behind u_steer1, 258 um of wire from the pin, and the
# memory's clock came 1.5 ns after its capture registers' (setup -1.01 ns).
# Returns the drivers, for fixing once legal.
proc place_macro_clock_drivers {block halo row_height} {
  set dbu [$block getDbUnitsPerMicron]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $driver in $drivers} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} continue
      if {$pin_y < $centre_y} {
        set y [expr {[$box yMin] - round(($halo + 2 * $row_height) * $dbu)}]
      } else {
        set y [expr {[$box yMax] + round(($halo + $row_height) * $dbu)}]
      }
      $driver setLocation $pin_x $y
      $driver setPlacementStatus PLACED
      lappend drivers $driver
    }
  }
  puts "Memory clock drivers placed in front of their pins: [llength $drivers]"
  return $drivers
}

# Report how far each memory clock pin lies from its driver, and fix the drivers
proc fix_macro_clock_drivers {block drivers} {
  set dbu [$block getDbUnitsPerMicron]
  foreach driver $drivers {
    set net [[$driver findITerm X] getNet]
    set box [$net getTermBBox]
    puts [format "Memory clock net %s: %d pins over %.0f x %.0f um" [$net getName] \
      [llength [$net getITerms]] [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
    $driver setPlacementStatus FIRM
  }
}

# Return the instance that drives a net, or "" for a port or an open net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Return the clock input of a clock-tree cell: A of a buffer, CLK of a gate
proc clock_cell_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} { return [$inst findITerm CLK] }
  if {[string match sg13g2_buf_* $master]} { return [$inst findITerm A] }
  return ""
}

# Return the names of the registers with a path from or to a data port
# (s_axis_, m_axis_, soft_), as a dictionary: the walk goes forward from
# each data input and back from each data output through the logic, and
# stops at registers, clock gates and memories.
proc port_register_names {} {
  set block [ord::get_db_block]
  set names [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(s_axis_|m_axis_|soft_)} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
  }
  if {![llength $forward] || ![llength $backward]} { error "no data ports found" }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set names [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
      }
    }
  }
  while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set names [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
      }
    }
  }
  puts "Port registers: [dict size $names]"
  return $names
}

# Return the clock pins of the registers that drive the unit gates' enables
# The walk goes back from each GATE pin through the logic to registers.
proc unit_gate_enablers {block early_gates} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $early_gates [$inst getName]]} {
      lappend queue [$inst findITerm GATE]
    }
  }
  set seen [dict create]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [dict exists $seen $driver]} continue
    dict set seen $driver 1
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && ![string match sg13g2_*lgcp* [[$driver getMaster] getName]]} {
      lappend found $clock
      continue
    }
    if {[[$driver getMaster] isBlock]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { lappend queue $input }
    }
  }
  return $found
}

# Take out the tree builder's delay buffers in front of each memory clock pin
# The builder balances a memory's clock pin with the registers, and strung
# up to five delay buffers (0.8 ns at the slow corner) in front of
# u_steer1's pin in eco_sixth, whose read path, 5.56 ns of access time and
# the channel's repeaters, then missed setup by 0.63 ns. A memory's read
# data is what binds, and its inputs have nanoseconds to spare, so each
# memory is clocked from the first cell above its delay chain instead. The
# memory's own driver, which place_macro_clock_drivers puts in front of its
# pins, is kept. Returns the number of buffers removed.
proc bypass_macro_delay_chains {block} {
  set removed 0
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *CLK [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
  }
  foreach net $nets {
    set last [net_driver $net]
    if {$last eq "" || ![string match sg13g2_buf_* [[$last getMaster] getName]]} continue
    set input [$last findITerm A]
    set chain {}
    set upper [$input getNet]
    while {1} {
      set cell [net_driver $upper]
      if {$cell eq "" || ![string match delaybuf_* [$cell getName]]} break
      # only a chain that serves this memory alone
      if {[llength [$upper getITerms]] != 2} break
      lappend chain $cell
      set upper [[$cell findITerm A] getNet]
    }
    if {![llength $chain]} continue
    $input disconnect
    $input connect $upper
    foreach cell $chain {
      set out [[$cell findITerm X] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $out
      incr removed
    }
    puts [format "Memory clock net %s: %d delay buffers taken out, fed from %s" \
      [$net getName] [llength $chain] [$upper getName]]
  }
  puts "Memory delay buffers removed: $removed"
  return $removed
}

# Delay the early branches of the clock tree to the registers' common arrival
# After the tree, its repairs add buffers on long wires, drive long gate
# outputs through buffers and split wide buffers, and the tree builder's
# own balance is only as good as its wire estimate. On cts_sixth the
# registers of clk arrived from 2.7 to 4.3 ns, and in eco_sixth the worst
# paths lost up to 1.4 ns to that spread, with hold delay cells on the same
# paths for the opposite case. Each register's arrival is read from the
# timer, the target is a high quantile of them, and every branch whose
# registers all arrive early by more than the tolerance gets a chain of
# buffers at its driver's input, as high in the tree as the need is shared.
# Memories are left out (they run early on purpose), and so is the
# desp_clk branch behind the ingress clock multiplexer. Returns the number
# of buffers added.
# Take out the tree builder's delay buffers
# The builder pads early branches with chains of its delay buffers
# (sg13g2_buf_16, named delaybuf_*) to match the latest branch on its own
# wire model. On the finished tree they set the arrivals of most registers
# by the latest branch, 6 to 12 cells deep, and clock 442 large buffers in
# every mode. Each is taken out and its loads joined to its input, except
# one that drives a memory's clock pin, which stays as that memory's driver.
# The branches are balanced again afterwards towards the median
# (balance_clock_tree). A trial on the seventh run's tree lowered the median
# arrival from 3.52 to 2.99 ns and the latest from 4.23 to 3.89 ns
# (placement estimate), and needed 970 hold buffers where 2,825 were placed.
proc remove_clock_delay_buffers {block} {
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    if {$in eq "NULL" || $out eq "NULL"} {
      error "delay buffer [$inst getName] is not connected"
    }
    set drives_memory 0
    foreach iterm [$out getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set drives_memory 1 }
    }
    if {$drives_memory || [llength [$out getBTerms]]} {
      incr kept
      continue
    }
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  puts "Clock delay buffers removed: $removed, kept as memory drivers: $kept"
  return $removed
}

# With local set, the target is the quantile of the registers below the root
# net alone, so that a subtree with its own clock in the functional mode (the
# ingress registers behind the clock multiplexer) is balanced within itself.
proc balance_clock_tree {block root_net buffer_master step tolerance quantile max_chain skip_cell early_gates {local 0} {port_lead 0.0}} {
  set dbu [$block getDbUnitsPerMicron]
  # register clock-pin arrivals
  set arrival [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    dict set arrival $iterm $value
  }
  set values [lsort -real [dict values $arrival]]
  # The registers that enable the unit clock gates stay early: those gates
  # stand beside the root, so their enable paths start behind the tree's
  # full depth and end at its top (-0.53 ns at cts once balanced).
  # With no pattern given, they are balanced like the rest.
  # Port registers among them are kept early by no more than port_lead:
  # sign-off holds each port register within 0.5 ns of its clock's mean,
  # and balanced in full (0bfc228) their enable paths missed setup at global
  # route. Kept early in full, u_egress.skid_valid_reg sat 0.808 ns before
  # clk's mean in clean12, and in trial x32 m_axis_tvalid_reg 0.650 ns
  # before it on the global routes of the tree stage.
  set kept 0
  set ported 0
  if {$early_gates ne ""} {
    set port_registers [port_register_names]
    foreach iterm [unit_gate_enablers $block $early_gates] {
      if {![dict exists $arrival $iterm]} continue
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        dict set arrival $iterm [expr {[dict get $arrival $iterm] + $port_lead}]
        incr ported
      } else {
        dict set arrival $iterm 1e9
        incr kept
      }
    }
  }
  puts "Clock balance: $kept registers enabling the unit gates are kept early, $ported port registers among them by at most $port_lead ns"
  # the latest register arrival below each net: a branch can take as much
  # delay as its latest register lacks
  set ::balance_need [dict create]
  set ::balance_list {}
  set ::balance_reached {}
  proc ::balance_walk {net arrival skip_cell} {
    set need ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $skip_cell} continue
      if {[dict exists $arrival $iterm]} {
        set value [list reg [dict get $arrival $iterm]]
        if {[dict get $arrival $iterm] < 1e9} { lappend ::balance_reached [dict get $arrival $iterm] }
      } else {
        set cell_input [clock_cell_input $inst]
        if {$cell_input eq "" || $cell_input ne $iterm} continue
        set output [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
        set below [[$inst findITerm $output] getNet]
        if {$below eq "NULL"} continue
        set value [list net [::balance_walk $below $arrival $skip_cell]]
      }
      set min [lindex $value 1]
      if {$min eq ""} continue
      if {$need eq "" || $min > $need} { set need $min }
    }
    dict set ::balance_need $net $need
    lappend ::balance_list $net
    return $need
  }
  ::balance_walk [$block findNet $root_net] $arrival $skip_cell
  if {$local} {
    set values [lsort -real $::balance_reached]
  }
  set count [llength $values]
  if {!$count} { error "clock balance: no register below $root_net" }
  set target [lindex $values [expr {int($quantile * ($count - 1))}]]
  puts [format "Clock balance: %d registers below %s, arrival %.3f to %.3f, median %.3f, target %.3f" \
    $count $root_net [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] $target]
  # from the root down: add the delay a branch lacks beyond what its
  # ancestors were given
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  set branches 0
  proc ::balance_place {net given target step tolerance max_chain master block skip_cell} {
    upvar added added branches branches
    set latest [dict get $::balance_need $net]
    if {$latest eq ""} return
    set lack [expr {$target - $latest - $given}]
    set driver [net_driver $net]
    if {$driver ne "" && $lack >= $tolerance && [clock_cell_input $driver] ne ""} {
      set stages [expr {min($max_chain, int($lack / $step))}]
      if {$stages > 0} {
        set input [clock_cell_input $driver]
        set feed [$input getNet]
        lassign [$driver getLocation] x y
        set previous $feed
        for {set i 0} {$i < $stages} {incr i} {
          set name [unique_name $block "balance_[incr ::balance_serial]_clk"]
          set buffer [odb::dbInst_create $block $master $name]
          set next [odb::dbNet_create $block "${name}_net"]
          $next setSigType CLOCK
          [$buffer findITerm A] connect $previous
          [$buffer findITerm X] connect $next
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set previous $next
        }
        $input disconnect
        $input connect $previous
        set given [expr {$given + $stages * $step}]
        incr added $stages
        incr branches
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $skip_cell} continue
      if {[clock_cell_input $inst] ne $iterm} continue
      set output [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
      set below [[$inst findITerm $output] getNet]
      if {$below ne "NULL" && [dict exists $::balance_need $below]} {
        ::balance_place $below $given $target $step $tolerance $max_chain $master $block $skip_cell
      }
    }
  }
  if {![info exists ::balance_serial]} { set ::balance_serial 0 }
  ::balance_place [$block findNet $root_net] 0.0 $target $step $tolerance $max_chain $master $block $skip_cell
  puts "Clock balance: $added buffers on $branches branches"
  return $added
}

# Take out the tree builder's delay buffers above branches that arrive late
# The builder balances every branch against its slowest on its own wire
# model: on cts_sixth the registers' clock paths held 6 to 12 of its delay
# buffers (buf_16, about 0.12 ns each at the slow corner), and the tree's
# insertion delay came to 3.225 ns at sign-off against the specification's
# 3.0. From the root down, every branch whose registers all arrive later
# than the target by more than the tolerance loses as many of the delay
# buffers in the single chain above it as its earliest register allows,
# counting each at the given step. Memories and the registers that enable
# the unit gates take no part (earlier serves them both). Returns the
# number of buffers removed.
proc trim_clock_tree {block root_net step tolerance quantile skip_cell early_gates} {
  set arrival [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    dict set arrival $iterm $value
  }
  set values [lsort -real [dict values $arrival]]
  set count [llength $values]
  set target [lindex $values [expr {int($quantile * ($count - 1))}]]
  foreach iterm [unit_gate_enablers $block $early_gates] {
    dict unset arrival $iterm
  }
  puts [format "Clock trim: %d registers, arrival %.3f to %.3f, target %.3f" \
    $count [lindex $values 0] [lindex $values end] $target]
  # the earliest register arrival below each net
  set ::trim_min [dict create]
  proc ::trim_walk {net arrival skip_cell} {
    set least ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $skip_cell} continue
      if {[dict exists $arrival $iterm]} {
        set value [dict get $arrival $iterm]
      } else {
        if {[clock_cell_input $inst] ne $iterm} continue
        set output [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
        set below [[$inst findITerm $output] getNet]
        if {$below eq "NULL"} continue
        set value [::trim_walk $below $arrival $skip_cell]
      }
      if {$value eq ""} continue
      if {$least eq "" || $value < $least} { set least $value }
    }
    dict set ::trim_min $net $least
    return $least
  }
  ::trim_walk [$block findNet $root_net] $arrival $skip_cell
  set removed 0
  set branches 0
  proc ::trim_place {net taken target step tolerance skip_cell} {
    upvar removed removed branches branches
    set least [dict get $::trim_min $net]
    if {$least eq ""} return
    set excess [expr {$least - $taken - $target}]
    set stages [expr {int($excess / $step)}]
    if {$excess >= $tolerance && $stages > 0} {
      # the single chain of delay buffers ending at this net
      set chain {}
      set cell [net_driver $net]
      while {[llength $chain] < $stages && $cell ne "" && [string match delaybuf_* [$cell getName]]} {
        set upper [[$cell findITerm A] getNet]
        if {$upper eq "NULL" || [llength [$upper getITerms]] != 2} break
        lappend chain $cell
        set cell [net_driver $upper]
      }
      if {[llength $chain]} {
        set upper [[[lindex $chain end] findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          $iterm disconnect
          $iterm connect $upper
        }
        foreach cell $chain {
          set out [[$cell findITerm X] getNet]
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $out
        }
        dict set ::trim_min $upper $least
        set net $upper
        set taken [expr {$taken + [llength $chain] * $step}]
        incr removed [llength $chain]
        incr branches
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] eq $skip_cell} continue
      if {[clock_cell_input $inst] ne $iterm} continue
      set output [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
      set below [[$inst findITerm $output] getNet]
      if {$below ne "NULL" && [dict exists $::trim_min $below]} {
        ::trim_place $below $taken $target $step $tolerance $skip_cell
      }
    }
  }
  ::trim_place [$block findNet $root_net] 0.0 $target $step $tolerance $skip_cell
  puts "Clock trim: $removed delay buffers off $branches branches"
  return $removed
}

# The place of every clock gate, by name
proc clock_gate_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

# Put back the clock gates that the tree builder moved far
# The tree builder moves each clock gate towards the centre of its output
# net's bounding box. In clean11 u_tracker.u_cg.u_icg_clone_7 went from
# (278, 790), the centre of its sinks and beside the leaf buffer that fed
# it, to (308, 540) by the end of the tree stage, towards three registers
# at y = 510: the leaf net ran 250 um south to the gate and the gate's
# output 265 um north again to its memories' subtree, and the u_basis1
# memory's clock arrived 1.05 ns after its read data's capturing registers
# (-0.183 ns at sign-off). A gate moved more than the limit (um) goes back
# to the centre of its sinks; its output reaches the subtrees through
# buffer_clock_gate_outputs. Where the builder had already fed the gate
# from near its new place, the feeding net grows instead (trial tree16:
# u_covariance.u_lane1.u_cg.u_icg_clone_3, put back 571 um). Gates that
# stood in the row beside the root (row_y, in database units), which the
# builder is meant to move to their subtrees (flow/cts.tcl), stay where it
# put them.
proc restore_clock_gate_places {block places limit row_y} {
  set dbu [$block getDbUnitsPerMicron]
  set restored 0
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $place x0 y0
    if {$y0 == $row_y} continue
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance == 0} continue
    incr moved
    if {$distance <= $limit} continue
    puts [format "Clock gate %s moved %.0f um by the tree builder, put back at (%.1f, %.1f)" \
      $name $distance [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    $inst setLocation $x0 $y0
    incr restored
  }
  puts "Clock gates moved by the tree builder: $moved, put back: $restored"
  return $restored
}
