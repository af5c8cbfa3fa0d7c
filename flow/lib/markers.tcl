# Detailed routing's markers, and the passes that route again the nets that
# they name. Read by the routing stage and by the routed repair.

# A net's wires are taken off, unless it is a supply net or has none.
proc route_destroy_wire {net} {
  if {$net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# The nets that a marker report names: each net, and each net on a cell that
# it names.
proc route_marker_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # The names keep their escapes, as the database holds them.
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net == "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net != "NULL" && ![$net isSpecial]} {
          dict set nets $net 1
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst == "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        # A partition or a memory stands for its obstruction, and the net
        # named beside it is routed again alone (R14's top: one marker
        # between bank_beat[1463] and u_bank1 took all 1,075 nets of that
        # partition off in each pass).
        if {$inst != "NULL" && ![[$inst getMaster] isBlock]} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && ![$net isSpecial]} {
              dict set nets $net 1
            }
          }
        }
      }
    }
  }
  close $in
  return [dict keys $nets]
}

proc route_marker_count {report} {
  set in [open $report]
  set count [regexp -all {violation type} [read $in]]
  close $in
  return $count
}

# Up to `passes` times, while markers are left in the report, the nets that
# they name lose their wires and are routed again, each time for at most
# `rounds` rounds. The router keeps every other net as it is, so a marker
# between two routed nets can stay to the last round: R15's walker kept one
# from its 26th round to its 32nd, 5 to 18 minutes a round.
proc route_marker_passes {report rounds passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set markers [route_marker_count $report]
    if {$markers == 0} {
      break
    }
    set nets [route_marker_nets $report]
    set destroyed 0
    foreach net $nets {
      incr destroyed [route_destroy_wire $net]
    }
    puts "route: $markers markers left; routing again without the wires of $destroyed nets that they name"
    if {$destroyed == 0} {
      break
    }
    detailed_route -output_drc $report -droute_end_iter $rounds -verbose 1
  }
  puts "route: [route_marker_count $report] markers left after the marker passes"
}
