create_clock -name core_clk -period 943 [get_ports core_clk]
set_cmd_units -time ps -capacitance fF
