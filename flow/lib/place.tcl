source [file join [file dirname [info script]] common.tcl]

read_views slow
read_db $build_dir/2_floorplan.odb
read_constraints $::env(FUNC_SDC)
set_estimated_rc
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_dont_use $dont_use_cells

reserve_slack 1

# Synthesis buffers are taken out, so that the placer and the resizer work
# on the logic alone.
remove_buffers

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# scan chains by location
source $flow_dir/lib/scan_stitch.tcl
stitch_scan_chains $scan_chains
global_connect
check_macros
check_supplies
check_constraints
save_stage 3_1_global
reserve_slack 0
report_stage 3_1_global
reserve_slack 1

if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  exit
}

# electrical repair
estimate_parasitics -placement
buffer_ports

# repeaters at the channel mouths, in the levels that have channels
if {[info exists channel_repeaters]} {
  source $flow_dir/lib/channel_repeaters.tcl
  insert_channel_repeaters $channel_repeaters $channel_repeater_cell $report_dir/channel_repeaters.txt
}

# The constraints hold the test pins by case analysis, and repair_design
# leaves constant nets alone. The analysis is lifted while the scan enable
# and test mode trees are buffered, and restored for timing repair.
repair_design_level
detailed_placement

# Legalizing moves buffers that repair_design left over the partitions of the
# top into the strips, so the electrical repair runs once more.
estimate_parasitics -placement
repair_design_level
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
detailed_placement
reserve_slack 0

# check_placement stops on the regions of the top, so they are dropped once
# every cell is legal.
drop_regions
check_placement -verbose

estimate_parasitics -placement
global_connect
check_macros
check_supplies
check_constraints
save_stage 3_place
report_stage 3_place
