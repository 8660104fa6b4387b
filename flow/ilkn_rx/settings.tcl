# SETUP
set top_module ilkn_rx
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set vt_flavours {R L}
set sram_master fakeregfile_64x64
set group_master ilkn_lane_group
set extra_lefs [list $::env(PLATFORM_DIR)/lef/$sram_master.lef $::env(GROUP_LEF)]
set extra_libs [list $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib $::env(GROUP_LIB)]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*DC*}

# Utilization at the top: its own cells, taps and SRAMs over the core less
# the partitions' footprints.
proc report_top_utilization {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0
  set srams 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $::group_master} {
      set free [expr {$free - $area}]
    } elseif {[$master getName] eq $::sram_master} {
      set srams [expr {$srams + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set scale [expr {1.0 / $dbu / $dbu}]
  puts [format "%s: top utilization %.1f%% (cells and taps %.1f um2, SRAMs %.1f um2, core less partitions %.1f um2)" \
    $stage [expr {100 * ($cells + $srams) / $free}] [expr {$cells * $scale}] [expr {$srams * $scale}] \
    [expr {$free * $scale}]]
}

# FLOORPLAN
set site_name asap7sc7p5t
set strip_min_rows 130              ;# an SRAM and 26 rows below it
# The outline is 2.5:1, and the strip and the SerDes band must hold the
# top's cells and SRAMs at 52% of the area left by the partitions at most,
# counting the cells as they end after the tree, hold repair and port
# buffers. Without crosstalk buffering the routed top of the 2.5:1 trial
# held 4,235.2 um2 of cells against 3,576.5 um2 synthesized with scan flops
# (1.18), and the growth allowed here leaves room over that.
set die_aspect 2.5
set target_utilization 0.52
set routed_cell_growth 1.25
# u_group_1 and u_group_2 are mirrored, so that the lanes of each that go
# to the middle SRAM cluster sit next to it.
set group_orients {R0 MY MY R0}
set group_spacing 0.3                ;# um between partitions that do not abut
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set sram_halo 1.08                  ;# row keep-out on each SRAM side
set macro_halo_y 0.54               ;# keeps the strip rails off the partition pins
set serdes_band_rows 12              ;# rows under the partitions for the SerDes port buffers
set serdes_port_layer M3
set serdes_buffer BUFx4_ASAP7_75t_L
set sram_tie_cell TIEHIx1_ASAP7_75t_R
set column_width 20.196             ;# logic column between facing SRAMs, 374 sites
set max_plain_channel 12.0
set sram_orient_west MY             ;# pins face east into the column
set sram_orient_east R0
set partition_layers {M1 M2 M3 M4 M5}

# Registers of the row decision, matched on names without escapes. Their
# combinational fan-in is fenced in at cluster 2, under the core_clk pin. The
# cluster flags and the read pointers are the two ends of the decision path.
set decision_registers {^u_aligner\.(armed|aligned|quiet|flush)(\[[0-9]+\])?\$}
set decision_flags {^u_aligner\.cluster_}
set decision_pointers {\.read_pointer\[}
set decision_fence_rows 20
set decision_fence_util 0.5

# PINS
set north_layers {M7}                ;# M5 pins met the ends of the M5 straps at the edge
set west_layers {M4 M6}
set clock_pin_layer M7
set pin_depth 0.3

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set sram_m5_width 0.216
set sram_m5_pitch 2.16
set m8_width 0.576                  ;# the via stacks' M6 landings stay under 0.64 um tall
set m8_pitch 5.0
set m8_edge_clearance 1.25           ;# um from the north edge to the last M8 strap's centre
set m9_width 1.6                    ;# M9 is at most 2 um wide
set m9_group 5                      ;# M9 straps through each bump column
set m9_group_pitch 4.0                ;# pdngen drops a strap that stands 1.6 um from its neighbour
set bump_pitch 40.0
set pad_size 16.0                   ;# the chip's bump pad, not drawn in the block
set stack_cut_pitch 0.078
set m89_cut_pitch 0.114

# The chip's bump array is taken as VDD and VSS each on a square grid of
# bump_pitch, VSS offset by half a pitch in x and y, aligned to the die origin.
proc bump_sites {net width height} {
  set half [expr {$::bump_pitch / 2}]
  set start [expr {$net eq "VDD" ? $half : $::bump_pitch}]
  set sites {}
  for {set x $start} {$x < $width} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $start} {$y < $height} {set y [expr {$y + $::bump_pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# SCAN
set scan_chains 12                  ;# the top's own, on scan_in[11:0]
set scan_chain_limit 500
set scan_start_clock core_clk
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
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set place_pad 1
set pin_band_height 4.32             ;# um above the partitions' north pins
set pin_band_density 50             ;# percent of the band that cells may fill
set setup_margin 0
set pre_cts_margin_ps 30            ;# read by the constraints before the tree

# SPARE CELLS
# Grid points over the strip, dropped where they fall in an SRAM or its
# keep-out, six groups of two flops at the register port and the top's
# registers, and small groups without flops along the SerDes band. The
# sizes are derived in the plan ("Spare cells").
set spare_pitch_x 26.0
set spare_strip_rows {102.0 116.0 129.0}   ;# um, grid rows of the strip
set spare_band_pitch 34.0            ;# um along the SerDes band
set spare_register_groups 6
set spare_register_pattern {^u_(register_port|top_registers)\.}
set spare_distance 20.0
set spare_margin 2.0
set spare_pad_sites 1
set spare_pin_keepout 6.0            ;# um each side of the core_clk pin, where the tree's mux goes
set spare_templates {
  standard {
    {ff0 SDFHx1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R} {nor2_0 NOR2x1_ASAP7_75t_R}
    {nor2_1 NOR2x1_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R}
    {mux AO22x1_ASAP7_75t_R} {inv0 INVx1_ASAP7_75t_R} {inv1 INVx1_ASAP7_75t_R}
    {buf0 BUFx2_ASAP7_75t_R} {buf1 BUFx4_ASAP7_75t_R} {delay HB2xp67_ASAP7_75t_R}
    {tie TIELOx1_ASAP7_75t_R}
  }
  register {
    {ff0 SDFHx1_ASAP7_75t_R} {ff1 SDFHx1_ASAP7_75t_R} {nand2 NAND2x1_ASAP7_75t_R}
    {nor2_0 NOR2x1_ASAP7_75t_R} {nor2_1 NOR2x1_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R}
    {oai21 OAI21x1_ASAP7_75t_R} {mux AO22x1_ASAP7_75t_R} {inv0 INVx1_ASAP7_75t_R}
    {inv1 INVx1_ASAP7_75t_R} {buf0 BUFx2_ASAP7_75t_R} {buf1 BUFx4_ASAP7_75t_R}
    {delay HB2xp67_ASAP7_75t_R} {tie TIELOx1_ASAP7_75t_R}
  }
  band {
    {buf0 BUFx2_ASAP7_75t_R} {buf1 BUFx4_ASAP7_75t_R} {inv0 INVx1_ASAP7_75t_R}
    {inv1 INVx1_ASAP7_75t_R} {delay HB2xp67_ASAP7_75t_R} {tie TIELOx1_ASAP7_75t_R}
  }
}

# IR DROP
# The plan's upper estimate at TT. SRAMs take at least 3 mW each, and the
# partitions share what the SRAMs and the top's cells leave.
set supply_volts 0.70
set total_power_w 0.120
set sram_min_power_w 0.003
set signal_activity 0.1
set ir_budget_pct 2.0
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# CLOCK TREE
set timing_corners {slow fast}
set core_clock_port core_clk
set core_mux u_core_clock_mux.u_mux
set core_mux_select u_core_clock_mux.u_select_inv
set register_mux u_reg_clock_mux.u_mux
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 30                ;# ps, where the tree builder takes a bound
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_delay_buffer BUFx4f_ASAP7_75t_L
set trunk_rows_above_partitions 3   ;# rows between the partitions' edge and the trunk buffers
set trunk_max_delay_stages 12
set partition_pin_slew 20          ;# ps, where the partitions' tree latency is read
set register_tap_buffer BUFx6f_ASAP7_75t_L
set sram_gate_pattern {\.u_ram\.u_(read|write)_gate\.u_icg$}
set sram_cluster_gap 15.0            ;# um between clusters of SRAM clock gates
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# A lead of 40 ps left the core_clk skew at 105 ps with the spare cells in.
# At 25 ps it is under 95 ps, for about 900 more hold cells at the SRAM
# inputs and the registers they feed (runs/base-2.0.rst).
set sram_clock_lead 25               ;# ps at SS ahead of the top's registers
set sram_gate_cell ICGx2_ASAP7_75t_L
set hold_margin 8
set hold_pad_cell HB2xp67_ASAP7_75t_R
set hold_pad_setup_room 45           ;# ps of setup slack that a hold pad may take
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Registers of the decision loop, whose mutual skew the tree report shows:
# the aligner, the head flags, the read pointers and the read enables and
# addresses beside the SRAMs.
set decision_loop_registers {^u_aligner\.|\.read_pointer\[|\.head_is_(sync|data)|\.u_ram\.read_(enable|address)_q}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set partition_routing_layers {M6 M7}
# Capacity kept back for pin access, which the lower layers need most.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.05 M7 0.05}
set route_threads 8
# Sign-off judges slew, capacitance and timing without crosstalk, so the
# repairs do not buffer nets against switching neighbours.
set noise_repair 0
set routed_repair_rounds 2

# FINISH
set filler_cells {}
set physical_cells [list $tap_cell]
foreach vt $vt_flavours {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${base}_ASAP7_75t_$vt
    lappend physical_cells ${base}_ASAP7_75t_$vt
  }
}
