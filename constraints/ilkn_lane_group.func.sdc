set lanes 6
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk_$lane -period 1241 [get_ports [format {rx_clk[%d]} $lane]]
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 37.3 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode holds scan shift off and every lane's clock mux on its rx_clk.
set_case_analysis 0 [get_ports test_mode]
# Scan enable held off in functional mode, which also closes the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]
# The timer does not see that a clock mux's select blocks its test input, so
# core_clk would also reach every lane's flops through it. Each lane's mux
# passes only rx_clk in functional mode.
set_disable_timing -from B1 -to Y [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_mux]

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

# SERDES
# Each lane's budgets count from its rx_clk at the pin, as at the top, because
# the partition's SerDes pins are the top's.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set data_bits {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend data_bits [format {serdes_data[%d]} [expr {32 * $lane + $bit}]]
    }
    set data [get_ports $data_bits]
    set_input_delay -clock rx_clk_$lane -max 805 $data
    set_input_delay -clock rx_clk_$lane -min 120 $data

    set status [get_ports [list [format {serdes_lock[%d]} $lane] [format {serdes_relock[%d]} $lane]]]
    set_output_delay -clock rx_clk_$lane -max 805 $status
    set_output_delay -clock rx_clk_$lane -min 0 $status
}

# CORE PORTS
# The top registers both ends of these ports near the partition's north edge,
# on the same balanced core tree. Of the 808 ps left after setup uncertainty,
# the top gets 300 ps (clock to output and up to 100 um of buffered wire at SS,
# or that wire and its setup on the way back) and the partition keeps 508 ps,
# which core_reset needs for its buffer tree to the core flops of six lanes.
# The scan ports are timed alike, because a chain starts and ends on core flops.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_reset csr_sel csr_write csr_addr* csr_wdata* scan_in*}]
set core_outputs [get_ports {lane_* csr_rdata* csr_ack scan_out*}]
set_input_delay {*}$outside -max 300 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 300 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# CROSSINGS
# Most paths between a lane's rx_clk and core_clk end on a synchronizer's
# first stage: the elastic buffer's two Gray pointers, event toggles, the
# settings and the lane's reset and lock status. Three buses of every lane
# end on ordinary flops and are qualified instead:
# - the elastic buffer storage into lane_data, lane_ctrl and lane_sync (66
#   bits), read only at a slot that the synchronized write pointer shows
#   written,
# - diag_status into the core side (2 bits), taken on the synchronized toggle
#   of the diagnostic event,
# - mf_length into frame_length (14 bits), taken on the synchronized toggle of
#   a write and in every rx_clk cycle of rx reset.
# All of them rely on the same 600 ps bound, which keeps each qualified bus
# ahead of the synchronized bit that qualifies it and the bits of each Gray
# bus close. The elastic buffer's occupancy also rests on it, so it must not
# be dropped or relaxed at the chip level. The hold check between unrelated
# clocks means nothing.
for {set lane 0} {$lane < $lanes} {incr lane} {
    # Write pointer, events and status from the lane into core_clk.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # No hold check from rx_clk into core_clk, since the clocks are unrelated.
    set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
    # Read pointer, lane enable and register values from core_clk into the lane.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
    # No hold check from core_clk into rx_clk, since the clocks are unrelated.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$lane]
}

# RESET
# rx_rst_n is asynchronous and reaches only the lanes' reset synchronizers.
# It is given to every lane clock at zero delay, so that no input is left
# unclocked, and the bound below replaces the timing against those clocks.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_input_delay -clock rx_clk_$lane -add_delay 0 [get_ports rx_rst_n]
}
# The lanes' reset synchronizers lie within about 130 um of this pin. The
# bound leaves 350 ps of the 600 ps for the top's 300 um of wire from the west
# edge to the farthest partition.
set_max_delay 250 -ignore_clock_latency -from [get_ports rx_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports rx_rst_n]
