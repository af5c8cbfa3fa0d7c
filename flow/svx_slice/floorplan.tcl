# outline
# The row of partitions sets the height, with a strip of top logic to the
# north and one to the south. The width follows from the 2.5:1 outline, and
# the row is spread over it, so that every gap comes out equal.
set banks [macro_instances svx_bank]
set walker [lindex [macro_instances svx_walker] 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set walker_width [expr {double([[$walker getMaster] getWidth]) / $dbu}]
set walker_height [expr {double([[$walker getMaster] getHeight]) / $dbu}]

set core_height [round_to [expr {$bank_height + 2 * $strip_height}] $block_step_y]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [round_to [expr {$aspect_ratio * $die_height - 2 * $core_margin}] $block_step_x]
set row_length [expr {4 * $bank_width + $walker_width}]
set gap [expr {($core_width - $row_length) / 4}]
if {$gap > $max_partition_gap || $gap < 2 * $macro_halo} {
  fail [format "gap of %.2f um between partitions is outside 2 halos to %.1f um" $gap $max_partition_gap]
}
initialize_block $core_width $core_height

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

# partitions
# West to east: bank 0, bank 1, walker, bank 2, bank 3, flush with the core's
# side edges. Banks 1 and 3 are mirrored, so that each pair faces its spine.
set bank_bottom [expr {$core_middle - $bank_height / 2}]
set x $core_left
foreach inst [list [lindex $banks 0] [lindex $banks 1] $walker [lindex $banks 2] [lindex $banks 3]] \
    orientation {R0 MY R0 R0 MY} {
  if {$inst == $walker} {
    place_macro_on_track $inst $x [expr {$core_middle - $walker_height / 2}] $orientation
    set x [expr {$x + $walker_width + $gap}]
  } else {
    place_macro_on_track $inst $x $bank_bottom $orientation
    set x [expr {$x + $bank_width + $gap}]
  }
  set_macro_halo $inst $macro_halo
}

# strips
# Each merge stage sits in the north strip above its bank pair, and the
# centre stage, the final R register and the slave front end above the
# walker. The master AR register and the registers that distribute fills,
# metadata beats and commands take the south strip. A north region spans the
# strip from the root clock gates' boxes (below) to the core's top edge, and
# takes its registers' logic too (further below), since cells outside a
# region may not enter it. The south region takes the outer half of its
# strip, and the placer keeps the inner half for the logic that follows its
# registers.
set root_box_width 6.0
set root_box_height 4.0
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set north_bottom [expr {$bank_bottom + $bank_height + $macro_halo + $root_box_height}]
set south_half [expr {($core_bottom + $bank_bottom - $macro_halo) / 2}]
set walker_left [expr {double([[$walker getBBox] xMin]) / $dbu}]
set walker_right [expr {double([[$walker getBBox] xMax]) / $dbu}]
set pair_west_right [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
set pair_east_left [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]
fence_instances north_west [list $core_left $north_bottom $pair_west_right $core_top] {u_merge_west.*}
fence_instances north_east [list $pair_east_left $north_bottom $core_right $core_top] {u_merge_east.*}
fence_instances north_centre [list $walker_left $north_bottom $walker_right $core_top] \
  {u_merge_centre.* u_slave_r.* u_slave_ar.* u_slave_write.*}
fence_instances south [list $core_left $core_bottom $core_right $south_half] \
  {u_master_ar.* fill_* meta_* cmd_*}

# root clock gates
# The channels between partitions have no rows, so each partition's gate is
# held in a box in the north strip, just above the partition's halo and over
# its clock pin. The gate's clock runs ahead of the top's registers by the
# partition's own insertion delay, so the registers that its enable comes
# from, the partition's reset register, its hold-off count and a bank's
# fill and command valid registers, are held in the same box (run K5: the
# enable from a reset register 190 um away missed the gate's setup by
# 117 ps; run G7: the valid registers in the south strip missed it by
# 60 ps). A later box takes a register out of the south region.
set root_gates {
  u_bank0 {u_gate_bank0.* {g_holdoff\\\[0\\\].*} {bank_rst_n\\\[0\\\]*} {fill_valid\\\[0\\\]*} {cmd_valid\\\[0\\\]*}}
  u_bank1 {u_gate_bank1.* {g_holdoff\\\[1\\\].*} {bank_rst_n\\\[1\\\]*} {fill_valid\\\[1\\\]*} {cmd_valid\\\[1\\\]*}}
  u_walker {u_gate_walker.* u_holdoff_walker.* walker_rst_n*}
  u_bank2 {u_gate_bank2.* {g_holdoff\\\[2\\\].*} {bank_rst_n\\\[2\\\]*} {fill_valid\\\[2\\\]*} {cmd_valid\\\[2\\\]*}}
  u_bank3 {u_gate_bank3.* {g_holdoff\\\[3\\\].*} {bank_rst_n\\\[3\\\]*} {fill_valid\\\[3\\\]*} {cmd_valid\\\[3\\\]*}}
}
foreach {partition patterns} $root_gates {
  set inst [$block findInst $partition]
  set pin [[$inst findITerm core_clk] getBBox]
  set half [expr {$root_box_width / 2}]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set x [expr {min(max($x, double([[$inst getBBox] xMin]) / $dbu + $half), double([[$inst getBBox] xMax]) / $dbu - $half)}]
  set bottom [expr {double([[$inst getBBox] yMax]) / $dbu + $macro_halo}]
  fence_instances root_$partition [list [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + $root_box_height}]] $patterns
}

# Gates made by the synthesis carry no module name, so the regions above
# hold only named cells, and the placer put gates that feed them in the
# south strip, past the channels that have no rows. In run R8 the enable of
# bank 3 ran from its box 165 um south and back (a gate that merged the reset
# register's output with the work terms from the south strip), and the
# merge stages' select did the same through their multiplexers (0.4 and
# 22.6 ps of setup slack on the tree; both about -100 ps on global routes
# in R7). Each region's gates are therefore found by their place in the
# netlist: every gate in the fan-in cones of the data inputs of the
# region's registers and of its clock gates' enables whose output goes only
# to those cones, the region's cells or a partition pin. The cones started
# at data inputs alone in run G6, and the gate that merges a merge stage's
# ready terms with the banks' out_valid for its clock gate's enable went to
# the south strip (setup -60.3 ps on that enable, run S10 of the top).
proc data_cone {group extra_nets} {
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members $inst 1
  }
  set cone [dict create]
  set nets $extra_nets
  foreach inst [dict keys $members] {
    foreach pin {D ENA} {
      set data [$inst findITerm $pin]
      if {$data != "NULL" && [$data getNet] != "NULL"} {
        lappend nets [$data getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst] || [dict exists $members $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  # Gates whose output also goes elsewhere stay out, until none is left.
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $cone] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {$other == $inst || [dict exists $cone $other] || [dict exists $members $other] || [[$other getMaster] isBlock]} {
            continue
          }
          dict unset cone $inst
          set changed 1
          break
        }
        break
      }
    }
  }
  return [lsort -command compare_names [dict keys $cone]]
}

