source [file join [file dirname [info script]] common.tcl]

# The revision's own thread count, since the start's setup may ask for more
# than the machine can spare beside other runs.
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}
set step $::env(ECO_STEP)
set start_db $::env(START_DB)

proc read_cell_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach {master lef lib} [memory_views [used_memories]] {
    read_lef $lef
  }
}

# connectivity of the start
if {$step == "dump"} {
  read_views slow
  read_db $start_db
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $build_dir/eco_start.txt w]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins "pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t[$net getName]"
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set box [$inst getBBox]
    puts $out [format "inst\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts $out [join $pins "\n"]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getNet] != "NULL"} {
      puts $out "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t[[$bterm getNet] getName]"
    }
  }
  close $out

  # views for the patch
  set out [open $build_dir/eco_views.txt w]
  puts $out "tech_lef\t$tech_lef"
  foreach lib [corner_liberty slow] {
    puts $out "liberty\t$lib"
  }
  foreach {master lef lib} [memory_views [used_memories]] {
    puts $out "lef\t$lef"
  }
  dict for {flop twin} $scan_twins {
    puts $out "twin\t$flop\t$twin"
  }
  close $out
  exit
}

# patch, placement and the nets to route again
if {$step == "place"} {
  read_views_corners {slow fast}
  read_db $start_db
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers

  # The incremental global routing follows every edit from here on, so that
  # the changed nets get guides among the routed ones.
  set clock_bottom [expr {[info exists clock_min_route_layer] ? $clock_min_route_layer : $min_route_layer}]
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_bottom-$max_route_layer
  global_route -start_incremental

  set new_cells {}
  set touched [dict create]
  proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
  }
  proc eco_cell {name master x y} {
    global db block dbu new_cells
    set cell [$db findMaster $master]
    if {$cell == "NULL"} {
      fail "eco: no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  proc eco_connect {name pin net_name} {
    global block touched
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst == "NULL" || $net == "NULL"} {
      fail "eco: instance $name or net $net_name is not found"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old != "NULL"} {
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
  }
  proc eco_port {name net_name} {
    global block touched
    set bterm [$block findBTerm $name]
    set net [$block findNet $net_name]
    dict set touched [[$bterm getNet] getName] 1
    $bterm disconnect
    $bterm connect $net
    dict set touched $net_name 1
  }
  proc eco_remove {name} {
    global block touched
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      fail "eco: instance $name to remove is not found"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
  source $build_dir/eco_patch.tcl
  global_connect

  # nets left without pins
  set emptied 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched $name
      incr emptied
    }
  }
  puts "eco: $emptied nets without pins taken away"

  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_estimated_rc
  set prefix $::env(ECO_PREFIX)

  # old nets read by new cells
  # A new cone on a port's own net lengthens the wire of paths that the port
  # budget already holds close (the scratch eco2 cost view_meta 7.9 ps from
  # reg_write), and new loads far from an old net's own loads stretch its
  # wire past the slew limit (eco1's first routed build read 343 ps on
  # _14685_ against 320). Such new loads take the net through a buffer of
  # their own, beside the old load nearest to them. Nets that reach no
  # further than 10 um for the new loads stay as they are.
  proc pin_place {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  proc half_perimeter {places} {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
  }
  set read_nets [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm isInputSignal] && ![string match "${prefix}_*" [$net getName]]
          && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set read_nets [$net getName] $net
      }
    }
  }
  set load_buffers 0
  foreach net [dict values $read_nets] {
    set new_pins {}
    set old_places {}
    set new_places {}
    set from_port [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] == "INPUT"}]
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        lappend new_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend new_places [pin_place $iterm]
      } else {
        lappend old_places [pin_place $iterm]
      }
    }
    if {[llength $old_places] == 0 || (!$from_port && [llength $old_places] < 2)} {
      continue
    }
    set growth [expr {[half_perimeter [concat $old_places $new_places]] - [half_perimeter $old_places]}]
    if {!$from_port && $growth <= 10} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $new_places {lindex $place 0}]] / [llength $new_places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $new_places {lindex $place 1}]] / [llength $new_places]}]
    set location [lindex $old_places 0]
    foreach place $old_places {
      if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < hypot([lindex $location 0] - $x, [lindex $location 1] - $y)} {
        set location $place
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $new_pins -location $location \
      -buffer_name ${prefix}_load_$load_buffers -net_name ${prefix}_load_net_$load_buffers]
    lappend new_cells [sta::sta_to_db_inst $buffer]
    dict set touched [$net getName] 1
    puts [format "eco: %s takes %d new loads through %s_load_%d (%.1f um further)" [$net getName] [llength $new_pins] $prefix $load_buffers $growth]
    incr load_buffers
  }

  # new cells at the centre of their drivers
  # A new cell sits among the cells that drive it rather than between them
  # and its loads, since its late inputs come from there and a long output
  # wire is buffered by the repair below (eco1's enable gate, placed between
  # the tag read and the far memory pins, loaded the tag read's AND3 with
  # 12 fF and 131 ps).
  # A cell that drives an old net in place of its old driver stays where
  # that driver stood, beside the buffers that the base sized for the net.
  proc centre_new_cells {} {
    global new_cells build_dir
    set kept [split [string trim [read [open $build_dir/eco_fixed.txt]]] "\n"]
    for {set round 0} {$round < 10} {incr round} {
      foreach inst $new_cells {
        if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [$inst getName] in $kept} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set box [[$other getInst] getBBox]
              lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
              lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
          }
        }
        if {[llength $xs] > 0} {
          set master [$inst getMaster]
          set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2.0}]
          set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2.0}]
          $inst setLocation [expr {round($x)}] [expr {round($y)}]
        }
      }
    }
  }

  # setup of the new cells
  # The copied gates keep the sizes that synthesis gave them, while the cones
  # that they replace had been sized and buffered by the base's repairs (the
  # data pairs' enable of eco1 read -236.9 ps without this). Every other
  # cell and net is dont_touch, so that only the new cells are sized and
  # only their own nets buffered.
  centre_new_cells
  estimate_parasitics -placement
  set own [dict create]
  foreach inst $new_cells {
    dict set own [$inst getName] 1
  }
  # The old cells that the new nets load stay free, because a buffer cannot
  # be put ahead of a dont_touch pin. Their sizes are put back afterwards.
  set loads [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          dict set loads [[$other getInst] getName] [[[$other getInst] getMaster] getName]
        }
      }
    }
  }
  set frozen {}
  foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getName]]} {
      dict set own [$inst getName] 0
      if {![dict exists $loads [$inst getName]]} {
        lappend frozen $inst
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![string match "${prefix}_*" [$net getName]]} {
      lappend frozen $net
    }
  }
  foreach object $frozen {
    $object setDoNotTouch 1
  }
  report_worst_slack -max
  repair_design -slew_margin 10 -cap_margin 10
  reserve_slack 1
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  reserve_slack 0
  foreach object $frozen {
    $object setDoNotTouch 0
  }
  dict for {name master} $loads {
    set inst [$block findInst $name]
    if {$inst != "NULL" && ![dict get $own $name] && [[$inst getMaster] getName] != $master} {
      $inst swapMaster [$db findMaster $master]
      puts "eco: $name kept as $master"
    }
  }
  set repaired 0
  foreach inst [$block getInsts] {
    if {![dict exists $own [$inst getName]]} {
      lappend new_cells $inst
      incr repaired
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  estimate_parasitics -placement
  report_worst_slack -max
  puts "eco: $repaired cells added by the setup repair"

  # hold at the changed end points
  # A changed cone can be shorter than the old one, whose hold buffers went
  # with it, and a new register can sit right behind an input port (the
  # scratch eco2 read -13.9 ps at FF on its new register after routing).
  # Each end point under the hold margin on the placement's estimates takes
  # BUFx2 buffers on its pin, as the base's hold repair uses, while its
  # setup keeps 50 ps.
  set hold_buffers 0
  foreach name [split [string trim [read [open $build_dir/eco_ends.txt]]] "\n"] {
    set pin [get_pins -quiet $name]
    if {$pin == ""} {
      fail "eco: end point $name is not found by the timer"
    }
    while {[get_property $pin slack_min] < $hold_margin_ps && [get_property $pin slack_max] > 50} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name ${prefix}_hold_$hold_buffers -net_name ${prefix}_hold_net_$hold_buffers]
      set buffer [sta::sta_to_db_inst $buffer]
      lappend new_cells $buffer
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      incr hold_buffers
      estimate_parasitics -placement
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps" $name [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  puts "eco: $hold_buffers hold buffers"
  global_connect

  # The new cells are legalized with every other cell locked. Each keeps a
  # free site on both sides, as in the routed repair, so that the router
  # finds access to its pins.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires are taken off the nets whose pins changed. The nets whose low
  # wires cross a new cell follow in the routing step.
  set reroute [dict create]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net != "NULL"} {
      dict set reroute $net 1
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set reroute [$iterm getNet] 1
      }
    }
  }
  set out [open $build_dir/eco_nets.txt w]
  foreach net [dict keys $reroute] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $out [$net getName]
  }
  close $out
  set out [open $build_dir/eco_cells.txt w]
  foreach inst $new_cells {
    set box [$inst getBBox]
    puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $out
  puts "eco: [llength $new_cells] cells placed, [dict size $reroute] nets with changed pins to route again"
  write_def $build_dir/eco_placed.def.tmp
  file rename -force $build_dir/eco_placed.def.tmp $build_dir/eco_placed.def
  global_route -end_incremental -allow_congestion
  save_stage eco_placed
  exit
}

