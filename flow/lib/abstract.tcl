source [file join [file dirname [info script]] common.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
read_views_corners [list $corner]
read_db $build_dir/6_final.odb

# The drivers of the constraints are left out, because the timing model would
# count the clock port's driver into every arc.
set ::svx_timing_view 1
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_timing_model -library_name ${design}_$corner $build_dir/timing_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
