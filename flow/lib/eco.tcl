source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]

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

  # The pins are looked for within 20 ps of the 320 ps limit, at each corner
  # on its own: the sign-off run S5 of the bank found 12 pins at up to 0.324
  # ns at the fast corner that this extraction read under the limit.
  set_max_transition 300 [current_design]
  set log ""
  foreach corner {slow fast} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner $corner
    append log [utl::teeStringEnd] "\n"
  }
  set drivers {}
  foreach line [split $log "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> instance pin]} {
      continue
    }
    # The timer gives names without the escapes that the database keeps on
    # brackets (run R7 of the top: nine registers of the merge stages were
    # not found by the timer's name), so each driver is written under its
    # database name, with its output pin. A net driven from a port has none.
    set net [get_nets -of_objects [get_pins $instance/$pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set entry "[$inst getName] [get_property $driver lib_pin_name]"
    if {[lsearch -exact $drivers $entry] < 0} {
      lappend drivers $entry
    }
  }
  set out [open $build_dir/5_eco_drivers.txt w]
  puts $out [join [lsort $drivers] "\n"]
  close $out
  exit
}

# The repairs that a level makes here: slew alone by default, and timing
# where the level sets it, in its setup or in its own eco.tcl, which only
# this stage reads, so that a change there leaves the earlier stages alone.
if {[file exists $flow_dir/$design/eco.tcl]} {
  source $flow_dir/$design/eco.tcl
}
if {![info exists eco_repairs]} {
  set eco_repairs {slew}
}

# slew repair
# The repair before routing judged these nets from estimated wires, which
# read a few percent under extraction on long nets. Each buffer that drives a
# pin over its slew limit takes a buffer at least half as strong again; any
# other gate takes the next drive of its own function. A register, a
# partition's output or a gate of the largest drive gets a buffer instead
# (run R7 of the top: 20 of 28 drivers were left, nine of them AO21x1 gates
# and two of them partition outputs), and so does a driver of a long net;
# where the buffer goes is set out below.
set next_size {
  BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10
  BUFx8 BUFx12 BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx24 BUFx16f BUFx24
}
set eco_buffer_size BUFx8
set eco_split_um 15.0
set eco_repeater_um 100.0

proc eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco_dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next drive of a combinational gate's own function and threshold, or
# nothing.
proc eco_stronger_gate {master} {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|BUF|TIE|FILL|TAP|DECAP)} $master]
      || ![regexp {^(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> function drive vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_${vt}\$" $name -> size] || $size <= $drive || [eco_dont_use $name]} {
        continue
      }
      if {$best == "" || $size < $best_drive} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}

# The incremental global routing starts before any cell changes. Started
# only after the repairs, as before, the router's callback crashed on the
# timing repair's first resize in R11's top (signal 11 in addDirtyNet), and
# it follows every resize and buffer from here on.
set clock_bottom [expr {[info exists clock_min_route_layer] ? $clock_min_route_layer : $min_route_layer}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_bottom-$max_route_layer
global_route -start_incremental

set resized {}
set eco_buffers 0
set drivers [expr {[lsearch -exact $eco_repairs slew] >= 0 ? [read [open $build_dir/5_eco_drivers.txt]] : ""}]
foreach line [split [string trim $drivers] "\n"] {
  if {$line == ""} {
    continue
  }
  lassign [split $line " "] name pin
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fail "eco: driver $name is not found in the database"
  }
  set master [[$inst getMaster] getName]
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail "eco: output $pin of $name is not found or has no net"
  }
  lassign [eco_pin_centre $iterm] x y
  set net [$iterm getNet]
  set loads {}
  set reach 0
  foreach load [$net getITerms] {
    if {$load == $iterm || ![$load isInputSignal]} {
      continue
    }
    lassign [eco_pin_centre $load] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    lappend loads [list $load $lx $ly $distance]
    set reach [expr {max($reach, $distance)}]
  }
  # A net whose loads reach eco_repeater_um or more from the driver is
  # mostly wire, which a stronger driver does not make faster: R17's first
  # repair made place8527 a BUFx5 for its one load 131 um away, and sign-off
  # read that pin at 0.327 ns at SS; R16b's made wire11695 a BUFx10 for one
  # load 199 um away, read at 0.350 ns. Such a net takes a repeater instead.
  set long [expr {$reach >= $eco_repeater_um}]
  if {!$long && [regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size vt] && [dict exists $next_size $size]} {
    set bigger [[ord::get_db] findMaster [dict get $next_size $size]_ASAP7_75t_$vt]
    $inst swapMaster $bigger
    lappend resized $inst
    puts "eco: $name $master to [$bigger getName]"
    continue
  }
  set bigger [expr {$long || [[$inst getMaster] isBlock] ? "" : [eco_stronger_gate $master]}]
  if {$bigger != ""} {
    $inst swapMaster $bigger
    lappend resized $inst
    puts "eco: $name $master to [$bigger getName]"
    continue
  }
  set vt [expr {[regexp {_ASAP7_75t_(\w+)$} $master -> driver_vt] ? $driver_vt : "R"}]
  # The loads that lie more than half the net's reach from the driver take
  # a buffer of their own. A buffer of the largest drive places it among
  # them and keeps the wire to it: a buffer at its output would drive the
  # whole wire with less strength (run R16 of the top: the BUFx8 put after
  # the BUFx24 of the scan enable's tree drove its 92 um to u_bank0 and a
  # buffer at 0.483 ns). Any other driver of a long net places it halfway
  # to them, so that the driver, however weak, drives half the wire (R17's
  # first repair put a scan flop's buffer 110 um away among its far load).
  # A driver of a short net that cannot be made stronger takes the buffer
  # beside its output pin, which legalization moves to a free site.
  set largest [expr {[regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_} $master -> size] && ![dict exists $next_size $size]
    && $reach >= 2 * $eco_split_um}]
  set far {}
  if {$largest || $long} {
    foreach load $loads {
      lassign $load load_iterm lx ly distance
      if {$distance > $reach / 2.0} {
        lappend far $load
      }
    }
  }
  set options {}
  set bx $x
  set by $y
  if {[llength $far] > 0} {
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach load $far {
      lassign $load load_iterm lx ly distance
      set cx [expr {$cx + $lx / [llength $far]}]
      set cy [expr {$cy + $ly / [llength $far]}]
      lappend pins [get_pins "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
    }
    if {$largest} {
      set bx $cx
      set by $cy
    } else {
      set bx [expr {($x + $cx) / 2.0}]
      set by [expr {($y + $cy) / 2.0}]
    }
    set options [list -load_pins $pins]
  }
  set buffer [insert_buffer -buffer_cell ${eco_buffer_size}_ASAP7_75t_$vt \
    -net [get_nets [$net getName]] {*}$options -location [list $bx $by] -buffer_name eco_slew_$eco_buffers]
  set buffer [sta::sta_to_db_inst $buffer]
  incr eco_buffers
  lappend resized $buffer
  if {[llength $far] > 0} {
    puts "eco: $name/$pin ($master) takes buffer [$buffer getName] at ([format %.1f $bx], [format %.1f $by]) for [llength $far] of its [llength $loads] loads, [format %.1f $reach] um away at most"
  } else {
    puts "eco: $name/$pin ($master) takes buffer [$buffer getName] at its output"
  }
}

