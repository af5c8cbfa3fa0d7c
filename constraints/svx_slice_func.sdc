set sdc_mode func
source [file join [file dirname [info script]] svx_slice.tcl]

# scan ports
# The scan outputs carry no data while scan_en is 0, so they are timed in
# shift alone. The scan inputs keep their delays, since a chain's first scan
# input would otherwise be left unconstrained.
set_false_path -to [get_ports scan_out]
