set measure_name "idle_power power"
source [file join [file dirname [info script]] flat_session.tcl]

proc window_power {} {
  read_levels
  read_constraints
  read_parasitics
  read_saif -scope $::env(SCOPE) [need_file $::env(ACTIVITY)]

  # pins by the source of their activity
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  set sources {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      dict set sources $source $count
    } elseif {[string trim $line] ne ""} {
      fail "report_activity_annotation line not read: $line"
    }
  }
  set pins [tcl::mathop::+ {*}[dict values $sources]]
  set simulated 0
  foreach source {saif vcd} {
    if {[dict exists $sources $source]} {
      incr simulated [dict get $sources $source]
    }
  }
  if {$pins == 0} {
    fail "report_activity_annotation counted no pins"
  }

  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  set report [open $::env(REPORT) w]
  puts $report $text
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      close $report
      fail "no $group row in report_power"
    }
    puts $report "POWER [string tolower $group]_w $total"
  }
  puts $report "activity sources: $sources"
  puts $report [format "POWER annotated_pct %.2f" [expr {100.0 * $simulated / $pins}]]
  puts $report "POWER pins $pins"
  close $report
}

if {[catch {window_power} message]} {
  puts $::errorInfo
  fail "session error: [lindex [split $message \n] 0]"
}
puts "$measure_name: pass"
