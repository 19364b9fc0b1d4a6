# Timing repair on the routed database, one mode a session
#
# MODE names the constraints (mbist, then func, then shift), ECO_IN the
# stage read and ECO_OUT the stage written. The wiring is extracted with the
# kit's rules, scaled to each corner as the sign-off timing does, and hold
# is repaired at both corners; in mbist and func, slew, capacitance and
# setup are repaired first. func is a session of its own since mbist's case analysis
# turns off functional paths (the steering memories' write data among
# them) whose hold the tree and routing stages' cells had covered: on a
# trial on clean_ninth's routed database with the mbist and shift sessions
# alone, u_resolver.g_steer[2].u_steer.write_data_launch[54]_reg/D read
# -0.598 ns of hold in func. Each session writes the setup slack of every
# endpoint (ECO_OUT.setup) for the next one's hold repair.
# New and changed cells are legalized, the incremental global
# router gives their nets new guides, and the names of every net whose pins
# were added, resized or moved are written to ECO_OUT.nets for the routing
# session, which takes those nets' wires off and routes them again.

source flow/settings.tcl
source flow/common.tcl
source flow/clock_gates.tcl
source flow/hold_repair.tcl

set mode $::env(MODE)
set stage_in $::env(ECO_IN)
set stage_out $::env(ECO_OUT)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {![file isfile $rules]} { error "no extraction rules $rules" }

open_stage_corners $stage_in
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
# The resizer needs wire resistance per micron to judge buffer spacing; the
# timing itself comes from the extracted wiring.
set_wire_parasitics
set_layer_parasitics
# Fill comes out before any parasitics are loaded, so that the buffers find
# sites; the routing session puts it back.
remove_fillers

# Extract, then scale the capacitance to each corner
# The kit's rules are nominal; the corners take 12% up and down, as the
# views do (flow/views.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_dir/${stage_out}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow_dir/${stage_out}_fast.spef

# Nets whose routed wiring no longer matches their pins
# The routed wires stay on until the routing session, so a net that an
# earlier ECO session made has no wire, and one that it changed keeps the
# wire of its old pins. OpenSTA's read_spef clears every net that the file
# leaves out: in eco_tenth such nets read as pin loads alone in the func and
# shift sessions (net20241, 445 um from wire20242 to fanout27163: 2 fF
# against 100 fF estimated), and the sessions ended at -0.02 ns of setup
# where sign-off read -1.109 ns on the same paths. These nets take the
# placement estimate: those without wire, those named in the earlier
# sessions' net lists, those of every cell that this session added, resized
# or moved, and those that took the loads of a removed hold cell.
# The earlier sessions' nets that this session has not touched take the
# estimate of their global routes instead, which each earlier session
# brought up to date at its end (global_route -end_incremental), and from
# which the routing session routes them. In clean11 three outputs on nets
# that the mbist session made were routed to up to 1.7 times their
# placement estimate and over their capacitance limit at sign-off
# (fanout27086/X: 0.179 pF estimated, 0.304 pF routed). On clean11's
# ECO output, over the 2,140 nets of the sessions' lists above 3 fF, the
# routed capacitance read a median 0.88 of the placement estimate (99th
# percentile 2.67, largest 5.75, on nets that routing took round the
# memories) and a median 0.94 of the global-route estimate (99th
# percentile 1.35, largest 1.52).
set earlier_lists [dict get {mbist {} func {eco_mbist} shift {eco_mbist eco_func}} $mode]
set ::stale_earlier [dict create]
foreach list $earlier_lists {
  set file [open $flow_dir/$list.nets]
  foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set ::stale_earlier $name 1 }
  }
  close $file
}
proc stale_nets {block} {
  set stale [dict create]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {[$net getWire] eq "NULL" || [dict exists $::stale_earlier $name]} {
      dict set stale $name 1
    }
  }
  if {[info exists ::before]} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict exists $::before $name] && [dict get $::before $name] eq $state} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set stale [$net getName] 1
        dict set touched [$net getName] 1
      }
    }
  }
  if {[info exists ::eco_pruned_nets]} {
    foreach name $::eco_pruned_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        dict set stale $name 1
        dict set touched $name 1
      }
    }
  }
  # The earlier sessions' nets that this one left alone: global routes
  set ::stale_routed {}
  foreach name [dict keys $stale] {
    if {[dict exists $::stale_earlier $name] && ![dict exists $touched $name]} {
      lappend ::stale_routed $name
    }
  }
  return [dict keys $stale]
}

