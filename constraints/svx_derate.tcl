# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, which every corner reads, so they
# take 10% each way in place of the 5% that covers variation alone.
foreach memory {fakeram7_64x256 fakeram_32x46} {
  set views [get_lib_cells -quiet */$memory]
  if {[llength $views]} {
    set_timing_derate -early -cell_delay 0.90 $views
    set_timing_derate -late -cell_delay 1.10 $views
  }
}
