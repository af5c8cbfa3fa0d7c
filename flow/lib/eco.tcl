source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database, so the pins over
# their slew limit are found in a session of their own, and the repair reads
# the routed database afresh.
read_views_corners {slow fast}
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$::env(ECO_PASS) == "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules

  # The extraction annotates one corner in memory, so it is written out and
  # read back for both.
  write_spef $build_dir/5_route.spef
  read_spef $build_dir/5_route.spef

  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set drivers {}
  foreach line [split $log "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> instance pin]} {
      continue
    }
    set driver [[[[$block findInst $instance] findITerm $pin] getNet] getFirstOutput]
    if {$driver != "NULL" && [lsearch -exact $drivers [[$driver getInst] getName]] < 0} {
      lappend drivers [[$driver getInst] getName]
    }
  }
  set out [open $build_dir/5_eco_drivers.txt w]
  puts $out [join [lsort $drivers] "\n"]
  close $out
  exit
}

# slew repair
# The repair before routing judged these nets from estimated wires, which
# read a few percent under extraction on long nets. Each driver of a pin over
# its slew limit takes a buffer at least half as strong again.
set next_size {
  BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10
  BUFx8 BUFx12 BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx24 BUFx16f BUFx24
}
set resized {}
foreach name [split [string trim [read [open $build_dir/5_eco_drivers.txt]]] "\n"] {
  if {$name == ""} {
    continue
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size vt] || ![dict exists $next_size $size]} {
    puts "eco: $name ($master) is not a buffer and is left"
    continue
  }
  set bigger [[ord::get_db] findMaster [dict get $next_size $size]_ASAP7_75t_$vt]
  $inst swapMaster $bigger
  lappend resized $inst
  puts "eco: $name $master to [$bigger getName]"
}

# legalize and reroute
# Only the resized cells may move, and the nets on them are routed again.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
save_stage 5_eco

set out [open $report_dir/5_eco.txt w]
puts $out "drivers resized for slew: [llength $resized]"
close $out
