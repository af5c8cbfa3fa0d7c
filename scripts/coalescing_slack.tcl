source [file join [file dirname [file dirname [file normalize [info script]]]] flow/lib/common.tcl]

read_views slow
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# loop registers
# The loop starts at the compare that S1 registers (and the allocation that
# S2 compares in its place) and ends at the coalescing entries, their gated
# address registers and the wait buffer's push stage.
set starts [get_pins -quiet {
  u_miss.earlier_line*/CLK u_miss.earlier_set*/CLK u_miss.ahead_line*/CLK u_miss.ahead_set*/CLK
  u_miss.allocated*/CLK
}]
set ends [get_pins -quiet {
  u_miss.entry_*/D u_miss.allocated*/D u_miss.g_entry*.u_gate.u_cell/ENA
  u_wait.stage_*/D
}]
if {[llength $starts] == 0 || [llength $ends] == 0} {
  fail "coalescing loop: [llength $starts] start and [llength $ends] end pins found"
}

set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 5 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "coalescing loop: no timed path"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set file $report_dir/coalescing_slack.txt
set out [open $file w]
puts $out [format "coalescing loop at SS: worst setup slack %.1f ps, %s to %s" $slack \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
puts $out "start pins [llength $starts], end pins [llength $ends], margin 100 ps"
close $out
report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $file
puts [exec head -2 $file]

# The loop must keep 100 ps for the first ECO, so less fails.
if {$slack < 100.0} {
  fail [format "coalescing loop slack %.1f ps is under 100 ps" $slack]
}
