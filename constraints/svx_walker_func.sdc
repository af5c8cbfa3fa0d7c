set sdc_mode func
source [file join [file dirname [info script]] svx_partition.tcl]

# metadata bus
# It comes from the R register in the south strip, like the banks' fill
# bus, and its hold is repaired at the top.
set_input_delay -min [expr {0.10 * $period}] {*}$clock_edge [get_ports meta_*]
