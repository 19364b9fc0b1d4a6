# Hold repair at the pins that need it, for the ECO (flow/eco_hold.tcl).
# Needs unique_name from flow/clock_gates.tcl. Tried at the tree and
# global-route stages as well on clean_ninth's placement, it did not gain
# there (runs/tenth_pass.rst), and those stages keep repair_timing.

# Repair hold at each failing endpoint, in front of its pin
# repair_timing puts its delay at the first driver on the path whose setup
# slack allows it, in the session's mode, and so in front of every load
# behind that driver. In clean_ninth the shift session put hold28037
# (sg13g2_dlygate4sd3_1, 0.778 ns at slow) on the output of
# u_ingress.snapshot_valid_reg, whose only load was the chain of two
# earlier hold cells; shift times no functional path, and the register's
# path to itself then missed setup by 1.941 ns at sign-off, the worst of
# the run; the buffer that the session had put in front of the scan input
# behind it (scan_isolate_18) did not help, since the repair walks from the
# path's start and found the delay cells there first. Here each endpoint
# that misses hold (a register, clock-gate or memory input) gets a chain of
# delay cells between its net and its pin, so that only the paths into
# that pin are slowed, and only as far as that pin's setup slack allows:
# the live slack in a mode that times the logic (mbist, func), and the
# slack that the earlier sessions wrote (guard) less the cells put in
# front of the pin since. Where the pin's setup cannot pay, the cell goes
# in front of the next input back along the pin's worst hold path whose
# setup can: the hold path may share the pin with a long setup path but
# not its whole way (u_covariance.clock_gate_26_clone_2/GATE on the first
# run of this repair: hold -0.113 ns from u_covariance.u_lane0.reading_reg
# through u_covariance.cell_10963/A2, setup slack 5.84 ns at that input).
# One cell per site and pass, the shortest that covers what the pin lacks;
# a cell that takes its site's setup slack under setup_margin comes off
# again. Ports are left to repair_timing. refresh is the command that
# brings the parasitics up to date after cells go in or come off (the
# session's estimate, and its extraction or global routes read again).
# Returns the cells added.
# Where a cell in front of a pin goes: at the pin's cell, or for a memory
# pin in the channel in front of it, as isolate_macro_inputs puts its
# buffers (flow/eco_hold.tcl). At the memory's origin, as first written,
# load_hold_mbist_1_403 drove 366.8 fF of wire to its pin at sign-off on
# eco_tenth (300 fF allowed).
proc hold_cell_place {iterm} {
  global macro_halo row_height
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "memory pin [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
  set box [$inst getBBox]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - round(($macro_halo + 2 * $row_height) * $dbu)}]
  } else {
    set y [expr {[$box yMax] + round(($macro_halo + $row_height) * $dbu)}]
  }
  return [list $x $y]
}
proc hold_cell_delay {name min_max} {
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]] {
    foreach rf {rise fall} {
      set value [get_property $edge delay_${min_max}_$rf]
      if {$value ne "" && $value > $delay} { set delay $value }
    }
  }
  return $delay
}
proc guarded_setup_slack {name pin live guard} {
  set setup 1e9
  if {$live} {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value ne "INF"} { set setup $value }
  }
  if {[dict size $guard]} {
    # a pin that the earlier sessions did not time: with no live slack
    # either, no delay goes in front of it
    if {![dict exists $guard $name]} { return [expr {$live ? $setup : -1e9}] }
    set base [dict get $guard $name]
    if {[dict exists $::load_hold_chains $name]} {
      foreach other [dict get $::load_hold_chains $name] {
        set base [expr {$base - [hold_cell_delay $other max]}]
      }
    }
    set setup [expr {min($setup, $base)}]
  }
  return $setup
}
proc repair_hold_at_loads {block masters margin setup_margin max_chain passes live guard tag refresh} {
  # delay cells: name, and an estimate of the least delay at the fast corner
  # to pick the shortest that covers a pin's lack
  set added 0
  set refused [dict create]
  set given_up [dict create]
  if {![info exists ::load_hold_chains]} { set ::load_hold_chains [dict create] }
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set lacking [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$end slack]]
      if {[dict exists $lacking $name] && $slack >= [lindex [dict get $lacking $name] 0]} continue
      # the sites where a cell may go: the pin, then the inputs of the
      # path's cells back to its launching register, nearest first
      set sites [list $pin]
      foreach site [lrange [[$end path] pins] 1 end] {
        if {[$site is_top_level_port]} break
        set site_iterm [sta::sta_to_db_pin $site]
        if {$site_iterm eq "NULL"} break
        if {[[[$site_iterm getInst] getMaster] isSequential]} break
        if {![$site_iterm isInputSignal]} continue
        lappend sites $site
      }
      dict set lacking $name [list $slack $sites]
    }
    set inserted {}
    set used [dict create]
    dict for {name entry} $lacking {
      lassign $entry slack sites
      # the first site whose setup has not refused a cell already; a site
      # that another pin's path took in this pass waits for the next, so
      # that the cell the guard may take off is always the chain's last
      set pin ""
      set busy 0
      foreach site $sites {
        set site_name [get_full_name $site]
        if {[dict exists $refused $site_name]} continue
        if {[dict exists $used $site_name]} { set busy 1; break }
        set pin $site
        break
      }
      if {$busy} continue
      if {$pin eq ""} {
        dict set given_up $name [llength $sites]
        continue
      }
      dict set used [get_full_name $pin] 1
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set chain [expr {[dict exists $::load_hold_chains $name] ? [dict get $::load_hold_chains $name] : {}}]
      if {[llength $chain] >= $max_chain} {
        dict set refused $name "chain of $max_chain"
        continue
      }
      set lack [expr {$margin - $slack}]
      set choice [lindex $masters end 0]
      foreach entry $masters {
        lassign $entry master estimate
        if {$estimate >= $lack} { set choice $master; break }
      }
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $choice] \
                  [unique_name $block "load_hold_${tag}_$added"]]
      set stub [odb::dbNet_create $block "[$cell getName]_net"]
      $iterm disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $stub
      $iterm connect $stub
      $cell setLocation {*}[hold_cell_place $iterm]
      $cell setPlacementStatus PLACED
      lappend chain [$cell getName]
      dict set ::load_hold_chains $name $chain
      lappend inserted [list $name [$cell getName] $iterm $net $stub $cell $pin]
      incr added
    }
    puts [format "Hold at loads, pass %d: %d pins under %.3f ns, %d cells" $pass \
      [dict size $lacking] $margin [llength $inserted]]
    if {![llength $inserted]} break
    {*}$refresh
    # the setup guard: take off a cell that leaves its pin under the margin
    set removed 0
    foreach entry $inserted {
      lassign $entry name cell_name iterm net stub cell pin
      set setup [guarded_setup_slack $name $pin $live $guard]
      if {$setup >= $setup_margin} continue
      # the cell is the last of the pin's chain: the pin goes back to its net
      $iterm disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $stub
      $iterm connect $net
      dict set ::load_hold_chains $name [lrange [dict get $::load_hold_chains $name] 0 end-1]
      dict set refused $name [format "setup %.3f ns with the cell" $setup]
      incr removed
      incr added -1
    }
    if {$removed} {
      puts "Hold at loads, pass $pass: $removed cells taken off again for setup"
      {*}$refresh
    }
  }
  dict for {name reason} $refused {
    puts "Hold at loads: no cell in front of $name ($reason)"
  }
  dict for {name count} $given_up {
    puts "Hold at loads: $name left to repair_timing (no site of $count on its path could pay)"
  }
  # the cells' delays as placed, for the estimates in flow/settings.tcl
  set delays [dict create]
  dict for {name chain} $::load_hold_chains {
    foreach cell $chain {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} continue
      dict lappend delays [[$inst getMaster] getName] [hold_cell_delay $cell min]
    }
  }
  dict for {master values} $delays {
    puts [format "Hold at loads: %s, %d cells, least delay %.3f to %.3f ns" $master \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "Hold at loads: $added cells, [dict size $refused] sites refused, [dict size $given_up] pins left"
  return $added
}

# Write the setup slack of every input pin that the hold repair may delay
# (register, clock-gate and memory inputs, and the inputs of the cells on
# their paths), for the later sessions' guard: the live slack, and no more
# than the earlier sessions' guard less the cells put in front of the pin
# since
proc write_setup_guard {file_name guard} {
  set file [open $file_name.tmp w]
  set count 0
  foreach pin [get_pins -quiet -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set value [get_property $pin slack_max]
    if {$value eq "" || $value eq "INF"} continue
    set name [get_full_name $pin]
    if {[dict exists $guard $name]} {
      set value [expr {min($value, [guarded_setup_slack $name $pin 0 $guard])}]
    }
    puts $file "$name\t$value"
    incr count
  }
  close $file
  if {!$count} { error "setup guard: no pin slack to write" }
  file rename -force $file_name.tmp $file_name
  puts "Setup guard: $count pin slacks written to $file_name"
}
proc read_setup_guard {file_name} {
  if {![file isfile $file_name]} {
    error "no setup guard $file_name: the earlier session writes it"
  }
  set guard [dict create]
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    lassign [split $line \t] name value
    if {![string is double -strict $value]} {
      error "setup guard $file_name: unparsed line '$line'"
    }
    dict set guard $name $value
  }
  close $file
  if {![dict size $guard]} { error "setup guard $file_name is empty" }
  return $guard
}
