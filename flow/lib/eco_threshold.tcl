# threshold swaps on the routed database
# A cell swapped for the same cell at another threshold differs only in its
# implant layers, so every wire stays as routed. The walker of run R14 lost
# two routed repairs to the router: with 42 cells changed it stayed at 1,330
# markers, and with 3 (one of them a buffer sized up) it stopped twice on
# pins of u_wait.g_slot[28], in a crowd of placement and hold buffers far
# from any changed cell (DRT-1231).
# The swaps go through the database alone. Through the resizer, each swap
# took the wires of the cell's nets off (R14's walker: 27 open nets at
# sign-off), and with no global routing loaded it crashed in the router's
# callback.
set eco_thresholds {SL L R}

proc eco_threshold_cell {master vt} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base]
      || [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt] == "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_$vt
}

proc eco_swap {cell master} {
  [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $master]
}

proc eco_threshold_start {} {
  global build_dir
  read_spef $build_dir/5_route.spef
}

# A swap through the database makes the timer's objects of that cell anew,
# so end points are kept by name and found again before each use (R14's top:
# an end point kept as an object across the swaps found no path).
proc eco_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin == "NULL" || $pin == ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc eco_endpoint_names {delay margin} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  return $names
}

# data pins on a path that a cell drives, from the end point back
proc eco_path_drivers {path} {
  set drivers {}
  if {$path == ""} {
    return $drivers
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] == "output"
        && [llength [get_property $pin clocks]] == 0} {
      set drivers [linsert $drivers 0 $pin]
    }
  }
  return $drivers
}

# Each end point under the margin takes SLVT at its register and on every
# cell of its worst path. A swap leaves the timer's paths stale, so the end
# points are read first and each path just before its swaps.
proc eco_faster_thresholds {setup_margin} {
  set swaps 0
  foreach name [eco_endpoint_names max $setup_margin] {
    set endpoint [eco_endpoint $name]
    if {$endpoint == ""} {
      fail "eco: end point $name is not found"
    }
    set cells {}
    if {![get_property $endpoint is_port]} {
      lappend cells [get_cells -of_objects $endpoint]
    }
    set path [lindex [find_timing_paths -path_delay max -to $endpoint -endpoint_path_count 1 -sort_by_slack] 0]
    foreach pin [eco_path_drivers $path] {
      lappend cells [get_cells -of_objects $pin]
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      set faster [eco_threshold_cell $master SL]
      if {$faster != "" && $faster != $master} {
        eco_swap $cell $faster
        incr swaps
      }
    }
  }
  puts "eco: $swaps cells swapped to SLVT for setup"
}

# Each cell that drives a short path, the launching register too, takes the
# slowest threshold that keeps its own setup slack within the margin, from
# the end point back, until the end point meets its hold margin.
proc eco_slower_thresholds {hold_margin setup_margin} {
  global eco_thresholds
  set swaps 0
  foreach name [eco_endpoint_names min $hold_margin] {
    set endpoint [eco_endpoint $name]
    if {$endpoint == ""} {
      fail "eco: end point $name is not found"
    }
    if {[get_property $endpoint slack_min] >= $hold_margin} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -endpoint_path_count 1 -sort_by_slack] 0]
    set drivers {}
    foreach pin [eco_path_drivers $path] {
      lappend drivers [get_full_name $pin]
    }
    foreach driver $drivers {
      if {[get_property [eco_endpoint $name] slack_min] >= $hold_margin} {
        break
      }
      set cell [get_cells -of_objects [sta::find_pin $driver]]
      set master [get_property $cell ref_name]
      set now [lsearch -exact $eco_thresholds [regsub {^.*_ASAP7_75t_} $master {}]]
      if {$now < 0} {
        continue
      }
      foreach vt [lreverse [lrange $eco_thresholds [expr {$now + 1}] end]] {
        set slower [eco_threshold_cell $master $vt]
        if {$slower == ""} {
          continue
        }
        eco_swap $cell $slower
        if {[get_property [sta::find_pin $driver] slack_max] >= $setup_margin} {
          incr swaps
          break
        }
        eco_swap $cell $master
      }
    }
  }
  puts "eco: $swaps cells swapped to a slower threshold for hold"
}

# A register that still misses setup after the data path's swaps takes its
# clock later: its leaf buffer takes a slower threshold where no hold slack
# anywhere falls below what it was (R14's walker: the paths from core_rst_n
# stayed at +2.8 ps on the extraction, where sign-off read 5 to 6 ps less
# from the input delay's reference register, and one leaf buffer of the
# register file's counters taken from LVT to RVT gave +11.8 ps).
proc eco_later_capture {setup_margin test_ports} {
  global eco_thresholds
  unset_case_analysis [get_ports $test_ports]
  set hold_floor [sta::worst_slack_cmd min]
  set leaves {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "name == CLK"]
    if {$clock_pin == ""} {
      continue
    }
    set leaf [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set cell [get_cells -of_objects $leaf]
    if {[regexp {^BUF} [get_property $cell ref_name]] && [lsearch -exact $leaves [get_full_name $cell]] < 0} {
      lappend leaves [get_full_name $cell]
    }
  }
  foreach name $leaves {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set now [lsearch -exact $eco_thresholds [regsub {^.*_ASAP7_75t_} $master {}]]
    set setup [sta::worst_slack_cmd max]
    foreach vt [lreverse [lrange $eco_thresholds [expr {$now + 1}] end]] {
      set slower [eco_threshold_cell $master $vt]
      if {$now < 0 || $slower == ""} {
        continue
      }
      eco_swap $cell $slower
      if {[sta::worst_slack_cmd max] > $setup && [sta::worst_slack_cmd min] >= $hold_floor} {
        puts "eco: clock leaf $name $master to $slower"
        break
      }
      eco_swap $cell $master
    }
  }
  set_case_analysis 0 [get_ports $test_ports]
}

# Every change must be a swap of threshold alone, with every wire kept.
proc eco_threshold_check {masters} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      fail "eco: threshold repair added $name"
    }
    set before [dict get $masters $name]
    if {$before == $master} {
      continue
    }
    if {[regsub {_ASAP7_75t_\w+$} $before {}] != [regsub {_ASAP7_75t_\w+$} $master {}]} {
      fail "eco: threshold repair changed $name from $before to $master"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
          && [$net getWire] == "NULL"} {
        fail "eco: net [$net getName] of $name lost its wires"
      }
    }
    puts "eco: $name $before to $master"
    incr swapped
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    fail "eco: threshold repair removed cells"
  }
  return $swapped
}

proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
