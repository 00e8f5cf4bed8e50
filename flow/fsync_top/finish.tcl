# Top finish

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl
source $flow_dir/clock/trees.tcl
source $flow_dir/clock/htree.tcl

open_stage route $timing_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Fill the rows, without decap cells
filler_placement $fill_cells
connect_supplies

# Give every row height of the core a row again, once nothing moves any
# more: put rows back under the partitions at the heights between the
# sample rows and the band, which the floorplan cut. OpenROAD's
# check_placement counts rows by height from the core's foot and stops with
# a range error on such a gap. The rows hold no cell: each lies under a
# partition or in the channel above it, where nothing was placed.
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
if {[llength $put_back_levels] > 0} {
  set level_low [lindex $put_back_levels 0]
  set level_high [expr {[lindex $put_back_levels end] + $row_pitch}]
  if {[llength $put_back_levels] != ($level_high - $level_low) / $row_pitch} {
    fail "the row heights without a row are not one run"
  }
  set spans {}
  foreach name [block_names $partition_master] {
    set box [[$block findInst $name] getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    foreach y $put_back_levels {
      set index [expr {($y - [$core yMin]) / $row_pitch}]
      odb::dbRow_create $block ROW_${name}_$index $row_site [$box xMin] $y [expr {$index % 2 ? "MX" : "R0"}] \
        HORIZONTAL [expr {[$box dx] / [$row_site getWidth]}] [$row_site getWidth]
    }
  }
  set on_put_back {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $level_low || [$box yMin] >= $level_high} {
      continue
    }
    foreach span $spans {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        lappend on_put_back [$inst getName]
      }
    }
  }
  if {[llength $on_put_back] > 0} {
    fail "[llength $on_put_back] cells stand on the rows put back: [lrange $on_put_back 0 9]"
  } else {
    note [format "%d rows put back under the partitions from %.2f to %.2f um, no cell on them" \
      [expr {[llength $put_back_levels] * [llength $spans]}] [micron $level_low] [micron $level_high]]
  }
}
check_placement
check_supply_pins
check_keep_out
stop_on_failures final

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v
note "wrote final.odb, final.def and final.v"

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
report_stage_timing final
set partitions [block_names $partition_master]
read_view_latency $partition_master [lmap {name gate_pin clock part_pin} $divided_clocks {set part_pin}] \
  $timing_corners [file normalize $::env(FLOW_PART_DIR)]
report_trees final clk_core_gated {clk_d2 clk_d4 clk_core} $timing_corners
report_trunks final $divided_clocks $partitions $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
stop_on_failures final
note "final done"
