# Top settings

set design fsync_top
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set partition_master fsync_part
set block_lefs [list [file normalize $::env(FLOW_PART_DIR)]/$partition_master.lef]

# Floorplan

source $flow_dir/die.tcl

# SRAM row along the north edge, listed west to east, pins facing south
set srams {
  u_egress {RM_IHPSG13_1P_64x64* *u_egress* north R0}
  u_arbiter {RM_IHPSG13_1P_256x64* *u_arbiter* north R0}
  u_hypstore {RM_IHPSG13_1P_512x64* *u_hypstore* north R0}
}
set sram_gap 20.0
set sram_halo 4.8
# The core reaches two rows into the margin under the partitions, for the
# sample port buffers
set sample_rows 2

# Divider and clock split on the partition row's centre line, above the partitions
set clock_split_pattern u_clkgen*
set clock_split_size {120.0 60.0}

# Pins

set west_pins {clk_core div_sync rst_n test_mode scan_en scan_in* scan_out*}
set north_pins {dsc_clk dsc_data* dsc_valid dsc_ready pclk presetn apb_*}
set north_pin_layer Metal4
set west_pin_layer Metal3
set pin_pitch 2.88

# Power grid

set rail_width 0.44
# The offsets of horizontal straps count from the core's floor, two rows
# below the partition row.
set strap_metal5 {width 2.0 pitch 37.8 offset 17.01}
set strap_topmetal1 {width 4.0 pitch 40.32 offset 8.16}
set strap_topmetal2 {width 8.0 pitch 60.0 offset 17.56}
set sram_strap_metal5 {width 2.0 pitch 20.0 offset 4.0}

# Routing

set signal_layers Metal2-TopMetal1
set top_routing_layer TopMetal1
# The band's cells are sparse, so Metal2 and Metal3 keep less for pin
# access. The strip above the partitions carries the trunks and every
# partition pin's net, and the via stacks under the TopMetal1 straps take
# Metal2 tracks where those nets rise.
set layer_adjustments {Metal2 0.4 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set diode_rows 8
set route_iterations 64
set congestion_rounds 100
# Route without timing priority. In the timing-driven order a few edges in
# the strip above the partitions came out a track over, and the slack at
# global route is 0.7 ns or more.
set critical_nets 0
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Clock trees

# The divider's gates, each with its clock and the partition pin it feeds
set divided_clocks {
  core u_clkgen.u_core_gate.u_cell/GCLK clk_core_gated clk_core
  d2 u_clkgen.u_d2_gate.u_cell/GCLK clk_d2 clk_d2
  d4 u_clkgen.u_d4_gate.u_cell/GCLK clk_d4 clk_d4
}
set trunk_buffers {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set trunk_first_row 1
set trunk_row_step 2
set trunk_rule {Metal5:TopMetal1 *2}
set split_buffer sg13g2_buf_4
set forwarded_clock_ports {dsc_clk}
# The register file's clock mux, with its pclk and root inputs
set regs_clock_mux {u_clkgen.u_regs_mux.u_cell A0 A1}
set forwarded_clock_buffer sg13g2_buf_8
set forwarded_clock_inset 10.0
set held_input_ports {test_mode}
set port_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set balance_buffer sg13g2_buf_2
set balance_tolerance 0.04
set root_skew_allowance 0.05

# Timing repair

set timing_corners {slow fast}
set hold_margin 0.1
set cap_margin 20

# Placement and scan

set placement_density 0.55
set scan_chains 8
set scan_enable_port scan_en
set sync_first_stage *stage_1*
