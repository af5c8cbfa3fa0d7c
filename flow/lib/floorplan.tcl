source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/scan.tcl

read_views slow
read_verilog $build_dir/synth.v
link_design $design
read_constraints $::env(FUNC_SDC)

# outline, macros, pins and keep-outs
source $flow_dir/$design/floorplan.tcl
check_macros

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# scan
replace_scan_flops scan_en [synchronizer_prefixes]

# power grid
source $flow_dir/lib/pdn.tcl
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# The partitions' obstructions that their views were read without come back
# once the grid is joined to them, as routing obstructions of this level.
restore_partition_obstructions

check_constraints
save_stage 2_floorplan
report_stage 2_floorplan
