set measure_name "clock_levels $::env(CORNER)"
source [file join [file dirname [info script]] flat_session.tcl]

proc level_of {name} {
  global partition_copies
  foreach instance [dict keys $partition_copies] {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $high $mean [expr {$high - $low}]]
}

# The arrival of a register is midway between its early and late rising
# edge, as for the port budgets.
proc register_arrivals {} {
  global arrival clock_of
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    if {[string match ICG* [get_property $instance ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
      lappend unclocked $name
      continue
    }
    set arrival($name) [expr {($early + $late) / 2.0}]
    set clock_of($name) [get_full_name $clocks]
    puts $::pin_list [format "%s\t%s\t%s\t%.1f\t%.1f" [level_of $name] $clock_of($name) $name $early $late]
    dict set ::clock_pin_of [get_full_name $instance] $name
  }
  return $unclocked
}

# clock pins of the registers among instances
proc registers_of {instances} {
  set found {}
  foreach instance [lmap cell $instances {get_full_name $cell}] {
    if {[dict exists $::clock_pin_of $instance]} {
      lappend found [dict get $::clock_pin_of $instance]
    }
  }
  return [lsort -unique $found]
}

proc by_arrival {first second} {
  global arrival
  return [expr {$arrival($first) < $arrival($second) ? -1 : $arrival($first) > $arrival($second) ? 1 : 0}]
}

# Every data pin of a partition copy is a boundary. The registers that launch
# onto it and those that capture from it are found through the flat netlist.
proc boundary_skews {instance} {
  global arrival
  set worst {0 {} {}}
  set boundaries 0
  foreach hierarchical [get_pins $instance/*] {
    if {[get_property $hierarchical name] eq "core_clk"} {
      continue
    }
    set net [get_nets -quiet -of_objects $hierarchical]
    if {$net eq ""} {
      continue
    }
    set drivers {}
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      } else {
        lappend loads $pin
      }
    }
    $pins finish
    if {[llength $drivers] != 1} {
      continue
    }

    # loads on the far side of the boundary from the driver
    set inside [string match $instance/* [get_full_name [lindex $drivers 0]]]
    set loads [lmap pin $loads {
      if {[string match $instance/* [get_full_name $pin]] == $inside} continue
      set pin
    }]
    if {![llength $loads]} {
      continue
    }
    set launch [registers_of [get_fanin -to $drivers -flat -startpoints_only -only_cells]]
    set capture [registers_of [get_fanout -from $loads -flat -endpoints_only -only_cells]]
    if {![llength $launch] || ![llength $capture]} {
      continue
    }
    incr boundaries
    set launch [lsort -command {by_arrival} $launch]
    set capture [lsort -command {by_arrival} $capture]
    foreach {from to} [list [lindex $launch end] [lindex $capture 0] [lindex $launch 0] [lindex $capture end]] {
      set skew [expr {abs($arrival($from) - $arrival($to))}]
      if {$skew > [lindex $worst 0]} {
        set worst [list $skew $from $to]
      }
    }
  }
  return [list $boundaries {*}$worst]
}

proc measure_clocks {} {
  global corner partition_copies arrival clock_of
  read_levels
  read_constraints
  read_parasitics
  set missing [unannotated_loaded_drivers]
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]"
  }

  set ::pin_list [open [file rootname $::env(REPORT)].pins.tsv w]
  puts $::pin_list "level\tclock\tpin\tearly_ps\tlate_ps"
  set unclocked [register_arrivals]
  close $::pin_list
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no single clock arrival, first [lindex $unclocked 0]"
  }

  # insertion delay and skew by level
  set report [open $::env(REPORT) w]
  puts $report "clock arrival at register and memory clock pins, func mode, $corner corner, ps"
  puts $report [format "%-10s %-9s %6s %8s %8s %8s %8s" level clock pins min max mean skew]
  set groups {}
  foreach name [array names arrival] {
    dict lappend groups [list [level_of $name] $clock_of($name)] $arrival($name)
    dict lappend groups [list all $clock_of($name)] $arrival($name)
  }
  foreach level [list top {*}[dict keys $partition_copies] all] {
    foreach clock {core_clk ring_clk} {
      if {![dict exists $groups [list $level $clock]]} {
        continue
      }
      lassign [stats [dict get $groups [list $level $clock]]] count low high mean skew
      set line [format "%-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $level $clock $count $low $high $mean $skew]
      puts $report $line
      puts "FIGURE $corner $line"
    }
  }
  foreach level [list top {*}[dict keys $partition_copies]] {
    if {![dict exists $groups [list $level core_clk]]} {
      fail "no core_clk register found in $level"
    }
  }

  # The help of the sign-off timing check holds port registers within 5% of
  # the period or 30 ps of the mean on ASAP7. Either allowance passes a
  # register, so the larger binds, and it is applied here to the skew
  # between every launching and capturing pair across a boundary.
  set period [get_property [get_clocks core_clk] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  puts $report ""
  set bound [format "limit %.1f ps, the larger of 5%% of %.1f ps and 30 ps" $limit $period]
  puts $report "port registers across partition boundaries, $bound"
  puts "FIGURE $corner port $bound"
  puts $report [format "%-10s %10s %8s  %s" partition boundaries skew pair]
  set faults {}
  foreach instance [dict keys $partition_copies] {
    lassign [boundary_skews $instance] boundaries skew from to
    if {$boundaries == 0} {
      fail "no registered boundary found at $instance"
    }
    set line [format "%-10s %10d %8.1f  %s -> %s" $instance $boundaries $skew $from $to]
    puts $report $line
    puts "FIGURE $corner port $line"
    if {$skew > $limit} {
      lappend faults [format "%s port skew %.1f ps over %.1f ps" $instance $skew $limit]
    }
  }
  close $report
  return $faults
}

if {[catch {measure_clocks} faults]} {
  puts $::errorInfo
  fail "session error: [lindex [split $faults \n] 0]"
}
if {[llength $faults]} {
  fail [join $faults "; "]
}
puts "$measure_name: pass"
