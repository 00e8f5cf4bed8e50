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

# Give every row height of the core a row again, now that the grid is
# built: put rows back under the partitions, and a placement blockage over
# each partition and the channel above it, so that no cell can stand on
# them. The floorplan cuts the rows between the sample rows and the band,
# and OpenROAD's check_placement, which counts rows by height from the
# core's foot, stops with a range error on such a gap. pdngen refuses rows
# in a partition's halo, so they come after it and carry no rails.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_site getHeight]
set row_levels {}
foreach row [$block getRows] {
  dict set row_levels [lindex [$row getOrigin] 1] 1
}
set put_back_levels {}
for {set y [$core yMin]} {$y + $row_pitch <= [$core yMax]} {incr y $row_pitch} {
  if {![dict exists $row_levels $y]} {
    lappend put_back_levels $y
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {[llength $put_back_levels] > 0} {
  set level_low [lindex $put_back_levels 0]
  set level_high [expr {[lindex $put_back_levels end] + $row_pitch}]
  if {[llength $put_back_levels] != ($level_high - $level_low) / $row_pitch} {
    fail "the row heights without a row are not one run"
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] < $level_low || [$box yMax] > $level_high} {
      fail "[$inst getName] reaches beyond the heights without a row"
    }
    create_blockage -region [list [micron [$box xMin]] [micron $level_low] [micron [$box xMax]] [micron $level_high]]
    foreach y $put_back_levels {
      set index [expr {($y - [$core yMin]) / $row_pitch}]
      odb::dbRow_create $block ROW_[$inst getName]_$index $row_site [$box xMin] $y [expr {$index % 2 ? "MX" : "R0"}] \
        HORIZONTAL [expr {[$box dx] / [$row_site getWidth]}] [$row_site getWidth]
    }
  }
  note [format "%d rows put back under the partitions from %.2f to %.2f um, under placement blockages" \
    [expr {[llength $put_back_levels] * [llength $partitions]}] [micron $level_low] [micron $level_high]]
}
finish_stage pdn
