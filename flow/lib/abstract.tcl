source [file join [file dirname [info script]] common.tcl]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set corner $::env(CORNER)
read_corner_liberty $corner
read_db $build_dir/3_place.odb

# The drivers of the constraints are left out, because the timing model would
# count the clock port's driver into every arc.
set ::svx_timing_view 1
read_constraints $::env(FUNC_SDC)
set_estimated_rc
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build_dir/timing_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
