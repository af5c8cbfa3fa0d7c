# threshold repair on the routed database
# Every change here swaps a cell for the same cell of a faster threshold,
# whose layout differs only in its implant layers, so every wire stays as
# routed and the stage ends without routing. The walker of run R14 lost two
# routed repairs to the router: with 42 cells changed it stayed at 1,330
# markers, and with 3 (one of them a buffer sized up) it stopped twice on
# pins of u_wait.g_slot[28], in a crowd of placement and hold buffers far
# from any changed cell (DRT-1231).
read_spef $build_dir/5_route.spef
set_estimated_rc

# The router's callback on each swap needs its data.
set_routing_layers -signal $min_route_layer-$max_route_layer
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

# The timing repair swaps no register, and the paths from core_rst_n are
# SLVT from the port to the register, so the registers at the failing end
# points take SLVT first.
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
    -group_path_count 1000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  if {[regexp {^(\w+)_ASAP7_75t_[LR]$} [get_property $cell ref_name] -> base]} {
    replace_cell $cell ${base}_ASAP7_75t_SL
  }
}
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_worst_slack -max
report_worst_slack -min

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
  puts "eco: $name $before to $master"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  fail "eco: threshold repair removed cells"
}
save_stage 5_eco

set out [open $report_dir/5_eco.txt w]
puts $out "cells swapped to a faster threshold: $swapped"
puts $out "cells resized or added: 0"
close $out
exit
