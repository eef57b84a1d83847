source [file join [file dirname [info script]] flat_load.tcl]

set mode [flat_setting "flat timing" FLAT_MODE]
set corner [flat_setting "flat timing" FLAT_CORNER]
set levels [flat_levels "flat timing"]
flat_require_routes "flat timing" $levels
flat_load "flat timing" $levels

set failed 0
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    flat_fail "flat timing" "no $kind path in $mode at $corner"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    flat_fail "flat timing" "unreadable $kind slack $slack"
  }
  puts [format "FIGURE flat_%s_slack_%s_%s_ps %.1f (limit 0)" $kind $mode $corner $slack]
  if {$slack < 0} {
    report_checks -path_delay $delay -format full_clock_expanded -digits 1
    set failed 1
  }
}
# scan_en at each clock's registers, whose hold the shift mode must check
if {$mode eq "shift"} {
  foreach clock {clk pclk} {
    set ends [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks $clock] -group_path_count 1]
    if {![llength $ends]} {
      flat_fail "flat timing" "no hold check from scan_en to the $clock registers in $mode at $corner"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} {
      flat_fail "flat timing" "unreadable hold slack $slack from scan_en to $clock"
    }
    puts [format "FIGURE flat_hold_slack_scan_en_%s_%s_%s_ps %.1f (limit 0)" $clock $mode $corner $slack]
    report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks $clock] -format full_clock_expanded -digits 1
    if {$slack < 0} {
      set failed 1
    }
  }
}
exit $failed
