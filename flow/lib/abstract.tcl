source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
read_views_corners [list $corner]
read_db $build_dir/6_final.odb

# The drivers of the constraints are left out, because the timing model would
# count the clock port's driver into every arc.
set ::svx_timing_view 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics of the final database
# Extraction alone does not annotate the timer until its SPEF is read back,
# so the views were once made without the partition's wires (flat timing of
# the top's run S11: the port registers of the walker 59 to 69 ps and of the
# banks 53 to 61 ps later at SS than their latency files, and the walker's
# arc to cmd_seq[0] 90 ps short).
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_$corner $build_dir/timing_$corner.lib

# The timing model gives its pins no slew limit, so the level above would
# neither repair nor report the slew at a partition's inputs, which the
# sign-off judges against the kit's cells' limit of 320 ps (run S2 of the
# top: 22 partition pins up to 0.56 ns, none seen by the timer). Each input
# pin of the model takes that limit, as the kit's cells' inputs do; the
# timer applies a library's default limit to outputs alone.
set in [open $build_dir/timing_$corner.lib]
set text [read $in]
close $in
if {![regexp {\n\s*time_unit\s*:\s*"1ps"\s*;} $text]} {
  fail "no time unit of 1ps in $build_dir/timing_$corner.lib"
}
set inputs [regsub -all {\n(\s*)direction\s*:\s*input\s*;} $text "&\n\\1max_transition : 320;" text]
if {$inputs == 0} {
  fail "no input pin in $build_dir/timing_$corner.lib"
}
set out [open $build_dir/timing_$corner.lib w]
puts -nonewline $out $text
close $out
puts "slew limit of 320 ps on $inputs input pins of the timing model"

# The mean clock arrival at the partition's port registers, late and early,
# which the top's tree balances its own registers to: the registers that
# take an input port or drive an output port, since those alone meet the
# top's registers across the partition pins. The mean over all registers
# read 60 ps earlier than the port registers in the bank, and the flat
# clock check of the first top sign-off found the top's registers and the
# partitions' port registers 89 to 184 ps apart.
set port_registers [dict create]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}
proc add_port_register {pin} {
  upvar port_registers port_registers
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL" && [balance_is_register $iterm]} {
    dict set port_registers [balance_pin_name $iterm] 1
  }
}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    add_port_register $pin
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    add_port_register $pin
  }
}
set late 0.0
set early 0.0
set count 0
foreach name [dict keys $port_registers] {
  set pin [get_pins $name]
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  incr count
}
if {$count == 0} {
  fail "no port register clock pins found for the mean clock arrival"
}
set out [open $build_dir/clock_latency_$corner.txt w]
puts $out [format "late %.1f early %.1f" [expr {$late / $count}] [expr {$early / $count}]]
close $out
puts [format "mean port register clock arrival at %s: late %.1f ps, early %.1f ps, over %d pins" $corner [expr {$late / $count}] [expr {$early / $count}] $count]

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
