# Balancing the branches of a clock tree after it is built.
#
# The tree builder balances gated branches against each other only coarsely,
# and it cannot see when a hardened partition's own registers are clocked.
# Here every branch of the clock is measured with the tree's propagated
# arrivals, and the early ones are delayed to the latest by a chain of
# buffers at their root, so that every register of the level and of the
# partitions it holds is clocked at about the same time.
#
# A branch is one of:
#   - a clock gate that drives registers: its root is the gate's clock pin;
#   - a root clock gate that drives a partition: its root is the gate's clock
#     pin, and its arrival is the partition pin's plus the partition's own
#     mean register arrival, read from the file that the partition's view
#     stage writes beside its timing views;
#   - the registers on one net of the tree that no gate drives: their root is
#     their own clock pins.

proc balance_is_gate {master} {
  return [string match ICG* [$master getName]]
}

proc balance_is_repeater {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc balance_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [balance_is_gate $master] || [balance_is_repeater $master]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK"}]
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The register clock pins and partition clock pins at or below an input pin.
proc balance_sinks {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [list [list partition $iterm]]
  }
  if {[balance_is_register $iterm]} {
    return [list [list register $iterm]]
  }
  set output ""
  if {[balance_is_gate $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[balance_is_repeater $master]} {
    set output [$inst findITerm Y]
  }
  if {$output == "" || $output == "NULL" || [$output getNet] == "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] || [[$load getMTerm] getSigType] == "CLOCK"} {
      if {[$load getInst] != $inst} {
        lappend sinks {*}[balance_sinks $load]
      }
    }
  }
  return $sinks
}

