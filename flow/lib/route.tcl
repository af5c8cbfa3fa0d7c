source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_views_corners {slow fast}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_estimated_rc
# A level may keep its clock nets off the lowest layers, whose resistance
# the tree's estimates do not assume.
set clock_bottom [expr {[info exists clock_min_route_layer] ? $clock_min_route_layer : $min_route_layer}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_bottom-$max_route_layer
set_dont_use $dont_use_cells

# Over a partition whose view leaves the level one routing layer, a wire on
# that layer cannot change tracks from one side of the partition to the
# other, so detailed routing keeps it in the column that global routing
# gave it. The global router counts a track beside a wide strap as free at
# the layer's least spacing, while the spacing to a wide shape (72 nm on
# M7 against 32 nm) takes it: R16's top routed net11930 across the walker
# on M7 in a column whose only such track lay beside a VSS strap, and kept
# the wire touching the strap through every round and its routed repair.
# The straps there are widened, as routing obstructions of the level, to
# just short of the first track that the wide spacing leaves free. A level
# names the partitions and the layer in strap_guards.
proc guard_straps {instances layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer == "NULL"} {
    fail "route: no layer $layer_name for the strap guards"
  }
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach name $instances {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      fail "route: no instance $name for the strap guards"
    }
    set box [$inst getBBox]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] != $layer} {
            continue
          }
          # The guard reaches 1 nm short of the centre of the nearest track
          # that the spacing to a shape of this width leaves free.
          if {[$layer getDirection] == "VERTICAL"} {
            set width [expr {[$wire xMax] - [$wire xMin]}]
          } else {
            set width [expr {[$wire yMax] - [$wire yMin]}]
          }
          set reach [expr {[$layer getSpacing $width] + $half - 1}]
          if {[$layer getDirection] == "VERTICAL"} {
            set rect [list [expr {[$wire xMin] - $reach}] [expr {max([$wire yMin], [$box yMin])}] \
              [expr {[$wire xMax] + $reach}] [expr {min([$wire yMax], [$box yMax])}]]
          } else {
            set rect [list [expr {max([$wire xMin], [$box xMin])}] [expr {[$wire yMin] - $reach}] \
              [expr {min([$wire xMax], [$box xMax])}] [expr {[$wire yMax] + $reach}]]
          }
          lassign $rect x0 y0 x1 y1
          if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= $x0 || $y1 <= $y0} {
            continue
          }
          odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    fail "route: no $layer_name strap crosses [join $instances {, }]"
  }
  puts "route: $count $layer_name straps guarded over [join $instances {, }]"
}
if {[info exists strap_guards]} {
  lassign $strap_guards instances layer_name
  guard_straps $instances $layer_name
}

# global route
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
# A level that balances its own tree balances it once more on the global
# routes, whose clock wires the tree stage could only estimate.
if {[info exists route_clock_balance] && $route_clock_balance} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  balance_clock_on_global_routes
}
save_stage 5_1_grt

# repair on global routes
estimate_parasitics -global_routing
repair_design_level 0
# A level may leave hold to the repair on the routed database.
repair_setup_and_hold [expr {![info exists route_hold_repair] || $route_hold_repair}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

# Legalizing moves the buffers that the repair put over a partition out to
# its edge, which leaves a long wire behind them (run S2 of the top: a
# buffer pushed from over a bank to its foot drove 163 um up to an output).
# A level may run the electrical repair once more on the new routes.
if {[info exists route_design_passes] && $route_design_passes > 1} {
  repair_design_level
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
}
report_stage 5_1_grt

if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  save_stage 5_1_grt
  exit
}

# detailed route
# The rounds are cut at 12, and the markers left then are routed again
# without the wires of the nets that they name. R15's walker went from
# 16,010 markers after its first round to 9 after its 12th; its next 20
# rounds, up to 18 minutes each on 8 threads, left one marker, after more
# than four hours of routing in all. A level may cut them sooner.
if {![info exists route_rounds]} {
  set route_rounds 12
}
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter $route_rounds -verbose 1
# The routing before the marker passes, from which they can be run again.
save_stage 5_2_drt
if {![info exists route_marker_pass_count]} {
  set route_marker_pass_count 3
}
route_marker_passes $report_dir/5_2_route_drc.rpt $route_rounds $route_marker_pass_count
global_connect
save_stage 5_route