# Routing in the database, as in the routed repair: the router takes the
# changed nets among every other wire and checks the new wires against all
# of them, corner spacing included. Markers left after the rounds are routed
# again without the wires of the nets that they name.
if {$step == "route_database"} {
  source [file join [file dirname [info script]] markers.tcl]
  read_db $build_dir/eco_placed.odb
  set rounds 12
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -droute_end_iter $rounds -verbose 1
  route_marker_passes $report_dir/5_eco_drc.rpt $rounds 3
  global_connect
  check_supplies
  save_stage 5_eco
  exit
}

# Routing of the changed nets alone: the held nets come in as special nets
# with their wires as special wiring, so that the router keeps them and
# routes only what has no wire.
if {$step == "route"} {
  read_cell_lefs
  read_def $build_dir/eco_held.def
  set block [ord::get_db_block]
  set clock_bottom [expr {[info exists clock_min_route_layer] ? $clock_min_route_layer : $min_route_layer}]
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_bottom-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
  global_route -allow_congestion -verbose

  # The changed nets settle within a few rounds (the scratch eco1 held 4 to
  # 7 markers from its fifth round to its 64th), and the router's stubborn
  # rounds from the sixth on took F10's first pass from 6.3 GB to 10.3 GB
  # without removing a marker. The rounds are cut to 6, and the markers are
  # taken by another pass.
  detailed_route -output_drc $report_dir/5_eco_drc_$::env(ECO_PASS).rpt -droute_end_iter 6 -verbose 1
  write_def $build_dir/eco_routed.def.tmp
  file rename -force $build_dir/eco_routed.def.tmp $build_dir/eco_routed.def
  exit
}

