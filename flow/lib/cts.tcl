source [file join [file dirname [info script]] common.tcl]

read_views_corners {slow fast}
read_db $build_dir/3_place.odb
read_constraints $::env(FUNC_SDC)
set_estimated_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# memory clock pins
# The tree builder puts the memories on a macro tree of their own, clocked well
# ahead of the flops that load their addresses. Their clock pins are taken off
# before the tree is built and hung on the register tree after it.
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

# Root clock gates of partitions are built by hand below, at levels that
# balance their branches.
set partition_gates {}
if {[info exists clock_balance]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set partition_gates [detach_partition_clock_gates]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}[expr {[info exists cts_args] ? $cts_args : {}}]
set_propagated_clock [all_clocks]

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

if {[info exists clock_balance]} {
  attach_partition_clock_gates $partition_gates $clock_root_buffer
}

# electrical repair of the tree
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# branch balancing
# The partitions' registers count with their own mean arrival at the corner
# that the level balances at.
if {[info exists clock_balance]} {
  set ::clock_tree_built 1
  read_constraints $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set balance_partition_latency [read_partition_latencies]
  file delete $report_dir/clock_balance.txt
  foreach clock_port $clock_balance {
    balance_clock $clock_port $report_dir/clock_balance_$clock_port.txt
  }
}

# timing repair
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_setup_and_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
global_connect
check_macros
check_supplies
check_constraints
save_stage 4_cts
report_stage 4_cts
report_clock_skew >> $report_dir/4_cts.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report_dir/4_cts.txt
