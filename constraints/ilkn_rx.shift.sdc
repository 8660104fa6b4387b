set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# The partitions are macros with timing views, except in flat timing, where
# their netlists are linked under u_group_0 to u_group_3.
set flat_partitions 0
foreach partition [get_cells -quiet u_group_*] {
    if {[get_property $partition is_hierarchical]} {
        set flat_partitions 1
    }
}

# CLOCKS
# In shift mode the core_clk mux selects scan_clk, which then reaches every
# flop of the block through the core trunk, the reg_clk mux and the lanes'
# muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Test mode selects scan_clk on every clock mux and holds the reset
# synchronizers inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan enable held on, so every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The functional clock pins are deselected by every mux during shift. Holding
# them still keeps them from counting as unclocked inputs or reaching flops.
set_case_analysis 0 [get_ports {core_clk reg_clk rx_clk*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
# The tester gets 3 ns of each 10 ns cycle on either side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
# The functional ports still reach flop data pins during shift. They get the
# same budgets as the scan ports, so that no path is left unclocked.
set other_inputs [get_ports {serdes_data* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set other_outputs [get_ports {serdes_lock* serdes_relock* egress_* cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 3000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 3000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# RESETS
# The reset ports are asynchronous and reach only reset synchronizers, which
# test mode holds inactive. They are given to scan_clk at zero delay, so that
# no input is left unclocked, and the bounds below replace that timing.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n reg_rst_n rx_rst_n}]
# With the partitions as macros, rx_rst_n reaches only their pins, which hold
# no check in shift mode, so it takes the tester's budget of the other inputs.
if {!$flat_partitions} {
    set_input_delay {*}$outside -max 3000 [get_ports rx_rst_n]
}

# Asynchronous reset of the core domain, synchronized once at the top.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous reset of the register port's reg_clk side.
set_max_delay 600 -ignore_clock_latency -from [get_ports reg_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports reg_rst_n]

# With the partitions as macros the raw rx reset reaches only their pins,
# which hold no check in shift mode, so it is bounded only in flat timing.
if {$flat_partitions} {
    # Raw rx reset to every lane's reset synchronizer inside the partitions.
    set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n]
    # Removal is not checked on an asynchronous input.
    set_false_path -hold -from [get_ports rx_rst_n]
}
