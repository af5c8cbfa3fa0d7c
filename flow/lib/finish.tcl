source [file join [file dirname [info script]] common.tcl]

read_views_corners {slow fast}
# The levels with a slew repair on the routed database start from its result.
if {[info exists ::env(ROUTED_DB)]} {
  read_db $::env(ROUTED_DB)
} else {
  read_db $build_dir/5_route.odb
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# final timing
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_stage 6_final
report_clock_skew >> $report_dir/6_final.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report_dir/6_final.txt
