set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/$design/setup.tcl

# Runs repeat only with a fixed thread count, so it is not taken from the
# machine.
set_thread_count $thread_count

proc fail {message} {
  utl::error FLW 1 $message
}

# views
proc read_views {corner} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach {master lef lib} [memory_views [used_memories]] {
    read_lef $lef
  }
  foreach {master lef lib} [partition_views $corner] {
    read_lef $lef
  }
  read_corner_liberty $corner
}

# The kit's Liberty files warn about timing groups on output pins, in every
# file, which hides the warnings that matter.
proc read_corner_liberty {corner {scene ""}} {
  suppress_message STA 1212
  set option [expr {$scene == "" ? {} : [list -corner $scene]}]
  foreach lib [corner_liberty $corner] {
    read_liberty {*}$option $lib
  }
  foreach {master lef lib} [memory_views [used_memories]] {
    read_liberty {*}$option $lib
  }
  foreach {master lef lib} [partition_views $corner] {
    read_liberty {*}$option $lib
  }
}

# Hold is repaired at the fast corner while setup is kept at the slow one,
# so the stages after placement load both.
proc read_views_corners {corners} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach {master lef lib} [memory_views [used_memories]] {
    read_lef $lef
  }
  foreach {master lef lib} [partition_views [lindex $corners 0]] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_liberty $corner $corner
  }
}

proc used_memories {} {
  global memories
  return [dict keys $memories]
}

# Hardened partitions are read from their own build folders, one timing
# view per corner.
proc partition_views {corner} {
  global partitions build_dir
  set views {}
  foreach master $partitions {
    set folder [file dirname $build_dir]/$master
    foreach file [list $folder/$master.lef $folder/timing_$corner.lib] {
      if {![file exists $file]} {
        fail "missing view $file of partition $master"
      }
    }
    lappend views $master [lifted_partition_lef $master $folder/$master.lef] $folder/timing_$corner.lib
  }
  return $views
}

# The global router also takes away most of the layer above a macro's
# highest obstruction layer: with the walker's view obstructing M6, the top's
# router found almost no M7 over the walker and drew the nets that cross it
# on M3 (run G3). The level that holds the partitions therefore reads a copy
# of each view without the obstruction on its highest metal layer, made at
# run time in its build folder, and its floorplan puts that obstruction back
# as a routing obstruction of its own over each instance, which blocks that
# layer alone. The rectangles taken out are kept for the floorplan.
proc lifted_partition_lef {master lef} {
  global build_dir lifted_obstructions
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set in_obs 0
  set top 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+M(\d+)\s*;} $line -> number]} {
      set top [expr {max($top, $number)}]
    }
  }
  if {$top == 0} {
    fail "no metal obstruction in the view $lef"
  }
  set kept {}
  set rects {}
  set in_obs 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set dropping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set dropping [expr {$layer == "M$top"}]
    } elseif {$dropping && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  if {[llength $rects] == 0} {
    fail "no rectangle of the M$top obstruction in the view $lef"
  }
  dict set lifted_obstructions $master [list M$top $rects]
  file mkdir $build_dir/views
  set copy $build_dir/views/$master.lef
  set out [open $copy w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  return $copy
}

# The lifted obstructions as routing obstructions of the level, over every
# instance of each partition.
proc restore_partition_obstructions {} {
  global lifted_obstructions
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists lifted_obstructions] || ![dict exists $lifted_obstructions $master]} {
      continue
    }
    lassign [dict get $lifted_obstructions $master] layer rects
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set ox [[$inst getBBox] xMin]
    set oy [[$inst getBBox] yMin]
    set orient [$inst getOrient]
    foreach rect $rects {
      lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
      switch $orient {
        R0 { set box [list $x0 $y0 $x1 $y1] }
        MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        default { fail "partition [$inst getName] has orientation $orient" }
      }
      lassign $box bx0 by0 bx1 by1
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$ox + $bx0}] [expr {$oy + $by0}] \
        [expr {$ox + $bx1}] [expr {$oy + $by1}]
      incr count
    }
  }
  puts "partition obstructions restored: $count"
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# constraints
# Every SDC command that matches nothing warns and carries on in OpenSTA, so
# the warnings are collected and turned into a failure here.
proc read_constraints {file} {
  if {![file exists $file]} {
    fail "missing constraints $file"
  }
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $log "\n"] {
    if {[regexp {WARNING STA-[0-9]+.*not found} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    fail "[llength $unmatched] constraints of $file match nothing"
  }
}

# Unconstrained endpoints named in the settings, each with its reason there,
# are the only ones let through.
proc check_constraints {} {
  global unconstrained_allowed
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults 0
  set listing 0
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
      set listing 1
    } elseif {[regexp {^Warning: } $line]} {
      set listing 0
      incr faults
    } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
      if {[lsearch -exact $unconstrained_allowed $endpoint] < 0} {
        incr faults
      }
    }
  }
  if {$faults > 0} {
    fail "check_setup reports $faults faults"
  }
}

