set lanes 24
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
create_clock -name core_clk -period 833.3 [get_ports core_clk]
for {set lane 0} {$lane < $lanes} {incr lane} {
    create_clock -name rx_clk_$lane -period 1241 [get_ports [format {rx_clk[%d]} $lane]]
}
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# The alignment decision runs from flag flops at three SRAM clusters to every
# read pointer, on branches of the core tree that share nothing below the
# trunk. Before the tree is built, the flow sets ::pre_cts_margin_ps (about
# 30 ps) so that their skew and OCV are counted.
set core_setup_uncertainty 25
if {!$tree_built && [info exists ::pre_cts_margin_ps]} {
    set core_setup_uncertainty [expr {25 + $::pre_cts_margin_ps}]
}
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 37.3 [get_clocks rx_clk_*]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# MODE
# Functional mode holds scan shift off and every clock mux on its own clock.
set_case_analysis 0 [get_ports test_mode]
# Scan enable held off in functional mode, which also closes the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]
# The scan clock pin is deselected by the core_clk mux in functional mode.
# Holding it still keeps it from counting as an unclocked input.
set_case_analysis 0 [get_ports scan_clk]
# The timer does not see that a clock mux's select blocks its test input, so
# core_clk would also reach the reg_clk flops (and each lane's flops in flat
# timing) through it. Every clock mux passes only its functional clock.
set_disable_timing -from B1 -to Y [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_mux]

# Each partition gates its scan outputs with test_mode, so they are 0 in
# functional mode. Their timing views carry the shift-mode arcs from core_clk
# to these pins, which this holds off in functional mode as the gate does.
if {!$flat_partitions} {
    set_case_analysis 0 [get_pins u_group_*/scan_out*]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SERDES
# The SerDes launches from its own divider, so each lane's budgets count from
# its rx_clk at the pin.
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

# EGRESS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 375 [get_ports egress_*]
set_output_delay {*}$outside -min 0 [get_ports egress_*]

# SCAN PORTS
# The chains are idle in functional mode but their ports still reach flops, so
# they are timed as core ports. With 50 ps outside and up to 250 ps of wire,
# they fit the 300 ps that the partitions allow outside their scan pins.
set_input_delay {*}$outside -max 50 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 50 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# REGISTER PORT
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 2500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# CROSSINGS
# The register request, its held address and data, and the acknowledge cross
# between reg_clk and core_clk through synchronizers. The 600 ps bound keeps
# the held address and data ahead of the request that qualifies them, which
# takes two cycles through its synchronizer.
set_max_delay 600 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check from reg_clk into core_clk, since the clocks are unrelated.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge and read data from core_clk back into reg_clk.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check from core_clk into reg_clk, since the clocks are unrelated.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The lane crossings lie inside the partitions. Their timing views hide
# them, so they are bounded here only in flat timing, as in the partition's
# own constraints. Most end on a synchronizer's first stage (elastic buffer
# Gray pointers, event toggles, settings, lock and reset status). Three buses
# of every lane end on ordinary flops and are qualified instead:
# - the elastic buffer storage into lane_data, lane_ctrl and lane_sync (66
#   bits), read only at a slot that the synchronized write pointer shows
#   written,
# - diag_status into the core side (2 bits), taken on the synchronized toggle
#   of the diagnostic event,
# - mf_length into frame_length (14 bits), taken on the synchronized toggle of
#   a write and in every rx_clk cycle of rx reset.
# All of them rely on the same 600 ps bound, which keeps each qualified bus
# ahead of the synchronized bit that qualifies it. The elastic buffer's
# occupancy also rests on it, so it must not be dropped or relaxed.
if {$flat_partitions} {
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
}

# RESETS
# The reset ports are asynchronous and reach only reset synchronizers. Each is
# given to its domain's clocks at zero delay, so that no input is left
# unclocked, and the bounds below replace the timing against those clocks.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set_input_delay -clock rx_clk_$lane -add_delay 0 [get_ports rx_rst_n]
}

# Asynchronous reset of the core domain, synchronized once at the top.
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous reset of the register port's reg_clk side.
set_max_delay 600 -ignore_clock_latency -from [get_ports reg_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports reg_rst_n]

if {$flat_partitions} {
    # Raw rx reset to every lane's reset synchronizer inside the partitions.
    set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n]
} else {
    # Raw rx reset to the partitions' pins, about 300 um from the west edge at
    # the farthest. The partitions bound their own share at 250 ps.
    set_max_delay 350 -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_pins u_group_*/rx_rst_n]
}
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports rx_rst_n]