# Rule check of the new wires against every wire beside them
# The router checks corner spacing only among the nets that it routes, not
# against the held special wiring (F1 and F3 left 11 and 25 such faults on
# M2 and M3). The joined database holds every net as routed wiring, so the
# router's own checker sees both, over the boxes of the nets routed in this
# pass. Both nets of each marker are routed again in the next pass, with
# every other wire held as it stands.
if {$step == "check"} {
  read_cell_lefs
  read_def $build_dir/eco_joined.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The checker's workers follow the GCell grid. On the routed walker's own
  # grid of 0.57 um it took 18 GB, on one of 2.16 um 5.6 GB and half a
  # minute for an 80 by 55 um box.
  set grid [$block getGCellGrid]
  if {$grid == "NULL"} {
    set grid [odb::dbGCellGrid_create $block]
  }
  $grid resetGrid
  set die [$block getDieArea]
  set step_size [expr {round(2.16 * $dbu)}]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step_size}] $step_size
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step_size}] $step_size

  # boxes of the new wires, a micron wider, merged where they meet
  set reach $dbu
  set boxes {}
  foreach line [split [string trim [read [open $build_dir/eco_boxes.txt]]] "\n"] {
    lassign $line name x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set kept {}
    foreach box $boxes {
      set joined 0
      for {set index 0} {$index < [llength $kept]} {incr index} {
        lassign [lindex $kept $index] a1 b1 a2 b2
        lassign $box x1 y1 x2 y2
        if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          lset kept $index [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend kept $box
      }
    }
    set boxes $kept
  }

  # The checker's memory follows its box (8.7 GB for F13's 81 by 65 um), so
  # each box is checked in tiles of at most 40 um a side, which overlap by
  # a micron. A marker that two tiles find counts once.
  set tile [expr {40 * $dbu}]
  set tiles {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x $x1} {$x < $x2} {incr x $tile} {
      for {set y $y1} {$y < $y2} {incr y $tile} {
        lappend tiles [list $x $y [expr {min($x + $tile + $dbu, $x2)}] [expr {min($y + $tile + $dbu, $y2)}]]
      }
    }
  }
  set seen [dict create]
  set report ""
  set index 0
  foreach box $tiles {
    set file $report_dir/5_eco_check_$::env(ECO_PASS)_$index.rpt
    drt::check_drc -box $box -output_file $file -marker_name eco_check_$index
    set in [open $file]
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*\n?} [read $in]] {
      if {![dict exists $seen $marker]} {
        dict set seen $marker 1
        append report $marker
      }
    }
    close $in
    incr index
  }
  # Both nets of each marker are routed again in the next pass, with every
  # other wire held, so that the router sees the pair. Releasing the held net
  # alone left 59 of 65 markers in F8's second pass, both nets 23 of 66 in
  # F5's. A clock net keeps its wires.
  set named [dict create]
  foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set named [$net getName] 1
    }
  }
  set kinds [dict create]
  foreach {all kind} [regexp -all -inline {violation type: ([^\n]+)} $report] {
    dict incr kinds [string trim $kind]
  }
  set out [open $build_dir/eco_release.new w]
  puts -nonewline $out [join [dict keys $named] "\n"]
  close $out
  # A pass is judged by its markers other than corner spacing first, then by
  # all of them. F12's first pass left a short and 40 corner spacing markers,
  # its second 43 corner spacing markers alone, and a plain count kept the
  # first pass with its short.
  set total [regexp -all {violation type} $report]
  set others [expr {$total - [regexp -all {violation type: Corner Spacing} $report]}]
  set out [open $build_dir/eco_markers.txt w]
  puts $out [expr {$others * 1000 + $total}]
  close $out
  puts "eco: pass $::env(ECO_PASS), [llength $boxes] boxes checked in [llength $tiles] tiles, [regexp -all {violation type} $report] markers ($kinds) on [dict size $named] signal nets"
  exit
}