# Arrivals are read at a corner: the slow one's late arrival, the fast
# one's early arrival, or for "both" the mean of the two. A pad buffer slows
# about two and a half times from the fast corner to the slow one and a
# long branch's tree about twice, so a branch balanced at one corner is off
# at the other; balanced on the mean, it is off by about as much at each,
# one early and the other late.
proc balance_arrival {iterm corner} {
  set pin [get_pins [balance_pin_name $iterm]]
  if {$corner == "both"} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set property [expr {$corner == "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  return [get_property $pin $property]
}

# Mean arrival of a branch's registers at a corner, a partition counted by
# its own registers' mean there.
proc balance_branch_arrival {sinks corner} {
  global balance_partition_latency
  set total 0.0
  set count 0
  foreach sink $sinks {
    lassign $sink kind iterm
    set arrival [balance_arrival $iterm $corner]
    if {$kind == "partition"} {
      set master [[[$iterm getInst] getMaster] getName]
      set arrival [expr {$arrival + [dict get $balance_partition_latency $corner $master]}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

proc balance_is_partition_branch {sinks} {
  foreach sink $sinks {
    if {[lindex $sink 0] == "partition"} {
      return 1
    }
  }
  return 0
}

# The corner that a branch is balanced at, and the pad step there.
proc balance_branch_corner {sinks} {
  global balance_corner
  set kind [expr {[balance_is_partition_branch $sinks] ? "partitions" : "registers"}]
  return [expr {[llength $balance_corner] == 1 ? $balance_corner : [dict get $balance_corner $kind]}]
}

proc balance_step {corner} {
  global balance_pad_step_ps
  return [expr {[llength $balance_pad_step_ps] == 1 ? $balance_pad_step_ps : [dict get $balance_pad_step_ps $corner]}]
}

# The branches of a clock, as a list of {name root_pins sinks}.
proc balance_branches {clock_port} {
  set block [ord::get_db_block]
  set branches {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set direct {}
    foreach iterm [$net getITerms] {
      if {!([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[balance_is_gate $master]} {
        set sinks [balance_sinks $iterm]
        if {[llength $sinks] > 0} {
          lappend branches [list [$inst getName] [list $iterm] $sinks]
        }
      } elseif {[balance_is_repeater $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } elseif {[balance_is_register $iterm]} {
        lappend direct $iterm
      }
    }
    if {[llength $direct] > 0} {
      set sinks {}
      foreach iterm $direct {
        lappend sinks [list register $iterm]
      }
      lappend branches [list [$net getName] $direct $sinks]
    }
  }
  return $branches
}

# Root pins that lie apart are split into clusters, each within the radius
# of its first pin, so that no pad buffer drives a wire across the die: the
# registers on one net of the upper tree may lie far apart (run S2 of the
# top: one pad drove registers 185 um apart, and their clock slew reached
# 153 ps).
proc balance_clusters {root_pins radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clusters {}
  foreach iterm $root_pins {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] cx cy pins
      if {abs($x - $cx) + abs($y - $cy) <= $radius * $dbu} {
        lappend pins $iterm
        lset clusters $i [list $cx $cy $pins]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm]]
    }
  }
  set result {}
  foreach cluster $clusters {
    lappend result [lindex $cluster 2]
  }
  return $result
}

# A chain of count buffers ahead of each cluster of the root pins; the one
# nearest the registers is sized for them.
proc balance_pad {tag root_pins count} {
  global balance_pad_radius_um
  set radius [expr {[info exists balance_pad_radius_um] ? $balance_pad_radius_um : 1e9}]
  foreach cluster [balance_clusters $root_pins $radius] {
    balance_pad_chain $cluster $count
  }
}

# The timer's pins of the given clock pins, and their centre in microns.
proc balance_loads_centre {iterms} {
  set loads {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend loads [get_pins [balance_pin_name $iterm]]
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $loads [list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]]]
}

proc balance_pad_chain {root_pins count} {
  global balance_pad_cell balance_pad_drivers
  lassign [balance_loads_centre $root_pins] loads location
  set first $balance_pad_cell
  foreach {fanout cell} $balance_pad_drivers {
    if {[llength $root_pins] > $fanout} {
      set first $cell
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    incr ::balance_pad_count
    set name ${::balance_pad_prefix}_$::balance_pad_count
    set cell [expr {$i == 0 ? $first : $balance_pad_cell}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
    set loads [get_pins -of_objects $driver -filter "direction == input"]
  }
}

proc balance_report {branches file} {
  set out [open $file a]
  foreach branch [lsort -index 0 $branches] {
    lassign $branch name root_pins sinks
    set corner [balance_branch_corner $sinks]
    puts $out [format "  %-48s %5d sinks  %-4s root %7.1f ps  registers %7.1f ps  (slow %7.1f  fast %7.1f)" \
      $name [llength $sinks] $corner [balance_arrival [lindex $root_pins 0] $corner] \
      [balance_branch_arrival $sinks $corner] [balance_branch_arrival $sinks slow] [balance_branch_arrival $sinks fast]]
  }
  close $out
}

# Delay every branch of the clock to its target, within the tolerance. The
# level's own registers are balanced at the corner set for them, and each
# is delayed to the latest of them there. A partition's branch is balanced
# at the corner set for partitions, to the mean arrival of the level's own
# registers there; where both corners are the same, every branch goes to the
# latest. A round adds as many pad buffers as fit the shortfall at the
# corner's step, which is kept above one buffer's delay there so that no
# branch overshoots.
proc balance_clock {clock_port report {parasitics placement}} {
  global balance_tolerance_ps balance_rounds
  set ::balance_pad_count 0
  set ::balance_pad_prefix [expr {$parasitics == "global_routing" ? "clkpad_routes_${clock_port}" : "clkpad"}]
  set out [open $report w]
  puts $out "Clock $clock_port: branches before balancing"
  close $out
  set branches [balance_branches $clock_port]
  balance_report $branches $report
  # The registers' target is the latest branch of the first round. A target
  # taken afresh each round climbs, because a padded branch can overshoot and
  # the pads load the nets above the latest branch (run G11 of the top: the
  # latest branch rose from 407.2 to 440.9 ps over six rounds, with 41
  # branches still padded in the last).
  set target_latest ""
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    # The legalizer of a session that has not placed yet has no rows, and a
    # pad buffer's legal position divides by them (signal 8 in
    # pointOffMacro), so it runs once before any pad goes in.
    if {$parasitics == "global_routing"} {
      global_route -start_incremental
      detailed_placement
    }
    set branches [balance_branches $clock_port]
    set arrivals {}
    set latest [dict create slow 0.0 fast 0.0 both 0.0]
    set register_sum [dict create slow 0.0 fast 0.0 both 0.0]
    set register_count 0
    foreach branch $branches {
      set sinks [lindex $branch 2]
      set corner [balance_branch_corner $sinks]
      set arrival [balance_branch_arrival $sinks $corner]
      lappend arrivals $arrival
      dict set latest $corner [expr {max([dict get $latest $corner], $arrival)}]
      if {![balance_is_partition_branch $sinks]} {
        foreach c {slow fast both} {
          dict set register_sum $c [expr {[dict get $register_sum $c] + [balance_branch_arrival $sinks $c] * [llength $sinks]}]
        }
        incr register_count [llength $sinks]
      }
    }
    if {$target_latest == ""} {
      set target_latest $latest
    }
    set split [expr {[llength $::balance_corner] > 1 && [dict get $::balance_corner registers] != [dict get $::balance_corner partitions]}]
    set padded 0
    foreach branch $branches arrival $arrivals {
      lassign $branch name root_pins sinks
      set corner [balance_branch_corner $sinks]
      if {$split && [balance_is_partition_branch $sinks]} {
        set target [expr {$register_count > 0 ? [dict get $register_sum $corner] / $register_count : [dict get $target_latest $corner]}]
      } else {
        set target [dict get $target_latest $corner]
      }
      set short [expr {$target - $arrival}]
      if {$short <= $balance_tolerance_ps} {
        continue
      }
      set count [expr {max(1, int(floor($short / [balance_step $corner])))}]
      balance_pad $name $root_pins $count
      incr padded
    }
    set out [open $report a]
    puts $out [format "round %d: latest branch %.1f ps slow, %.1f ps fast, %.1f ps both (target %.1f, %.1f, %.1f), %d branches padded, %d pad buffers so far" \
      $round [dict get $latest slow] [dict get $latest fast] [dict get $latest both] \
      [dict get $target_latest slow] [dict get $target_latest fast] [dict get $target_latest both] $padded $::balance_pad_count]
    close $out
    if {$padded > 0} {
      detailed_placement
    }
    if {$parasitics == "global_routing"} {
      global_route -end_incremental
    }
    if {$padded == 0} {
      break
    }
    estimate_parasitics -$parasitics
  }
  set out [open $report a]
  puts $out "Clock $clock_port: branches after balancing"
  close $out
  balance_report [balance_branches $clock_port] $report
}

# Root clock gates of partitions: gates whose output drives a partition's
# clock pin. They are taken off the clock before the tree is built, so that
# the tree builder neither balances them nor puts them at the bottom of the
# register tree, and put back on the clock port's net after it.
proc partition_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![balance_is_gate [$inst getMaster]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] == "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

proc detach_partition_clock_gates {} {
  set detached {}
  foreach inst [partition_clock_gates] {
    set iterm [$inst findITerm CLK]
    lappend detached $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $detached
}

# Each gate goes back on its net, and a buffer beside it drives the wire
# down the channel to the partition's clock pin.
proc attach_partition_clock_gates {detached driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {iterm net} $detached {
    $iterm connect $net
    set inst [$iterm getInst]
    set loads {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lappend loads [get_pins [balance_pin_name $load]]
      }
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    set name clkdrv_[string map {. _} [$inst getName]]
    insert_buffer -buffer_cell $driver -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Each partition's mean register arrival at both corners, late at the slow
# one and early at the fast one, as its view stage wrote it, and their mean:
# a dictionary by corner (slow, fast, both) and partition.
proc read_partition_latencies {} {
  global partitions build_dir
  set latencies {}
  foreach corner {slow fast} {
    set key [expr {$corner == "fast" ? "early" : "late"}]
    foreach master $partitions {
      set file [file dirname $build_dir]/$master/clock_latency_$corner.txt
      if {![file exists $file]} {
        fail "missing $file, the mean register arrival of partition $master"
      }
      set in [open $file]
      set values [string trim [read $in]]
      close $in
      if {[catch {dict get $values $key} value] || ![string is double -strict $value]} {
        fail "no $key latency in $file: '$values'"
      }
      dict set latencies $corner $master $value
    }
  }
  foreach master $partitions {
    dict set latencies both $master [expr {([dict get $latencies slow $master] + [dict get $latencies fast $master]) / 2.0}]
  }
  return $latencies
}

# Clock trunks by strip
# The partitions fill the middle of the die, and the tree builder's branch
# points there are legalized into one strip or the other, whatever the side
# of their sinks. In run R12 a branch to 16 registers of the north strip ran
# down the channel beside bank 2 to a buffer in the south strip and back up,
# 361 um of wire, and those registers reached sign-off 75 ps later than the
# rest at FF. The sinks of each strip therefore get a trunk buffer of their
# own before the tree is built.
proc build_clock_trunks {clock_port} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set groups [dict create north {} south {}]
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {!([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK")} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [expr {$y >= $middle ? "north" : "south"}] $iterm
  }

  set trunk_nets {}
  foreach strip {north south} {
    set sinks [dict get $groups $strip]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [balance_loads_centre $sinks] loads location
    set name clktrunk_${clock_port}_$strip
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net]]
    # The tree builder skips a net whose driver it takes for a buffer of its
    # own tree (CTS-0105), which an inserted buffer is marked as.
    $buffer setSourceType NETLIST
    lappend trunk_nets [[$buffer findITerm Y] getNet]
    puts [format "clock trunk %s: %d sinks, placed at %.1f %.1f um" [$buffer getName] [llength $sinks] {*}$location]
  }
  return $trunk_nets
}

# The nets that the tree builder is given: the roots and every gated net
# below them.
proc clock_tree_nets {roots} {
  set names {}
  set pending $roots
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [balance_is_gate [$inst getMaster]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $names
}

# Balancing on global routes
# The tree stage estimates every clock wire at one figure a micron, but the
# global router puts a long feed on the upper layers, whose resistance is
# lower. In run T14 the south trunk's feed, about 200 um down a channel on
# M5 and M7, left the south strip's branches 60 to 90 ps ahead of the north
# strip's at SS on the global routes, where the tree stage had them level.
# The branches are therefore balanced once more on the routed wires before
# the routes are repaired.
proc balance_clock_on_global_routes {} {
  global clock_balance report_dir
  estimate_parasitics -global_routing
  set ::balance_partition_latency [read_partition_latencies]
  foreach clock_port $clock_balance {
    balance_clock $clock_port $report_dir/clock_balance_routes_$clock_port.txt global_routing
  }
}
