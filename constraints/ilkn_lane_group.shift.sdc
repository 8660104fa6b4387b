set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
# In shift mode the top's core_clk mux selects scan_clk, which reaches this
# partition on its core_clk pin, and every lane's mux passes it on.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode selects the core clock pin on every lane's clock mux and holds the
# reset synchronizers inactive.
set_case_analysis 1 [get_ports test_mode]
# Scan enable held on, so every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The lane clock pins are deselected by every mux during shift. Holding them
# still keeps them from counting as unclocked inputs or reaching the flops.
set_case_analysis 0 [get_ports rx_clk*]

# DRIVERS AND LOADS
# The flow leaves these out when it writes the partition's timing views,
# because the driving cell would be counted into every arc of the view.
if {![info exists ::writing_timing_views] || !$::writing_timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# The lane outputs drive up to about 13 fF of the top's wire and gates (the
# 99th percentile on the 2.5:1 top), so their port buffers are sized for
# that, and the top needs no repeater at the partition's edge.
set_load 13 [get_ports {lane_*}]

# SCAN PORTS
# The top gives the tester 3 ns of each 10 ns cycle on either side and keeps
# 1.5 ns for its wire to this partition, so 4.5 ns count as outside here and
# 5.2 ns are left inside after setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
# The functional ports still reach flop data pins during shift. They get the
# same budgets as the scan ports, so that no path is left unclocked.
set other_inputs [get_ports {serdes_data* core_reset csr_sel csr_write csr_addr* csr_wdata*}]
set other_outputs [get_ports {serdes_lock* serdes_relock* lane_* csr_rdata* csr_ack}]
set_input_delay {*}$outside -max 4500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 4500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# RESET
# rx_rst_n is asynchronous. It is given to scan_clk at zero delay, so that no
# input is left unclocked, and the bound below replaces that timing.
set_input_delay -clock scan_clk 0 [get_ports rx_rst_n]
# The same bound as in functional mode, which leaves 350 ps of the 600 ps for
# the top's wire from the west edge to the farthest partition.
set_max_delay 250 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports rx_rst_n]
