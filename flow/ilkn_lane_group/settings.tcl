# SETUP
set top_module ilkn_lane_group
set corner slow
set vt_flavours {R L}
set extra_lefs {}
set extra_libs {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*}

# FLOORPLAN
set site_name asap7sc7p5t
set lanes 6
set target_utilization 0.58
set die_width 77.76                 ;# 180 x 0.432 um, on the M3, M5 and site grids
set height_step 2.16                ;# whole rail pairs and M4 tracks
set core_margin 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_prefix {g_lane[%d].u_lane.}
set register_prefix {u_registers.}
set core_clock core_clk
set vertical_pin_layers {M3 M5}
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
