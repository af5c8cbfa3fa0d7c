# The tree builder puts the memories on a macro tree of their own, clocked well
# ahead of the flops that load their addresses. Their clock pins are taken off
# before the tree is built and hung on the register tree after it.
proc detach_memory_clocks {} {
  set block [ord::get_db_block]
  set memory_clocks {}
  foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[lsearch -exact [used_memories] [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    lappend memory_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
  return $memory_clocks
}

# Each memory joins the nearest leaf net of its own clock that clocks
# registers. A leaf that drives clock gates alone sits ahead of the delay
# buffers that the tree puts in front of the registers (sign-off run S11 of
# the top, read flat: each bank's u_line_high memory, hung on such a leaf of
# the bank's main tree, was clocked 110 to 130 ps ahead of its registers at SS).
# The nearest leaf of any kind serves only where no leaf clocks a register.
proc leaf_is_register_pin {iterm} {
  return [regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]
}

proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] == "A"} {
        # dummy loads of the tree drive no net
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend pending $output
        }
      } else {
        incr sinks
        incr registers [leaf_is_register_pin $iterm]
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $registers]
    }
  }
  return $leaves
}

proc attach_memory_clocks {memory_clocks} {
  foreach {iterm root} $memory_clocks {
    lassign [$iterm getAvgXY] found x y
    set best [dict create]
    foreach leaf [leaf_nets $root] {
      lassign $leaf net registers
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set kind [expr {$registers > 0 ? "registers" : "any"}]
      foreach key [lsort -unique [list $kind any]] {
        if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 1]} {
          dict set best $key [list $net $distance]
        }
      }
    }
    if {![dict exists $best any]} {
      fail "no leaf clock net for [[$iterm getInst] getName]"
    }
    set kind [expr {[dict exists $best registers] ? "registers" : "any"}]
    lassign [dict get $best $kind] net distance
    $iterm connect $net
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "memory %s clocked from %s, a leaf of %s, %.1f um away (nearest leaf %s, %.1f um)" \
      [[$iterm getInst] getName] [$net getName] $kind [expr {double($distance) / $dbu}] \
      [[lindex [dict get $best any] 0] getName] [expr {double([lindex [dict get $best any] 1]) / $dbu}]]
  }
  advance_memory_clocks $memory_clocks
}

# memory clocks level with their write data
# A register leaf clocks a memory later than the gated registers that launch
# its write data, so the hold repair pads every bit of that bus. A memory
# whose write data misses hold there is clocked instead from the nearest
# leaf that drives clock gates alone, through a chain of buffers of its own,
# of the length that brings it nearest those registers at the fast corner.
# No chain may leave the setup slack into the memory at the slow corner under
# the level's setup margin, and a memory whose lag the chain does not halve
# stays on its register leaf. A tap on the register tree's trunk instead
# slowed every register of the bank by 4.4 ps and widened the tree's skew by
# as much (run U4).
proc memory_pin {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

proc write_data_lag {inst} {
  set total 0.0
  set count 0
  foreach cell [get_fanin -to [memory_pin $inst wd_in*] -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set total [expr {$total + [get_property $pin arrival_min_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {[get_property [memory_pin $inst clk] arrival_min_rise] - $total / $count}]
}

proc write_data_hold_slack {inst} {
  set path [lindex [find_timing_paths -to [memory_pin $inst wd_in*] -path_delay min -group_path_count 1] 0]
  return [expr {$path == "" ? 1e6 : [get_property $path slack]}]
}

proc input_setup_slack {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" && [$iterm getNet] != "NULL"} {
      lappend pins [memory_pin $inst [[$iterm getMTerm] getName]]
    }
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  return [expr {$path == "" ? 1e6 : [get_property $path slack]}]
}

# A gate leaf drives clock gates and the tree's dummy loads, and nothing
# that leads on to registers.
proc is_gate_leaf {net} {
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {![regexp {^(BUF|INV|CKINV)} $master] || $output != "NULL"} {
      return 0
    }
  }
  return [expr {$gates > 0}]
}

proc gate_leaf {iterm root} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $root] {
    set net [lindex $leaf 0]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![is_gate_leaf $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best == "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

proc nearest_load {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance $load_x $load_y]
    }
  }
  return [lrange $best 1 2]
}

