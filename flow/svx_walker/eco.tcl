# Repairs on the walker's routed database.
# Setup is repaired again on the extracted parasitics: the walker of run R14
# read -1.9 ps after routing on three paths from core_rst_n into the
# register file's counters and the offset stage (+1.2 ps on its global
# routes). Sign-off reads these paths 5 ps worse than the flow's final
# report, from the clock arrival at the input delay's reference register
# (R14's walker after the data paths' swaps: -3.6 ps against +1.3). The
# repair swaps thresholds alone, on the data paths and then on the clock
# leaves of the registers that still miss, and routes nothing, so the stage
# ends here.
# Hold takes no new cell: a repair to the 10 ps margin of the earlier stages
# added 39 hold buffers across the block, most of them on scan inputs.
# Flat timing of R12's levels found its hold misses in the banks only, with
# R12's walker at +1.7 ps after routing. Hold is repaired instead by slower
# thresholds on the short paths, as the top's repair does, since the swaps
# to SLVT for setup take registers that also launch short paths: in R16 the
# walker read hold -0.02 ps at FF after routing and -4.66 ps after those
# swaps, at its data memories' write data.
source $flow_dir/lib/eco_threshold.tcl
eco_threshold_start
set masters [eco_masters]
report_worst_slack -max
report_worst_slack -min
eco_faster_thresholds 10
eco_later_capture 10 $test_ports
unset_case_analysis [get_ports $test_ports]
eco_slower_thresholds $hold_margin_ps 10
set_case_analysis 0 [get_ports $test_ports]
report_worst_slack -max
report_worst_slack -min
set swapped [eco_threshold_check $masters]
save_stage 5_eco

set out [open $report_dir/5_eco.txt w]
puts $out "cells swapped to another threshold: $swapped"
puts $out "cells resized or added: 0"
close $out
exit