# The root boxes take their gates themselves.
foreach {partition patterns} $root_gates {
  set group [$block findGroup root_$partition]
  set enable [[$block findInst [string map {u_ u_gate_} $partition].u_cell] findITerm ENA]
  set cone [data_cone $group [list [$enable getNet]]]
  if {[llength $cone] == 0 || [llength $cone] > 48} {
    fail "the enable cone of $partition holds [llength $cone] gates"
  }
  foreach inst $cone {
    $group addInst $inst
  }
  puts "region root_$partition takes [llength $cone] gates"
}

# The merge stages' gates join their registers' region. Run G5 gave them a
# region of their own in the inner half of the strip, between the root
# boxes and the registers, and packed them into a band about 7 um high,
# where global routing did not converge.
foreach region {north_west north_east north_centre} {
  set group [$block findGroup $region]
  set cone [data_cone $group {}]
  if {[llength $cone] == 0} {
    fail "region $region has no gates in its registers' cones"
  }
  foreach inst $cone {
    $group addInst $inst
  }
  puts "region $region takes [llength $cone] gates"
}

# pins
# The slave port is on the north edge with the core clock and reset at its
# centre, the master port on the south edge, the ring in from the west and
# out to the east, and the ring clock, reset and scan pins on the west edge.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_centre [expr {$die_width / 2}]
set edge_margin 4.0
set_io_pin_constraint -pin_names [concat [bus_ports core_clk] [bus_ports core_rst_n]] \
  -region top:[expr {$die_centre - 4}]-[expr {$die_centre + 4}]
set_io_pin_constraint -pin_names [bus_ports s_axi_*] -region top:$edge_margin-[expr {$die_width - $edge_margin}]
set_io_pin_constraint -pin_names [bus_ports m_axi_*] -region bottom:$edge_margin-[expr {$die_width - $edge_margin}]
set_io_pin_constraint -pin_names [concat [bus_ports ring_in_*] [bus_ports ring_clk] [bus_ports ring_rst_n] \
  [bus_ports scan_*] [bus_ports test_mode]] -region left:*
set_io_pin_constraint -pin_names [bus_ports ring_out_*] -region right:*
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks
