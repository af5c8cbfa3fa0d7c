set measure_name "flat_timing $::env(CORNER) $::env(MODE)"
source [file join [file dirname [info script]] flat_session.tcl]

proc time_session {} {
  global corner mode
  read_levels
  set sdc [read_constraints]
  read_parasitics

  set missing [unannotated_loaded_drivers]
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # figures
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]

  set report [open $::env(REPORT) w]
  puts $report "flat timing of svx_slice, $mode mode, $corner corner"
  puts $report "constraints [file normalize $sdc]"
  puts $report [format "setup worst %.1f ps, total %.1f ps, %d failing endpoints" $setup $setup_tns $setup_failing]
  puts $report [format "hold worst %.1f ps, total %.1f ps, %d failing endpoints" $hold $hold_tns $hold_failing]
  puts $report "loaded drivers without parasitics [llength $missing]"
  foreach name [lrange $missing 0 19] {
    puts $report "  $name"
  }
  close $report

  # worst paths
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 >> $::env(REPORT)
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 >> $::env(REPORT)

  puts [format "FIGURE %s %s setup_ps %.1f setup_tns_ps %.1f setup_failing %d hold_ps %.1f hold_tns_ps %.1f hold_failing %d unannotated %d" \
          $corner $mode $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing [llength $missing]]

  set faults {}
  if {[llength $missing]} {
    lappend faults "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }
  if {$setup < 0} {
    lappend faults [format "setup slack %.1f ps at %d endpoints" $setup $setup_failing]
  }
  if {$hold < 0} {
    lappend faults [format "hold slack %.1f ps at %d endpoints" $hold $hold_failing]
  }
  return $faults
}

if {[catch {time_session} faults]} {
  puts $::errorInfo
  fail "session error: [lindex [split $faults \n] 0]"
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "$measure_name: pass"
