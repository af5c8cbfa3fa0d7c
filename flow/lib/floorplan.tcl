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

# The partitions' obstructions that their views were read without come back
# as routing obstructions of this level before the grid is built, so that
# the core's straps stop at the partitions instead of lying on their own
# wiring (run S10 of the top: M5 straps over the banks and M6 straps over
# the walker gave the short from VDD to VSS and all 51 DRC faults).
restore_partition_obstructions

# power grid
source $flow_dir/lib/pdn.tcl
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

check_constraints
save_stage 2_floorplan
report_stage 2_floorplan
