# Partition settings

set design fsync_part
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set block_lefs {}

# Floorplan

source $flow_dir/die.tcl
set target_utilization 0.52
set tree_and_repair_margin 0.175
set scan_flop_master sg13g2_sdfrbpq_1
set core_margin_x 4.8
set core_margin_y 3.78

# Rotate the SRAMs so that their pin edges face the central column
set srams {
  u_sram_a {RM_IHPSG13_1P_512x64* *u_sram_a* west R90}
  u_sram_c {RM_IHPSG13_1P_512x16* *u_sram_c* west R90}
  u_sram_b {RM_IHPSG13_1P_512x64* *u_sram_b* east R270}
}
set sram_gap 7.56
set sram_halo_x 4.8
set sram_halo_y 3.78

# Clock domain bands, south to north
set domain_clocks {d4 clk_d4 core clk_core d2 clk_d2}
set region_density 0.4
set region_min_rows 6

# Pins

set pin_layer Metal4
set pin_pitch 2.88
set clock_pins {clk_core clk_d2 clk_d4}
set clock_pin_spacing 9.6
set south_pins {smp_first smp_valid smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]}
set north_west_pins {rst_core_n cfg_enable cfg_threshold* cfg_dc_shift* cfg_ts_preset* scan_en test_mode scan_in*}
set north_east_pins {hyp_valid hyp_ready hyp_last hyp_data* evt_hit evt_drop scan_out*}

# Power grid

set rail_width 0.44
set strap_metal5 {width 2.0 pitch 37.8 offset 9.45}
set strap_topmetal1 {width 4.0 pitch 40.32 offset 8.16}

# Routing

set signal_layers Metal2-Metal5
set top_routing_layer Metal5
set layer_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The global route keeps a little less of Metal2 to Metal4 in hand than
# placement does. The via stacks under the TopMetal1 straps take tracks,
# and with the placement's adjustments single gcell edges there came out
# one track over, with free tracks left.
set route_layer_adjustments {Metal2 0.45 Metal3 0.45 Metal4 0.1 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_iterations 64
set congestion_rounds 100
set critical_nets 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock trees

set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.04

# Timing repair

set max_fanout 8
set fanout_buffer sg13g2_buf_4
set tie_span 60.0

set timing_corners {slow fast}
set hold_margin 0.05
set routed_hold_margin 0.03

# Placement and scan

set placement_density 0.55
set scan_chains 8
set scan_enable_port scan_en
set sync_first_stage *stage_1*
set lockup_master sg13g2_dllrq_1