# supplies
# A cell whose supply pin is on no net would pass placement and fail the
# grid check at sign-off, so it is counted here.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are on no net"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro [$inst getName] lies outside the die"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macro [$inst getName] is off the manufacturing grid"
      incr faults
    }
    foreach other [$block getInsts] {
      if {$other == $inst || ![[$other getMaster] isBlock]} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    fail "$faults macro placement faults"
  }
}

# Paths that must keep extra slack get a maximum delay of the period less
# that margin while the placer and the resizer work. It is lifted for the
# reports, which hold the constraints alone.
proc reserve_slack {on} {
  global slack_reserves
  set period [get_property [get_clocks core_clk] period]
  foreach {from to margin} $slack_reserves {
    set ::reserve_delay [expr {$period - $margin}]
    set ::reserve_from [get_pins -quiet $from]
    set ::reserve_to [get_pins -quiet $to]
    # OpenSTA's exception commands fail on pin lists when called from a proc,
    # so they run at the global level.
    if {$on} {
      uplevel #0 {set_max_delay $::reserve_delay -from $::reserve_from -to $::reserve_to}
    } else {
      uplevel #0 {unset_path_exceptions -setup -from $::reserve_from -to $::reserve_to}
    }
  }
}

# Electrical repair, by default with the test pins free so that the scan
# enable and test mode trees are buffered too. A level may bound the length of a wire
# that one driver takes: the placement estimates read long wires well under
# their extraction (run S2 of the top: 195 um nets at 0.51 ns against the
# limit of 0.32 ns).
proc repair_design_level {{free_test_ports 1}} {
  global test_ports max_wire_length_um max_fanout
  set length [expr {[info exists max_wire_length_um] ? [list -max_wire_length $max_wire_length_um] : {}}]
  # A level may cap the loads of a net, which the repair then splits.
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
  if {$free_test_ports} {
    unset_case_analysis [get_ports $test_ports]
  }
  repair_design -slew_margin 10 -cap_margin 10 {*}$length
  if {$free_test_ports} {
    set_case_analysis 0 [get_ports $test_ports]
  }
}

# Setup is repaired with the reserves on. Hold is repaired with the test pins
# free, so that the shift paths of the chains are repaired too, and a repair
# that runs out of buffers (RSZ-0060) keeps what it inserted, so that the
# misses are measured at sign-off.
proc repair_setup_and_hold {{hold 1}} {
  global setup_margin_ps hold_margin_ps test_ports
  reserve_slack 1
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  reserve_slack 0
  if {!$hold} {
    return
  }
  unset_case_analysis [get_ports $test_ports]
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps} message]} {
    puts "hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports $test_ports]
}

# reports
proc vt_share {} {
  global vt_flavours
  set counts [dict create]
  foreach vt $vt_flavours {
    dict set counts $vt 0
  }
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set shares {}
  foreach vt $vt_flavours {
    lappend shares $vt [expr {$total > 0 ? 100.0 * [dict get $counts $vt] / $total : 0}]
  }
  return [list $total $shares]
}

proc cell_area {} {
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} {
      set tap_area [expr {$tap_area + $size}]
    } else {
      set area [expr {$area + $size}]
    }
  }
  return [list $area $macro_area $tap_area]
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc report_stage {stage} {
  global report_dir design
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [cell_area] area macro_area tap_area
  lassign [vt_share] cells shares
  set core_um2 [core_area]
  set file $report_dir/$stage.txt
  set out [open $file w]
  puts $out "design $design stage $stage"
  puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $out [format "cells %d, cell area %.1f um2, macro area %.1f um2, tap area %.1f um2" $cells $area $macro_area $tap_area]
  puts $out [format "utilization %.1f%% of the core (cells, taps and macros)" [expr {100.0 * ($area + $macro_area + $tap_area) / $core_um2}]]
  set line "threshold voltage share:"
  foreach {vt share} $shares {
    append line [format " %s %.1f%%" $vt $share]
  }
  puts $out $line
  close $out
  report_timing_summary $file
  puts [exec head -9 $file]
}

