set sdc_mode func
source [file join [file dirname [info script]] svx_slice.tcl]

# scan ports
# The chains carry no data while scan_en is 0, so their ports are timed in
# shift alone.
set_false_path -from [get_ports scan_in]
set_false_path -to [get_ports scan_out]
