set thread_count 8
set partitions {}
set memories {fakeram7_64x256 4 fakeram_32x46 2}

# synthesis
# ABC sees neither the clock-to-output of flops and macros nor setup and
# uncertainty, so it is given the period less about 220 ps for them.
set abc_delay_target_ps 720
set clock_gate_min_flops 4
set scan_exclude_modules {svx_reset_sync svx_sync2}

# floorplan
set utilization 0.48
set aspect_ratio 1.0
set core_margin 2.16
set macro_halo 2.0
set pin_layer M5
set tap_distance 30

# power grid
set pdn_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.2}
}
# The tag memories are 6 um wide, so the core's M5 straps cross each of them
# once, and run S3 read a 2% drop at their supply pins against 1% in the
# cells beside them. The memories get M5 straps of their own at a fifth of
# the core's pitch, joined to the M6 straps above.
set memory_straps {
  M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3} M6
}
set pdn_partition_connects {}
set pdn_pin_layer M6

# routing layers
set min_route_layer M2
set max_route_layer M6

# placement
# The test pins, held constant by the constraints, are freed while their
# buffer trees are built.
set test_ports {scan_en test_mode}

# chains of each clock domain, by bit of scan_in and scan_out
set scan_chains {core_clk {0 1 2 3}}
set unconstrained_allowed {}
set place_density 0.60
# Run S3 missed setup by 21.4 ps on the lookup's way select into the offset
# count after extraction, which the placement had met by 0.1 ps: repair keeps
# 20 ps in hand.
set setup_margin_ps 20

# The coalescing loop, from the S2 lookup registers and the table back into
# the table and the wait buffer, keeps 100 ps for the first ECO.
set slack_reserves {
  {u_lookup.s2_*/CLK u_miss.*DFF*/CLK} {u_miss.*/D u_miss.*/ENA u_wait.*/D u_wait.*/ENA} 100
}

# clock tree and routing
# Hold keeps 10 ps beyond the block's own analysis, because flat timing
# across the levels reads hold inside a block a few ps worse.
set hold_margin_ps 10
# The tree's nets take no non-default rule. The tree builder gives one
# (double spacing) to the root net below every clock gate, and the 32 gates
# of the wait buffer's slots sit with their root buffers in about 6 by 8 um,
# 32 such nets leaving it: in R16, 8 of the 9 markers left after the
# walker's 12th routing round named those nets, and each late round took
# about 10 minutes for them.
set cts_args {-apply_ndr none}
set route_adjustment 0.25