# The routed nets joined to the placed database.
if {$step == "save"} {
  read_cell_lefs
  read_def $build_dir/eco_joined.def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_supplies
  save_stage 5_eco
  exit
}

# threshold voltage swaps on the routed revision
# The placement's estimates read the changed paths about 50 ps better than
# extraction after the incremental route (eco1: +14.5 ps against -37.9 ps
# at the data pairs' address), and sign-off reads them some 20 ps worse
# again (F9: +13.8 ps here, -6.4 ps at sign-off). Cells on the data paths
# under the setup margin and 30 ps more are taken to their SLVT twin, which
# has the same outline and pins, so that no wire changes. The swaps are
# chosen at the slow corner alone, because a cell replaced in a session with
# both corners lost its fast timing (-1166 ps), and the next session puts
# back each one whose output falls under the hold margin at the fast corner.
# Extraction drops the router's patches from the database, so the database
# is read afresh for the swaps.
if {$step == "vt"} {
  read_views slow
  read_db $build_dir/5_eco.odb
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/5_eco.spef
  read_spef $build_dir/5_eco.spef
  report_worst_slack -max
  set target [expr {($setup_margin_ps + 30) * 1e-3}]
  set swaps [dict create]
  for {set round 0} {$round < 10} {incr round} {
    # The pins are gathered first, since a swap leaves the paths stale.
    set pins {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 3 -slack_max $target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] == "output"} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    set count 0
    foreach name [lsort -unique $pins] {
      set cell [get_cells -of_objects [get_pins $name]]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base]
          || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {$twin == ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $swaps [$inst getName]]} {
        dict set swaps [$inst getName] [list [[$inst getMaster] getName] ${base}_ASAP7_75t_SL]
      }
      replace_cell $cell [lindex $twin 0]
      incr count
    }
    if {$count == 0} {
      break
    }
  }
  report_worst_slack -max
  report_checks -path_delay max -fields {slew cap} -digits 1
  set out [open $build_dir/eco_vt.txt w]
  dict for {name masters} $swaps {
    puts $out "$name [join $masters]"
  }
  close $out
  puts "eco: [dict size $swaps] cells taken to SLVT at the slow corner"
  exit
}

if {$step == "swap"} {
  read_views fast
  read_db $build_dir/5_eco.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps {}
  foreach line [split [string trim [read [open $build_dir/eco_vt.txt]]] "\n"] {
    lassign $line name old_master new_master
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      fail "eco: instance $name to swap is not found"
    }
    $inst swapMaster [$db findMaster $new_master]
    lappend swaps $inst $old_master
  }
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/5_eco.spef
  report_worst_slack -min
  set kept 0
  foreach {inst old_master} $swaps {
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slack_min] < $hold_margin_ps * 1e-3} {
        replace_cell $cell [lindex [get_lib_cells */$old_master] 0]
        puts "eco: [$inst getName] kept as $old_master for hold"
        break
      }
    }
    if {[[$inst getMaster] getName] != $old_master} {
      incr kept
    }
  }
  report_worst_slack -min
  puts "eco: $kept cells swapped to SLVT"
  save_stage 5_eco
  exit
}

fail "eco: unknown step $step"
