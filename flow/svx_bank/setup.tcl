set thread_count 4
set partitions {}
set memories {fakeram7_64x256 2}

# synthesis
# ABC sees neither the clock-to-output of flops and macros nor setup and
# uncertainty, so it is given the period less about 220 ps for them.
set abc_delay_target_ps 720
set clock_gate_min_flops 4
set scan_exclude_modules {svx_reset_sync svx_sync2}

# floorplan
set utilization 0.46
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 2.0
set pin_layer M4
set tap_distance 30

# power grid
set pdn_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
}
set pdn_partition_connects {}
set pdn_pin_layer M5

# routing layers
set min_route_layer M2
set max_route_layer M5

# placement
# The test pins, held constant by the constraints, are freed while their
# buffer trees are built.
set test_ports {scan_en test_mode}

# chains of each clock domain, by bit of scan_in and scan_out
set scan_chains {core_clk {0 1}}
set unconstrained_allowed {}
set place_density 0.60
set setup_margin_ps 0
set slack_reserves {}

# clock tree and routing
# Hold keeps 10 ps beyond the block's own analysis, because flat timing
# across the levels reads hold inside a block a few ps worse.
set hold_margin_ps 10
set route_adjustment 0.25