proc report_reserves {file} {
  global slack_reserves
  set out [open $file a]
  foreach {from to margin} $slack_reserves {
    set path [lindex [find_timing_paths -from [get_pins -quiet $from] -to [get_pins -quiet $to] -group_path_count 1] 0]
    if {$path == ""} {
      puts $out "reserved path $from to $to: no path"
      continue
    }
    puts $out [format "reserved path %s to %s: slack %.1f ps, reserve %d ps" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $margin]
  }
  close $out
}

namespace eval sta {
  proc clocks_propagated {} {
    foreach clock [all_clocks] {
      if {[get_property $clock is_propagated]} {
        return 1
      }
    }
    return 0
  }
}

proc report_timing_summary {file} {
  set out [open $file a]
  puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max]]
  if {[sta::clocks_propagated]} {
    puts $out [format "worst hold slack %.1f ps, total negative hold slack %.1f ps, failing hold endpoints %d" \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
      [sta::endpoint_violation_count min]]
  }
  puts $out [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
  report_reserves $file
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
}

# outline
# The core is sized for the area after the scan swap, which follows the
# floorplan, so that the utilization target holds for the placed block.
proc scan_area_growth {} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefixes [synchronizer_prefixes]
  set growth 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} {
      continue
    }
    if {[excluded_from_scan [$inst getName] $prefixes]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set growth [expr {$growth + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $growth
}

proc round_to {value step} {
  return [expr {round($value / $step) * $step}]
}

proc core_size {utilization aspect_ratio} {
  global tap_distance row_height block_step_x block_step_y
  lassign [cell_area] area macro_area
  set area [expr {$area + [scan_area_growth]}]
  set tap_area 0.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core [expr {($area + $macro_area + $tap_area) / $utilization}]
    set width [expr {sqrt($core / $aspect_ratio)}]
    set height [expr {$width * $aspect_ratio}]
    set rows [expr {$height / $row_height}]
    set tap_area [expr {$rows * ($width / $tap_distance + 2) * 0.108 * $row_height}]
  }
  return [list [round_to $width $block_step_x] [round_to $height $block_step_y]]
}

proc initialize_block {core_width core_height} {
  global core_margin site_name platform_dir
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl
}

# macros
proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# A macro is moved so that its first signal pin lies on a routing track of
# its layer, which keeps every pin of the macro on track. Of the two nearest
# tracks, the one that keeps the macro inside the core is taken.
proc place_macro_on_track {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
      break
    }
  }
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set tracks [$grid getGridY]
    set low [expr {[$core yMin] - [$box yMin]}]
    set high [expr {[$core yMax] - [$box yMax]}]
  } else {
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set tracks [$grid getGridX]
    set low [expr {[$core xMin] - [$box xMin]}]
    set high [expr {[$core xMax] - [$box xMax]}]
  }
  set best ""
  foreach track $tracks {
    set shift [expr {$track - $centre}]
    if {$shift >= $low && $shift <= $high && ($best == "" || abs($shift) < abs($best))} {
      set best $shift
    }
  }
  if {$best == ""} {
    fail "no track for macro [$inst getName] inside the core"
  }
  lassign [$inst getLocation] left bottom
  $inst setPlacementStatus PLACED
  if {[$layer getDirection] == "HORIZONTAL"} {
    $inst setLocation $left [expr {$bottom + $best}]
  } else {
    $inst setLocation [expr {$left + $best}] $bottom
  }
  $inst setPlacementStatus FIRM
}

# Each macro gets a halo on every side, and rows are cut around it by the
# tap step. The halo is also stored on the instance for the floorplan check.
proc set_macro_halo {inst halo} {
  set margin [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# regions
# The flops of the named instances are held in a box, and their logic follows
# them. Other cells may still be placed there.
proc fence_instances {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    fail "region $name holds no instance of $patterns"
  }
  puts "region $name holds $count instances"
}

proc drop_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# pins
proc bus_ports {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    lappend ports [get_name $port]
  }
  return [lsort -dictionary $ports]
}

# scan
proc synchronizer_prefixes {} {
  global build_dir
  set file $build_dir/synchronizers.txt
  if {![file exists $file]} {
    fail "missing list of synchronizer instances $file"
  }
  return [split [string trim [read [open $file]]] "\n"]
}

proc excluded_from_scan {name prefixes} {
  foreach prefix $prefixes {
    if {$prefix != "" && [string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}