# timing repair
# Setup and hold are repaired on the parasitics extracted in the first
# session, which the new and resized cells' own nets replace with estimates.
# Buffers are only added or resized, never removed, so that every changed
# net is known.
if {[lsearch -exact $eco_repairs timing] >= 0} {
  read_spef $build_dir/5_route.spef
  set_estimated_rc
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  unset_case_analysis [get_ports $test_ports]
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps} message]} {
    puts "hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports $test_ports]
  report_worst_slack -max
  report_worst_slack -min
  set timing_changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
      if {[lsearch -exact $resized $inst] < 0} {
        lappend resized $inst
        incr timing_changed
      }
    }
  }
  puts "eco: $timing_changed cells added or resized for timing"
}

# legalize and reroute
# Only the given cells move, each keeping free sites on both sides.
proc eco_legalize {movers sites} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $movers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $movers {
    dpl::set_padding_inst $inst $sites $sites
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Only the resized cells move, each with a free site on both sides, and the
# nets on them are routed again. Without padding, 139 of the 238 changed
# cells of the top's run G12 abutted a neighbour after legalization, and the
# router stopped on a scan input beside them that had no access point left
# (DRT-1231).
eco_legalize $resized 1

# A clock net: one that the tree builder typed so, or one whose driver the
# timer finds on a clock's network.
proc eco_is_clock_net {net} {
  if {[$net getSigType] == "CLOCK"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return 0
  }
  set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [expr {$pin != "" && [llength [get_property $pin clocks]] > 0}]
}

# The nets of the changed cells are routed again, and so are the nets of
# the cells beside them: the router keeps a routed net as it is, so a wire of
# a neighbour that the moved cell now meets stays a marker to the end (run
# R4 of the top: 587 markers from the second round to the 64th, around the
# resized and added cells).
proc eco_destroy_inst_wires {inst keep_clocks} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$keep_clocks && $net != "NULL" && [eco_is_clock_net $net]} {
      continue
    }
    incr count [route_destroy_wire $net]
  }
  return $count
}

