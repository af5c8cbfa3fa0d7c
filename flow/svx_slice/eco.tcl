# Repairs on the top's routed database.
# Thresholds are swapped first, since a swap leaves every wire as routed.
# K18's top read 592 hold end points within the 10 ps margin after detailed
# routing and 29 under zero, and R13's repair of that kind (509 cells, 5,224
# nets taken off) stopped on a pin without access (DRT-1231). On K18's top
# the swaps took 13 cells to SLVT and 631 to a slower threshold, and the new
# cells then came to 20 (18 hold buffers), with 588 nets taken off. R14's
# top read setup -78.3 ps after routing, from m_axi_rid into fill_valid[2],
# whose register is clocked 88 ps before the input delay's reference, and
# SLVT on the path left -13.1 ps; a slower clock leaf for the registers
# that still missed brought it to +5.3 ps.
source $flow_dir/lib/eco_threshold.tcl
eco_threshold_start
report_worst_slack -max
report_worst_slack -min
eco_faster_thresholds $setup_margin_ps
eco_later_capture $setup_margin_ps $test_ports
unset_case_analysis [get_ports $test_ports]
eco_slower_thresholds $hold_margin_ps $setup_margin_ps
set_case_analysis 0 [get_ports $test_ports]
report_worst_slack -max
report_worst_slack -min

# New cells then repair only what the swaps leave under a few ps, so that
# few nets are routed again.
set setup_margin_ps 3
set hold_margin_ps 3
