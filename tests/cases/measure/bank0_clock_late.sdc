source constraints/svx_slice_func.sdc

# the clock tree inside u_bank0 four times slower, so its port registers lag the top's
set_timing_derate -clock -cell_delay -early 4.0 [get_cells u_bank0/*]
set_timing_derate -clock -cell_delay -late 4.0 [get_cells u_bank0/*]