# Read the parasitics: the extraction, and the placement estimate of the
# stale nets, merged into one file a corner (flow/merge_spef.py)
proc read_parasitics {} {
  global flow_dir stage_out
  set block [ord::get_db_block]
  set stale [stale_nets $block]
  set file [open $flow_dir/${stage_out}_stale.txt w]
  puts $file [join $stale \n]
  close $file
  set routed_args {}
  if {[llength $::stale_routed]} {
    if {![grt::have_routes]} {
      error "[llength $::stale_routed] nets of the earlier sessions need their global routes, and the global router has none"
    }
    set file [open $flow_dir/${stage_out}_routed.txt w]
    puts $file [join $::stale_routed \n]
    close $file
    # Once a session: the routes of the nets that it has not touched stay
    # as they are until its incremental global routing ends
    if {![info exists ::routes_estimated]} {
      estimate_parasitics -global_routing -spef_file $flow_dir/${stage_out}_routes.spef
      set ::routes_estimated 1
    }
    set routed_args [list $flow_dir/${stage_out}_routes_CORNER.spef $flow_dir/${stage_out}_routed.txt]
  }
  estimate_parasitics -placement -spef_file $flow_dir/${stage_out}_estimate.spef
  foreach corner {slow fast} {
    exec python3 flow/merge_spef.py $flow_dir/${stage_out}_$corner.spef \
      $flow_dir/${stage_out}_estimate_$corner.spef $flow_dir/${stage_out}_stale.txt \
      $flow_dir/${stage_out}_merged_$corner.spef {*}[string map [list CORNER $corner] $routed_args] >@ stdout
    read_spef -corner $corner $flow_dir/${stage_out}_merged_$corner.spef
  }
  puts "Parasitics: [llength $stale] nets estimated, [llength $::stale_routed] of them on their global routes where those reach every pin"
}
# A net that the repair makes or changes gets the placement estimate: the
# resizer estimates the nets that it touches again from the source of the
# last estimate, and with none it saw them without wire (in eco_third it
# strung delay cells 198 um from their loads, judged as pin loads alone).
read_parasitics
set ::clock_tree_built 1
read_mode $mode
read_parasitics
puts "Before the repair, $mode, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every cell's master and place
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [cell_states $block]
set ::before $before

