# Top power grid

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl

open_stage floorplan
connect_supplies

# Lay Metal1 rails and Metal5 and TopMetal1 straps over the band, and TopMetal2
# straps over the whole die but the keep-out as the pins that the SoC feeds
# at the west and east edges
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 {*}[dict_options $strap_metal5]
add_pdn_stripe -grid core -layer TopMetal1 {*}[dict_options $strap_topmetal1]
add_pdn_stripe -grid core -layer TopMetal2 {*}[dict_options $strap_topmetal2] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps. The
# halo under them ends just above the sample rows' upper rail.
set sample_gap [expr {$die_margin - floor($die_margin / $row_height) * $row_height - $rail_width}]
define_pdn_grid -name partition -macro -cells [list $partition_master] \
  -halo [list $channel_width $sample_gap $channel_width $channel_width]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps of their own
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo [list $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer Metal5 {*}[dict_options $sram_strap_metal5]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt
if {[file exists $report_dir/pdn_failed_vias.rpt]} {
  note "some grid vias could not be made, see $report_dir/pdn_failed_vias.rpt"
}

check_keep_out
check_grid
finish_stage pdn