# The chain starts beside the tap's nearest load and is spread evenly from
# there to the memory's clock pin. A length of zero puts the memory back on
# its register leaf.
proc chain_memory_clock {iterm leaf tap length} {
  global clock_buffers
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _ name
  set net [$iterm getNet]
  $iterm disconnect
  while {$net != "NULL" && [$net getFirstOutput] != "NULL"
         && [string match clkmem_${name}_* [[[$net getFirstOutput] getInst] getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
  if {$length == 0} {
    $iterm connect $leaf
    return
  }

  lassign [$iterm getAvgXY] found end_x end_y
  lassign [nearest_load $tap $end_x $end_y] start_x start_y
  set last_master [[[$leaf getFirstOutput] getInst] getMaster]
  set net $tap
  for {set index 1} {$index <= $length} {incr index} {
    set master [expr {$index == $length ? $last_master : [[ord::get_db] findMaster [lindex $clock_buffers 0]]}]
    set buffer [odb::dbInst_create $block $master clkmem_${name}_$index]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clkmem_${name}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x [expr {$start_x + ($end_x - $start_x) * ($index - 1) / $length}]
    set y [expr {$start_y + ($end_y - $start_y) * ($index - 1) / $length}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  $iterm connect $net
}

proc advance_memory_clocks {memory_clocks} {
  global setup_margin_ps hold_margin_ps
  if {[llength $memory_clocks] == 0} {
    return
  }

  # The port budgets count from the registers' mean clock arrival, so the
  # paths into the memories are timed with the constraints read again.
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # lag and slack on the register leaf, then for chains of growing length
  # until the memory is no longer ahead of its write data
  set memories {}
  foreach {iterm root} $memory_clocks {
    set inst [$iterm getInst]
    set lag [write_data_lag $inst]
    set tap [gate_leaf $iterm $root]
    if {$lag <= 0 || $tap == "" || [write_data_hold_slack $inst] >= $hold_margin_ps} {
      continue
    }
    dict set memories $iterm [list [$iterm getNet] $tap [list [list 0 $lag [input_setup_slack $inst]]]]
  }
  set pending [dict keys $memories]
  for {set length 1} {$length <= 12 && [llength $pending] > 0} {incr length} {
    foreach iterm $pending {
      lassign [dict get $memories $iterm] leaf tap
      chain_memory_clock $iterm $leaf $tap $length
    }
    estimate_parasitics -placement
    set next {}
    foreach iterm $pending {
      lassign [dict get $memories $iterm] leaf tap trials
      set inst [$iterm getInst]
      set lag [write_data_lag $inst]
      lappend trials [list $length $lag [input_setup_slack $inst]]
      dict set memories $iterm [list $leaf $tap $trials]
      if {$lag < 0} {
        lappend next $iterm
      }
    }
    set pending $next
  }

  foreach iterm [dict keys $memories] {
    lassign [dict get $memories $iterm] leaf tap trials
    set best [lindex $trials 0]
    set leaf_lag [lindex $best 1]
    foreach trial $trials {
      lassign $trial length lag slack
      if {$slack >= $setup_margin_ps && abs($lag) < min(abs([lindex $best 1]), $leaf_lag / 2)} {
        set best $trial
      }
    }
    lassign $best length lag slack
    chain_memory_clock $iterm $leaf $tap $length
    set leaf_slack [lindex $trials 0 2]
    set from [expr {$length == 0 ? "its register leaf [$leaf getName]" : "[$tap getName] through $length buffers"}]
    puts [format "memory %s: clocked from %s, write data lag at FF %.1f ps (%.1f ps on the register leaf), input setup slack at SS %.1f ps (%.1f ps)" \
      [[$iterm getInst] getName] $from $lag $leaf_lag $slack $leaf_slack]
  }
}