proc eco_neighbours {changed reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {int(10 * $dbu)}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend grid "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
  set margin [expr {int($reach * $dbu)}]
  set found [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $grid "$bx,$by"]} {
          continue
        }
        foreach other [dict get $grid "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            dict set found $other 1
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# The clock nets of the cells beside them keep their wires: the repair
# changes no clock net, and in run G10 of the top 248 of the 417 markers that
# the router could not clear from its fourth round to its 64th named a clock
# net whose wires the sweep had taken off.
set neighbours [eco_neighbours $resized 0.3]
set changed [dict create]
foreach inst $resized {
  dict set changed $inst 1
}
set destroyed 0
foreach inst $neighbours {
  incr destroyed [eco_destroy_inst_wires $inst [expr {![dict exists $changed $inst]}]]
}
puts "eco: wires of $destroyed nets taken off, on [llength $resized] changed cells and [expr {[llength $neighbours] - [llength $resized]}] beside them"
# The nets that the routing stage's markers name lose their wires too, so
# that this routing takes them again among the changed nets. The repair of
# R16's top routed only the nets around its changes and kept the 4 markers
# of its routing stage, on nets that it had not touched.
set route_report $report_dir/5_2_route_drc.rpt
if {![file exists $route_report]} {
  fail "eco: the routing stage's marker report $route_report is missing"
}
set marked 0
foreach net [route_marker_nets $route_report] {
  incr marked [route_destroy_wire $net]
}
puts "eco: wires of $marked nets taken off, named by [route_marker_count $route_report] markers of the routing stage"
# The incremental global routing may end over capacity in a few cells where
# the repair's cells gather: in run R12 of the top it stopped with GRT-0116
# after 573 cells changed for timing and 5,582 nets were taken off, and the
# repair was lost. The detailed router works from the guides all the same
# and its markers are the check; the router logs the overflow as GRT-0115
# (the incremental routing writes no congestion report).
global_route -end_incremental -allow_congestion
# The repair's routing is cut at 20 rounds. Every repair so far settled
# within ten: R14's bank from 1,496 markers to none in five, R14's top from
# 4,210 to one in four, and R14's first walker repair from 3,589 to 1,330
# in nine. The top then kept its one marker from the 5th round to the 64th,
# 34 minutes a pass, and the marker passes below get that time instead.
# A level may cut them sooner.
if {![info exists eco_route_rounds]} {
  set eco_route_rounds 20
}
# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose access the new cells took (run R4 of the top:
# u_ring_node.request_data[28]/SE). That net's wires are taken off too and
# the routing is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter $eco_route_rounds -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    fail "detailed routing stopped: $message"
  }
  set net [get_nets -of_objects [get_pins $pin]]
  set net [$block findNet [get_full_name $net]]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    puts "eco: routing again without the wires of [$net getName], for $pin"
    odb::dbWire_destroy [$net getWire]
    continue
  }

  # A pin whose own net was routed again can lose its access to a changed
  # cell beside it (run R13 of the top: u_slave_r.skid_data[352]/D, whose
  # hold buffer's net had no wire left to take off). The changed cells
  # within 2 um move two sites further off, and every net on them and on
  # the pin's cell is routed again.
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  set movers {}
  foreach other [eco_neighbours [list $inst] 2.0] {
    if {$other != $inst && [lsearch -exact $resized $other] >= 0} {
      lappend movers $other
    }
  }
  # A pin of a cell that nothing changed near can lose its access too, when
  # its net is routed again among the wires that the nets around it kept
  # (run R14 of the walker: u_wait.g_slot[28].data[2]/D, 2 um or more from
  # every changed cell). The nets of the pin's cell and of every cell within
  # 1 um are then routed again with it.
  if {[llength $movers] == 0} {
    set destroyed 0
    foreach other [eco_neighbours [list $inst] 1.0] {
      incr destroyed [eco_destroy_inst_wires $other 1]
    }
    if {$destroyed == 0} {
      fail "detailed routing stopped at $pin, with no wire to take off around it and no changed cell beside it"
    }
    puts "eco: routing again without the wires of $destroyed nets around $pin"
    continue
  }
  global_route -start_incremental
  eco_legalize $movers 2
  set destroyed 0
  foreach other [concat $movers [list $inst]] {
    incr destroyed [eco_destroy_inst_wires $other 1]
  }
  global_route -end_incremental -allow_congestion
  puts "eco: routing again after [llength $movers] changed cells beside $pin moved off, wires of $destroyed nets taken off"
}

# Markers that the router leaves are routed once more without the wires of
# the nets and cells that they name, up to three times.
if {![info exists route_marker_pass_count]} {
  set route_marker_pass_count 3
}
route_marker_passes $report_dir/5_eco_drc.rpt $eco_route_rounds $route_marker_pass_count
global_connect
save_stage 5_eco

# changed cells that abut a neighbour in their row
set abutting 0
set touching [eco_neighbours $resized 0]
foreach inst $resized {
  set box [$inst getBBox]
  foreach other $touching {
    set obox [$other getBBox]
    if {$other != $inst && [$obox yMin] == [$box yMin]
        && ([$obox xMax] == [$box xMin] || [$obox xMin] == [$box xMax])} {
      incr abutting
      break
    }
  }
}

set out [open $report_dir/5_eco.txt w]
puts $out "cells resized or added: [llength $resized]"
puts $out "changed cells abutting a neighbour: $abutting"
close $out
