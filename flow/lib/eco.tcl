source [file join [file dirname [info script]] common.tcl]

read_views_corners {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# The extraction annotates one corner in memory, so it is written out and
# read back for both.
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef

# slew repair on extracted parasitics
# The repair before routing works from estimated wires, which read a few
# percent under extraction on long nets. Every driver of a pin over its slew
# limit takes the SLVT cell of the same size, whose outline and pins are the
# same, so the routing stands as it is.
utl::teeStringBegin
report_check_types -max_slew -violators
set log [utl::teeStringEnd]
set block [ord::get_db_block]
set drivers {}
foreach line [split $log "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> instance pin]} {
    continue
  }
  set iterm [[$block findInst $instance] findITerm $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver != "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0} {
    lappend drivers [$driver getInst]
  }
}

set swapped 0
foreach inst [lsort -command compare_names $drivers] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> cell vt]} {
    puts "eco: [$inst getName] ($master) has no faster flavour and is left"
    continue
  }
  set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  $inst swapMaster $faster
  incr swapped
  puts "eco: [$inst getName] $master to [$faster getName]"
}
save_stage 5_eco

set out [open $report_dir/5_eco.txt w]
puts $out "drivers swapped to SLVT for slew: $swapped of [llength $drivers]"
close $out
