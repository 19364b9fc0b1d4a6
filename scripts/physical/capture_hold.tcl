# Hold at the ingress crossing endpoints in shift mode
#
# constraints/shift.sdc keeps the hold check of the 108 ingress crossing
# endpoints (the head register and the synchronizers' first stages), which a
# capture cycle clocks from clk. This reports the hold slack of each of them
# on a given SPEF and corner, and fails unless all 108 are timed and met.
#   PHYSICAL_ODB   database (default: the flow's final.odb)
#   CAPTURE_SPEF   parasitics of that database at the corner (required)
#   CAPTURE_CORNER slow, typ or fast (default fast)
#   FAULT          "slow_data": require 5 ns of delay into every endpoint,
#                  more than any of their paths has, to show that the check
#                  fails

source flow/settings.tcl
source flow/common.tcl

proc stop {message} {
  puts "CAPTURE HOLD CHECK FAIL: $message"
  exit 1
}

set odb [expr {[info exists ::env(PHYSICAL_ODB)] ? $::env(PHYSICAL_ODB) : "$flow_dir/final.odb"}]
set spef [expr {[info exists ::env(CAPTURE_SPEF)] ? $::env(CAPTURE_SPEF) : ""}]
set corner [expr {[info exists ::env(CAPTURE_CORNER)] ? $::env(CAPTURE_CORNER) : "fast"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {![file isfile $odb]} { stop "no database $odb" }
if {$spef eq "" || ![file isfile $spef]} { stop "no SPEF (set CAPTURE_SPEF)" }
if {![dict exists $corner_views $corner]} { stop "unknown corner $corner" }

define_corners $corner
foreach lib [liberty_files $corner] {
  read_liberty -corner $corner $lib
}
read_db $odb
read_spef $spef
read_mode shift

set pattern {^u_ingress\.(head\[[0-9]+\]_reg|u_sync_[a-z_]+\.stage1(\[[0-9]+\])?_reg)/D$}
set pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] \
    -filter "direction == input && lib_pin_name == D"] {
  if {[regexp $pattern [get_full_name $pin]]} { lappend pins $pin }
}
if {[llength $pins] != 108} { stop "found [llength $pins] crossing endpoints, expected 108" }
if {$fault eq "slow_data"} {
  set_min_delay 5.0 -to $pins
} elseif {$fault ne ""} {
  stop "unknown fault $fault"
}

set worst ""
set timed 0
set missed 0
foreach pin $pins {
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { continue }
  incr timed
  set slack [[lindex $paths 0] slack]
  set slack [expr {$slack * 1e9}]
  if {$slack < 0} { incr missed }
  if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
}
puts "corner $corner, [llength $pins] crossing endpoints, $timed timed"
if {$timed != [llength $pins]} { stop "[expr {[llength $pins] - $timed}] crossing endpoints untimed" }
puts [format "worst hold %.4f ns at %s" {*}$worst]
if {$missed} { stop "$missed crossing endpoints miss hold, worst [format %.4f [lindex $worst 0]] ns" }
puts "CAPTURE HOLD CHECK PASS: 108 crossing endpoints, worst [format %.4f [lindex $worst 0]] ns"
