set sdc_mode func
source [file join [file dirname [info script]] svx_partition.tcl]

# metadata bus
# It comes from the R register in the south strip, like the banks' fill
# bus, and its hold is repaired at the top.
set_input_delay -min [expr {0.10 * $period}] {*}$clock_edge [get_ports meta_*]

# reset
# core_rst_n comes from the top's walker_rst_n register, which is placed
# beside the walker's root clock gate, so it takes the near ports' 40%. Its
# net reaches about 1,500 registers across the walker through a chain of
# slew buffers, which at 55% missed setup by 18.6 ps on the global routes.
set_input_delay -max [expr {0.40 * $period}] {*}$clock_edge [get_ports core_rst_n]
