# Top floorplan

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl
source $flow_dir/scan/swap.tcl

# Read the netlist and constraints
read_physical_views
read_timing_views slow
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $::env(FLOW_SDC)
check_constrained floorplan
set block [ord::get_db_block]

# Find the partitions, west to east by name, and the SRAMs
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  fail "expected four partitions, found [llength $partitions]"
}
set planned_orient [planned_macro_orients $srams]
foreach inst $partitions {
  dict set planned_orient [$inst getName] R0
}
if {[llength [block_instances]] != [dict size $planned_orient]} {
  fail "the netlist has [llength [block_instances]] macros, the floorplan plans [dict size $planned_orient]"
}
stop_on_failures floorplan

# Size the die from the partition row at 1.5:1
set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [micron [$partition_master_db getWidth]]
set partition_height [micron [$partition_master_db getHeight]]
set die_width [expr {2 * $die_margin + 4 * $partition_width + 3 * $channel_width}]
set die_height [expr {ceil($die_width / $aspect_ratio / 0.42) * 0.42}]
set core_x0 $die_margin
set core_y0 [expr {(floor($die_margin / $row_height) - $sample_rows) * $row_height}]
set core_x1 [expr {$die_width - $die_margin}]
set core_y1 [expr {$core_y0 + floor(($die_height - $die_margin - $core_y0) / $row_height) * $row_height}]
set band_floor [expr {$die_margin + $partition_height + $channel_width}]
note [format "die %.2f x %.2f um, partitions %.2f x %.2f um, band %.2f um tall" \
  $die_width $die_height $partition_width $partition_height [expr {$core_y1 - $band_floor}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks

# Set the partitions in a row along the south edge
set x $core_x0
foreach inst $partitions {
  put_macro $inst R0 $x $die_margin
  set x [expr {$x + $partition_width + $channel_width}]
}

# Set the SRAMs in a row along the north edge, west of the keep-out
set keep_out_x [expr {$die_width - $keep_out_size}]
set keep_out_y [expr {$die_height - $keep_out_size}]
set x [expr {$keep_out_x - $sram_gap}]
foreach {role spec} [lreverse_pairs $srams] {
  lassign $spec master_pattern name_pattern side orient
  set inst [find_macro $master_pattern $name_pattern]
  lassign [placed_size [$inst getMaster] $orient] width height
  set x [expr {$x - $width}]
  put_macro $inst $orient $x [expr {$core_y1 - $height}]
  set x [expr {$x - $sram_gap}]
}
set sram_row_west [expr {$x + $sram_gap}]
if {$sram_row_west < $core_x0} {
  fail "the SRAM row does not fit west of the keep-out"
}

# Block the north-east corner on every layer for the process monitor
create_blockage -region [list $keep_out_x $keep_out_y $die_width $die_height]
foreach layer [routing_layers] {
  odb::dbObstruction_create $block $layer [dbu $keep_out_x] [dbu $keep_out_y] [dbu $die_width] [dbu $die_height]
}
note "keep-out from $keep_out_x $keep_out_y to the north-east corner on [llength [routing_layers]] layers"

# Keep rows out of the channels and away from the SRAM pins
set sample_row_specs {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {[micron $row_y] < $die_margin - $row_height + 0.01} {
    lappend sample_row_specs [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] [$row getSiteCount]]
  }
}
cut_rows -halo_width_x $channel_width -halo_width_y $channel_width

# Put back the rows under the partitions for the sample port buffers
foreach spec $sample_row_specs {
  lassign $spec name site row_x row_y orient count
  odb::dbRow_create $block ${name}_sample $site $row_x $row_y $orient HORIZONTAL $count [$site getWidth]
}
note "[llength $sample_row_specs] sample buffer rows under the partitions"

# Pins: samples under their partition's pins, the rest on the west and north edges
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match smp_* [[$iterm getMTerm] getName]]} {
      continue
    }
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not wired straight to one port"
      continue
    }
    place_pin -pin_name [[lindex $ports 0] getName] -layer $north_pin_layer \
      -location [list [micron [[$iterm getBBox] xCenter]] 0] -force_to_die_boundary
  }
}
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[expr {$band_floor + 20}]-[expr {$core_y1 - 20}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[expr {$core_x0 + 20}]-[expr {$sram_row_west - 20}]
place_pins -hor_layers $west_pin_layer -ver_layers $north_pin_layer -min_distance $pin_pitch

# Swap in scan flops before the grid is built
swap_scan_flops $scan_enable_port

# Hold the divider and clock split at the partition row's centre line
set centre_x [expr {$die_width / 2}]
lassign $clock_split_size split_width split_height
set split_region [odb::dbRegion_create $block clock_split]
$split_region setRegionType INCLUSIVE
odb::dbBox_create $split_region [dbu [expr {$centre_x - $split_width / 2}]] [dbu $band_floor] \
  [dbu [expr {$centre_x + $split_width / 2}]] [dbu [expr {$band_floor + $split_height}]]
set split_group [odb::dbGroup_create $split_region clock_split]
set split_cells 0
foreach inst [$block getInsts] {
  if {[string match $clock_split_pattern [$inst getName]]} {
    $split_group addInst $inst
    incr split_cells
  }
}
if {$split_cells == 0} {
  fail "no cells match $clock_split_pattern for the clock split"
}
note "held $split_cells clock split cells at the centre line"

connect_supplies
check_macros $planned_orient
report_design_area > $report_dir/floorplan_area.rpt
finish_stage floorplan
