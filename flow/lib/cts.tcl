source [file join [file dirname [info script]] common.tcl]

read_views_corners {slow fast}
read_db $build_dir/3_place.odb
read_constraints $::env(FUNC_SDC)
set_estimated_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

# memory clock pins
source [file join [file dirname [info script]] memory_clock.tcl]
set memory_clocks [detach_memory_clocks]

# Root clock gates of partitions are built by hand below, at levels that
# balance their branches.
set partition_gates {}
if {[info exists clock_balance]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set partition_gates [detach_partition_clock_gates]
}

# clock trunks
# A level with trunks gets its tree built below them, and every gated net
# below a trunk must then be named, or it gets no tree.
set tree_nets {}
if {[info exists clock_trunks]} {
  set roots {}
  foreach clock_port $clock_balance {
    if {[lsearch -exact $clock_trunks $clock_port] >= 0} {
      lappend roots {*}[build_clock_trunks $clock_port]
    } else {
      lappend roots [[[ord::get_db_block] findBTerm $clock_port] getNet]
    }
  }
  set tree_nets [list -clk_nets [clock_tree_nets $roots]]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$tree_nets {*}[expr {[info exists cts_args] ? $cts_args : {}}]
set_propagated_clock [all_clocks]

attach_memory_clocks $memory_clocks

# scan chains by leaf
# The top's chains run through its partitions and keep their order.
if {[llength $partitions] == 0} {
  source $flow_dir/lib/scan_stitch.tcl
  restitch_scan_by_leaf
}

if {[info exists clock_balance]} {
  attach_partition_clock_gates $partition_gates $clock_root_buffer
}

# electrical repair of the tree
estimate_parasitics -placement
repair_clock_nets {*}[expr {[info exists clock_max_wire_length_um] ? [list -max_wire_length $clock_max_wire_length_um] : {}}]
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