# Buffer each memory input that reads a slow slew, in front of the pin
# A memory's inputs are broadcast to several memories, and a net that
# passes one memory on its way to the next crosses it: in eco_sixth
# u_steer1's A_BIST_ADDR[2] net ran 306 um over the memory and read
# 0.86 ns of slew against the pin's 0.595 ns once routed again. A buffer in
# the channel in front of the pin leaves the pin a short stub. Returns the
# number of buffers added.
# A memory input over the bar takes every memory input on its net with it:
# each buffer loads the net that it joins, and on a trial of clean19's
# shift session the buffers of one pass took the memory pins left on their
# nets over the bar (net16556, four pins to 0.446 ns), pass after pass.
proc isolate_macro_inputs {block buffer_master bar halo row_height} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  set inputs {}
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical */A_*] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    lappend inputs [list $iterm $slew]
    if {$slew > $bar} {
      dict set slow_nets [$net getName] 1
    }
  }
  foreach input $inputs {
    lassign $input iterm slew
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {![dict exists $slow_nets [$net getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y < $centre_y} {
      set y [expr {[$box yMin] - round(($halo + 2 * $row_height) * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(($halo + $row_height) * $dbu)}]
    }
    set name [unique_name $block "macro_input_${added}"]
    set buffer [odb::dbInst_create $block $master $name]
    set stub [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Memory input %s/%s: %.3f ns, buffered" [$inst getName] \
      [[$iterm getMTerm] getName] $slew]
    incr added
  }
  puts "Memory inputs buffered: $added"
  return $added
}

# Drive each output that the extraction puts over its capacitance limit
# through a large buffer beside it
# The design repair judges a net's wire by its own estimate of the route.
# In clean_seventh an sg13g2_nor2_2 drove one register 367 um away, and the
# routed wire read 0.371 pF on the ECO's extraction (sign-off 0.348 pF,
# limit 0.3 pF); the repair, estimating the straight route and finding no
# larger nor2, left it. The buffer takes the wire and the gate drives only
# the buffer. Returns the number of buffers added.
proc buffer_heavy_outputs {block buffer_master} {
  global flow_dir stage_out
  set master [[ord::get_db] findMaster $buffer_master]
  set report $flow_dir/${stage_out}_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set added 0
  set seen [dict create]
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(\S+)/(\w+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
    # each corner lists its own violators
    if {[dict exists $seen $inst_name/$pin]} continue
    dict set seen $inst_name/$pin 1
    set iterm [$block findITerm "[string map {[ \\[ ] \\]} $inst_name]/$pin"]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm "$inst_name/$pin"]
    }
    if {$iterm eq "NULL"} {
      error "capacitance report names $inst_name/$pin, which is not in the layout"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]]} continue
    set inst [$iterm getInst]
    set name [unique_name $block "heavy_output_${added}"]
    set buffer [odb::dbInst_create $block $master $name]
    set far [odb::dbNet_create $block "${name}_net"]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      $load disconnect
      $load connect $far
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "Capacitance: $inst_name/$pin drives the routed wire through $name"
    incr added
  }
  puts "Heavy outputs buffered: $added"
  return $added
}

# Split each clock net whose sink pins read a slow slew, by place
# A buffer takes each group of slow pins that lie within a radius of the
# group's farthest pin from the driver; slow pins within that radius of the
# driver stay on it, since they lose their slow slew with the far load.
# repair_clock_slews (flow/common.tcl) puts one buffer at the centre of all
# the slow pins of a net: in eco_eighth it put clock_slew_13 at y = 508 um
# for pins at 480 to 830 um, and u_resolver.steering_data_hold[53]_reg,
# 19 um from the net's driver, then hung on a 348 um stub back north and
# read 166.51 ps at typical at sign-off (150 ps allowed). Returns the
# buffers added.
proc split_slow_clock_nets {block bar buffer_master radius} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]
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
  set kept 0
  dict for {net_name iterms} $slow_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "Clock slew: $net_name has no driving cell, left alone"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} { lassign [[$driver getInst] getLocation] dx dy }
    set far {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $reach} {
        incr kept
        continue
      }
      lappend far [list $distance $x $y $iterm]
    }
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far] > 0} {
      lassign [lindex $far 0] - sx sy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry - x y
        if {abs($x - $sx) + abs($y - $sy) <= $reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set xs {}
      set ys {}
      foreach entry $group {
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
      }
      set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
      set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
      set buffer [odb::dbInst_create $block $master "clock_slew_${added}_[regsub -all {[^A-Za-z0-9_]} $net_name _]"]
      set branch [odb::dbNet_create $block "[$buffer getName]_net"]
      $branch setSigType CLOCK
      foreach entry $group {
        set iterm [lindex $entry 3]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "Clock slew: [dict size $slow_pins] nets with slow pins, $added buffers, $kept pins left on their driver"
  return $added
}

# Take hold cells off failing setup paths where hold does not need them
# The tree stage repairs hold on its own estimate of the clock arrivals, and
# its delay cells sit at the driver, in front of every load. In eco_eighth
# the worst setup path (-0.291 ns) ran from u_covariance.u_lane1.row_im[1]
# through hold27839 (sg13g2_dlygate4sd3_1, 0.611 ns) and hold25845 into a
# fanout tree. A hold cell goes when the setup slack through it is under
# the bar and the hold slack through it, less the cell's own least delay,
# stays over the margin; the hold repair that follows puts back at the
# loads what hold then needs. With no margin given every such cell goes:
# in clean_ninth hold23326 was kept for 0.086 ns of hold slack in mbist and
# carried the worst setup path of the run (-1.941 ns), where a delay in
# front of the one pin that needed it would have cost that path nothing. Sets ::eco_pruned_nets to the nets that
# took the loads, and returns the cells taken out.
proc prune_hold_cells {block setup_bar hold_margin} {
  set ::eco_pruned_nets {}
  set removed 0
  set candidates 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} continue
    if {[llength [$out_net getBTerms]] > 0} continue
    set pin [get_pins $name/X]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup >= $setup_bar} continue
    incr candidates
    set hold [get_property $pin slack_min]
    set edge [get_timing_edges -from [get_pins $name/A] -to $pin]
    set delay [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    if {$hold_margin ne "" && ($hold eq "" || $hold - $delay < $hold_margin)} {
      puts [format "Hold cell %s kept: setup %.3f, hold %.3f, delay %.3f ns" $name $setup $hold $delay]
      continue
    }
    puts [format "Hold cell %s taken out: setup %.3f, hold %.3f, delay %.3f ns" $name $setup $hold $delay]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    # The driver's wire ends at the removed cell: off with it, so that the
    # routing session routes the net to its new loads
    if {[$in_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$in_net getWire]
    }
    lappend ::eco_pruned_nets [$in_net getName]
    incr removed
  }
  puts "Hold cells on setup paths under $setup_bar ns: $candidates, taken out $removed"
  return $removed
}


