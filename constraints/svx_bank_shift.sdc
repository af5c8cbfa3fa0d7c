set sdc_mode shift
source [file join [file dirname [info script]] svx_partition.tcl]

# fill bus
# It comes from the R register in the south strip, at least 100 um away, and
# its hold is repaired at the top. Inside, the 512 data inputs would otherwise
# take 1,700 hold buffers at the pin edge and congest it.
set_input_delay -min [expr {0.10 * $period}] {*}$clock_edge [get_ports fill_*]
