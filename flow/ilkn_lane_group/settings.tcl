# SETUP
set top_module ilkn_lane_group
set corner slow
# A timing view is written in a session of its own corner.
if {[info exists ::env(VIEW)] && $::env(VIEW) in {SS TT FF}} {
  set corner [dict get {SS slow TT typical FF fast} $::env(VIEW)]
}
set vt_flavours {R L}
set extra_lefs {}
set extra_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*}

# FLOORPLAN
set site_name asap7sc7p5t
set lanes 6
set target_utilization 0.56         ;# the trees and hold repair add about 2.5 points
set die_width 85.536                ;# 198 x 0.432 um, on the M3, M5 and site grids
set height_step 2.16                ;# whole rail pairs and M4 tracks
set core_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_prefix {g_lane[%d].u_lane.}
set register_prefix {u_registers.}
set core_clock core_clk
set vertical_pin_layers {M5}                 ;# mirrored copies keep M5 pins on track, never M3 and M5 together
set horizontal_pin_layers {M4}
set min_routing_layer M2
set max_routing_layer M5

# POWER GRID
set rail_width 0.018
set strap_m3_width 0.090
set strap_m3_pitch 5.4
set strap_m5_width 0.216
set strap_m5_pitch 10.8

# SCAN
set scan_chains 12
set scan_chain_limit 500
set scan_start_clock core_clk
set scan_early_ports {serdes_data* serdes_lock* serdes_relock*}
set scan_enable_port scan_en
set scan_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {}
set lockup_cell DLLx1
set scan_out_gate AND2x2
set scan_enable_buffer BUFx4_ASAP7_75t_R

# PLACEMENT
set place_density 0.64
set place_seed 1
set setup_margin 0

# SPARE CELLS
# One column of four groups a lane keeps every cell within 13.2 um of a
# group centre, and two more groups stand at the register block. Group
# sizes and the area budget are derived in the plan ("Spare cells").
set spare_grid_rows 4
set spare_register_groups 2
set spare_distance 15.0
set spare_margin 1.5                 ;# um kept below the distance target when groups are added
set spare_pad_sites 1
set spare_templates {
  standard {
    {ff0 SDFHx1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R}
    {aoi21 AOI21x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R} {mux AO22x1_ASAP7_75t_R}
    {inv0 INVx1_ASAP7_75t_R} {inv1 INVx1_ASAP7_75t_R} {buf BUFx2_ASAP7_75t_R}
    {delay HB1xp67_ASAP7_75t_R} {tie TIELOx1_ASAP7_75t_R}
  }
}

# CLOCK TREE
set timing_corners {slow fast}
set min_clock_layer M4
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_max_skew 50
set hold_margin 8
set routed_hold_margin -0.1             ;# ps, at global route: only ends that now miss
set hold_pad_cell HB1xp67_ASAP7_75t_R
set hold_pad_setup_room 45
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set clock_mux_name u_clock_mux.u_mux
set clock_mux_pattern [string map {[ \\[ ] \\] %d *} $lane_prefix]$clock_mux_name
set lane_tap_buffer BUFx12f_ASAP7_75t_L
set port_clock_buffers {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_clock_delay_buffer BUFx4f_ASAP7_75t_L
set port_clock_lead 52
set core_delay_buffer BUFx4f_ASAP7_75t_L
set core_delay_stages 4

# ROUTING
set port_buffer_cell BUFx4_ASAP7_75t_R
set unbuffered_ports {core_clk rx_clk* scan_en test_mode}
set routing_adjustment 0.25
set route_threads 8
set routed_repair_rounds 3

# FINISH
# Fill follows the threshold of its row neighbours, so each flavour brings
# its own fillers and decaps.
set filler_cells {}
set physical_cells [list $tap_cell]
foreach vt $vt_flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${base}_ASAP7_75t_$vt
    lappend physical_cells ${base}_ASAP7_75t_$vt
  }
}
