# Stage helpers

# The Makefile gives the routing stages more threads than the rest; the
# count is pinned either way, so a stage repeats exactly
set_thread_count [expr {[info exists ::env(STAGE_THREADS)] ? $::env(STAGE_THREADS) : $threads}]

# The corners that the session has defined, for the wire models
set ::session_corners {}

proc read_kit_libraries {} {
  foreach lib [liberty_files slow] {
    read_liberty -corner slow $lib
  }
}

proc read_kit {} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  define_corners slow
  set ::session_corners {slow}
  read_kit_libraries
}

proc open_stage {stage} {
  global flow_dir
  define_corners slow
  set ::session_corners {slow}
  read_kit_libraries
  read_db $flow_dir/$stage.odb
}

# Open a stage for repair at the slow and the fast corner
proc open_stage_corners {stage} {
  global flow_dir
  define_corners slow fast
  set ::session_corners {slow fast}
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $flow_dir/$stage.odb
}

# Read a mode's constraints, failing on any name that matches nothing
proc read_mode {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set code [catch {
    foreach file [dict get {func {common.sdc func.sdc} mbist {common.sdc mbist.sdc} shift {shift.sdc}} $mode] {
      read_sdc constraints/$file
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$code} {
    error "$mode constraints: $message"
  }
}

# Wire models, scaled to each corner of the session as extraction is
proc set_wire_parasitics {} {
  global signal_wire_rc clock_wire_rc corner_capacitance
  foreach corner $::session_corners {
    set scale [dict get $corner_capacitance $corner]
    foreach {kind rc} [list -signal $signal_wire_rc -clock $clock_wire_rc] {
      set_wire_rc $kind -resistance [lindex $rc 0] \
        -capacitance [expr {[lindex $rc 1] * $scale}] -corner $corner
    }
  }
}

proc set_layer_parasitics {} {
  global layer_rc via_resistance corner_capacitance
  foreach corner $::session_corners {
    set scale [dict get $corner_capacitance $corner]
    dict for {layer rc} $layer_rc {
      set_layer_rc -layer $layer -resistance [lindex $rc 0] \
        -capacitance [expr {[lindex $rc 1] * $scale}] -corner $corner
    }
    dict for {via resistance} $via_resistance {
      set_layer_rc -via $via -resistance $resistance -corner $corner
    }
  }
}

proc save_stage {stage} {
  global flow_dir
  write_db $flow_dir/$stage.odb.tmp
  file rename -force $flow_dir/$stage.odb.tmp $flow_dir/$stage.odb
}

# Repair hold on the global routes
# Every routed net keeps the parasitics of its global route, written out
# and read back, while the repair runs; a net that the repair makes or
# changes gets the placement estimate, since the resizer estimates the nets
# that it touches from the source of the last estimate. The incremental
# router only records those nets and routes them at the end. With the
# router as the source instead, every buffer rerouted its nets at once: in
# grt_drive the repair had not finished ten endpoints after 40 minutes; this
# way a trial on grt_third mended 930 endpoints in 70 s, and hold read
# -0.03 ns once every net was estimated from its new route.
proc repair_hold_on_routes {block tag} {
  global flow_dir hold_margin
  set spef $flow_dir/${tag}_estimate.spef
  estimate_parasitics -global_routing -spef_file $spef
  puts "Hold before the repair ($tag), global-route estimate"
  report_worst_slack -min
  estimate_parasitics -placement
  foreach corner $::session_corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental -allow_congestion
  repair_timing -hold -hold_margin $hold_margin
  # Only new and resized cells move in legalization
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set report $flow_dir/${tag}_incremental.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  foreach corner $::session_corners {
    file delete [file rootname $spef]_$corner.spef
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "global routing overflows after the hold repair ($tag); see $report"
  }
  estimate_parasitics -global_routing
  puts "After the hold repair ($tag), global-route estimate of every net"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Buffer the long nets of gates that come in one drive strength
# Complex gates such as a221oi, nand4, nand3b and xnor2 exist in one size
# only, so a repair can't upsize them, and repair_timing left them driving
# 50 to 100 fF of wire at slews of 1 to 2 ns: on the placed tracker the
# addend select ran through five of them for 1.3 ns each. Each such gate whose
# net spans at least min_hpwl um (half-perimeter) gets a buffer of the given
# kind at its own place, which then drives the whole net. Returns the count.
proc buffer_weak_drivers {block min_hpwl buffer_cell} {
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> base size]} {
        dict lappend sizes $base $size
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength $xs] < 2} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> base size]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate|\w*df|\w*lgcp|\w*dll)} $base] || [llength [dict get $sizes $base]] > 1} {
      continue
    }
    set hpwl [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                     + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$hpwl >= $min_hpwl} {
      lappend targets [list [$net getName] [$driver getInst]]
    }
  }
  set count 0
  foreach target $targets {
    lassign $target net_name inst
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -buffer_name weak_drive_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
  puts "Weak drivers of long nets buffered: $count"
  return $count
}