# Repair hold
# The nets that the repair adds have no parasitics until they are routed;
# hold buffers are small and near their loads, so that errs little.
global_route -start_incremental -allow_congestion
if {$mode eq "mbist"} {
  # Clock nets that routing detoured, before the data repairs see the tree
  split_slow_clock_nets $block $eco_clock_slew_bar $cts_root_buffer $eco_clock_slew_radius
  # Clock-gate outputs that legalization stretched: in eco_sixth a gate drove
  # 349.8 fF (limit 300) over 261 um to the top of its subtree
  buffer_clock_gate_outputs $block $cts_root_buffer $gate_drive_span
  # The new nets take the placement estimate, the rest their extraction again
  read_parasitics
  # The branches are not balanced again here: the hold buffers of the
  # routed layout sit on paths that such a balance moves. On a trial on
  # drt_sixth, 503 balance buffers took the setup repair's WNS from -0.685
  # to -0.524 ns, and the ECO then ended at -0.883 ns on a path whose launch
  # the balance had delayed by 0.47 ns past 1.38 ns of hold delay cells
  # (TNS -64.6 against -21.9 ns).
}
if {$mode in {mbist func}} {
  # Slew, capacitance and setup first, in each mode that times the logic
  # mbist's case analysis turns off functional paths, so func repairs setup
  # in a session of its own. In eco_tenth only mbist did, on a view that
  # read the nets of its own new cells as pin loads once they were re-read,
  # and sign-off found 62 endpoints failing by up to 1.109 ns.
  # The extracted wiring of the first routed run put 0.28 pF on single
  # o21ai_1 outputs in the egress (4.1 ns slews) and read setup at
  # -2.75 ns, against -0.89 ns on the global-route estimate.
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  # Hold cells that only cost setup; the loads' nets take the placement
  # estimate until the routing session routes them
  if {[prune_hold_cells $block $eco_prune_setup_bar $eco_prune_hold_margin] > 0} {
    read_parasitics
  }
  # Every failing endpoint: with the worst alone in view, clean_seventh's
  # ECO left 81 endpoints, the worst with four sg13g2_buf_1 fanout buffers
  # of 0.64 to 0.71 ns each in series, unsized
  repair_timing -setup -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -sequence $eco_setup_repair_sequence -setup_margin $eco_setup_margin
  # Rebuffer chains are pure delay on the paths they sit on (flow/common.tcl)
  remove_rebuffer_chains $block
}
# Hold at the failing pins first, each guarded by its own setup slack: the
# live slack in mbist and func, and the slack that the earlier sessions
# wrote (mbist for func, func for shift); repair_timing then takes what is
# left (ports, and pins whose setup could not pay), keeping to the setup
# slack of the session's mode.
set guard_in [dict get {mbist "" func eco_mbist shift eco_func} $mode]
set guard [expr {$guard_in eq "" ? [dict create] : [read_setup_guard $flow_dir/$guard_in.setup]}]
set live [expr {$mode ne "shift"}]
if {![info exists ::load_hold_chains]} { set ::load_hold_chains [dict create] }
proc repair_hold_round {block live guard round} {
  global eco_load_hold_cells eco_hold_margin eco_load_hold_setup_margin \
    eco_load_hold_max_chain eco_load_hold_passes mode
  repair_hold_at_loads $block $eco_load_hold_cells $eco_hold_margin $eco_load_hold_setup_margin \
    $eco_load_hold_max_chain $eco_load_hold_passes $live $guard ${mode}_$round \
    {apply {{} {read_parasitics}}}
  repair_timing -hold -hold_margin $eco_hold_margin
}
repair_hold_round $block $live $guard 1
# Repair the slews and loads that the hold buffers made, then hold again
# On eco_fifth five memory inputs read up to 0.805 ns of slew against
# 0.595 ns, and a steering register drove 348 fF against 300 fF, all on
# nets that the hold repair had changed after the slew repair.
if {$mode ne "func"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  isolate_macro_inputs $block $weak_driver_buffer $macro_pin_slew_bar $macro_halo $row_height
  buffer_heavy_outputs $block $heavy_output_buffer
  read_parasitics
  # The memory-input buffers load the nets that they join: on clean19's
  # eco_shift.odb, 50 memory inputs read 0.40 to 0.51 ns of slew in the
  # session's own view, behind sg13g2_buf_1 fanout buffers that each drove
  # a memory pin and up to six of those buffers (net15418 to
  # u_tracker.u_basis1's A_BIST_DIN[45], 0.509 ns; 0.765 ns against
  # 0.595 ns at sign-off on clean18). Those nets are repaired again, and
  # the memory inputs still over the bar get buffers of their own, in
  # passes: on a trial of clean19's shift session with one such pass, the
  # three buffers that it put on net16556 took the slew of the four memory
  # pins left on the net's sg13g2_buf_1 from under the bar to 0.446 ns.
  for {set pass 1} {$pass <= $macro_input_passes} {incr pass} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    read_parasitics
    if {[isolate_macro_inputs $block $weak_driver_buffer $macro_pin_slew_bar $macro_halo $row_height] == 0} {
      break
    }
    read_parasitics
  }
  repair_hold_round $block $live $guard 2
}
# Memory inputs over the bar as the session ends, for the run record
set slow_inputs 0
set worst_input 0.0
foreach pin [get_pins -hierarchical */A_*] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $macro_pin_slew_bar} continue
  incr slow_inputs
  set worst_input [expr {max($worst_input, $slew)}]
}
puts [format "Memory inputs over %.2f ns of slew at the end of %s: %d, worst %.3f ns" \
  $macro_pin_slew_bar $mode $slow_inputs $worst_input]
if {$mode ne "shift"} {
  write_setup_guard $flow_dir/$stage_out.setup $guard
}

# Legalize only the new and resized cells
# With every cell free, legalizing six buffers moved 5,249 cells by up to
# 170 um on a trial, and each moved cell's nets would be routed again.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/${stage_out}_incremental.rpt

# Nets whose pins changed
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
# Nets that took the loads of a removed hold cell: no cell of theirs moved
if {[info exists ::eco_pruned_nets]} {
  foreach name $::eco_pruned_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
    }
  }
}
set file [open $flow_dir/$stage_out.nets.tmp w]
puts $file [join [dict keys $touched] \n]
close $file
file rename -force $flow_dir/$stage_out.nets.tmp $flow_dir/$stage_out.nets
puts "ECO $mode: $changed cells added, resized or moved, [dict size $touched] nets to route again"

# Report on the extracted wiring; the new nets are not annotated
puts "After the repair, $mode"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_tns
report_design_area
save_stage $stage_out
