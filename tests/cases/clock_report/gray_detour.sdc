# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name rx_clk_0 -period 1241 [get_ports rx_clk]
set_propagated_clock [all_clocks]

# CROSSINGS
set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk_0] -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_0]
set_false_path -hold -from [get_clocks rx_clk_0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_0]