# Take out chains of rebuffer cells
# repair_timing strings rebuffer cells in series, each driving only the next,
# on setup paths: 14 to 24 sg13g2_buf_1 on the worst placed tracker and
# resolver paths, 1.5 to 3 ns of pure delay. Every rebuffer cell whose one
# load is another rebuffer cell goes; the last of each chain stays. Returns
# the count; nothing is removed when none is found, since remove_buffers
# without names strips every buffer.
proc remove_rebuffer_chains {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  puts "Chained rebuffer cells removed: [llength $names]"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# Split each clock net whose far pins' slew is over a bar
# Global routing detours clock nets round congestion, and on grt_sixth 56
# clock pins read 165 to 556 ps of slew at typical (sign-off allows 150 ps)
# on nets of 300 to 370 um whose routes the estimate before routing could
# not see. A buffer of the root's size at the centre of a net's slow pins
# takes those pins over. The slew is read at the slow corner, whose cells
# are about 1.5 times as slow as the typical ones. Returns the buffers added.
proc repair_clock_slews {block bar buffer_master} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set slow_pins [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $bar} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend slow_pins [$net getName] $iterm
  }
  set added 0
  dict for {net_name iterms} $slow_pins {
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    set buffer [odb::dbInst_create $block $master "clock_slew_${added}_[regsub -all {[^A-Za-z0-9_]} $net_name _]"]
    set branch [odb::dbNet_create $block "[$buffer getName]_net"]
    $branch setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "Clock slew: [dict size $slow_pins] nets split, $added buffers"
  return $added
}


# Nets over the antenna limit, with the highest metal layer on which each
# breaks it
# Reads a report of check_antennas (violating nets only) and returns a dict
# of net name to layer name. A ratio breaks the rule where it exceeds a
# required ratio above zero. A net that the report names without a metal
# layer over its limit (a cut alone) is left out; a line that does not
# parse stops the stage.
proc antenna_violations {report} {
  set tech [[ord::get_db] getTech]
  set violations [dict create]
  set file [open $report]
  set net ""
  set pin ""
  set layer ""
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      dict set violations $net ""
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer]} {
      set value ""
    } elseif {[regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+([0-9.]+)$} $line -> - - value]} {
    } elseif {[regexp {^\s+Required ratio:\s+([0-9.]+) \(} $line -> required]} {
      if {$net eq "" || $pin eq "" || $layer eq "" || $value eq ""} {
        close $file
        error "antenna report $report: a required ratio outside a net, pin and layer"
      }
      set routing [$tech findLayer $layer]
      if {$required > 0 && $value > $required && [$routing getType] eq "ROUTING"} {
        set known [dict get $violations $net]
        if {$known eq "" || [$routing getRoutingLevel] > [[$tech findLayer $known] getRoutingLevel]} {
          dict set violations $net $layer
        }
      }
      set value ""
    } elseif {[string trim $line] ne ""} {
      close $file
      error "antenna report $report: unparsed line '$line'"
    }
  }
  close $file
  dict for {name layer} $violations {
    if {$layer eq ""} {
      puts "Antenna: $name is over the limit on no metal layer, left as it is"
      dict unset violations $name
    }
  }
  return $violations
}

# Route each net that the diode rounds leave over the antenna limit again,
# from the layer above the one on which it breaks the limit
# repair_antennas sets its diodes beside the gate in the gate's row, and the
# router may join them through the horizontal layer above: on clean19's
# drt.odb five diodes at u_resolver.g_steer[0].u_steer's
# write_data_launch[2]_reg/D joined the net through Metal3, so none guarded
# its 363 um of Metal2 from the pin, which read a ratio of 323.6 after five
# rounds. Blockages on that Metal2 track did not help: the router moved the
# run to the next track by Metal2 jogs (ratio 323.9). Routed again with
# Metal3 as its lowest layer, the net kept Metal2 only in the pins' stubs
# (ratio 0.75), with no routing violation. The nets' wires come off, the
# router takes them with the narrowed layer range, and the range is set back.
# Returns the number of nets routed again.
proc route_antenna_nets_higher {block violations route_options} {
  global min_signal_layer max_signal_layer
  set tech [[ord::get_db] getTech]
  set top [[$tech findLayer $max_signal_layer] getRoutingLevel]
  set groups [dict create]
  dict for {name layer} $violations {
    set level [expr {[[$tech findLayer $layer] getRoutingLevel] + 1}]
    if {$level > $top} {
      error "antenna: $name breaks the limit on $layer, and no signal layer lies above it"
    }
    dict lappend groups $level $name
  }
  foreach level [lsort -integer [dict keys $groups]] {
    set bottom [[$tech findRoutingLayer $level] getName]
    foreach name [dict get $groups $level] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "antenna: net $name is not in the layout" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "Antenna: $name routed again from $bottom up"
    }
    set_routing_layers -signal $bottom-$max_signal_layer -clock $bottom-$max_signal_layer
    detailed_route {*}$route_options
  }
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  return [dict size $violations]
}
