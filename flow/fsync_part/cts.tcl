# Partition clock trees

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_part/setup.tcl
source $flow_dir/clock/trees.tcl

open_stage place $timing_corners
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_clock_gates

# Buffer the outputs and the scan inputs, which the chains joined after
# the first placement, then repair slew and load and legalize
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
share_macro_ties $max_fanout $tie_span

# Move each sample input's buffer beside its pin and keep it there. The top
# wires the sample ports straight to these pins, so the SoC drives the pin
# and this short wire alone, and the placer had pulled the buffers up to
# 200 um in towards the capture registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match smp_* [$bterm getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  incr kept
}
note "$kept sample input buffers moved beside their pins and kept"

join_regions
detailed_placement
note "placement legalized"

# Build the three trees from the north-edge pins
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_trees cts_built clk_core {clk_d2 clk_d4} slow

# Delay the earlier trees at their pins to the latest one
balance_trees $clock_pins slow $balance_buffer $balance_tolerance
join_regions
detailed_placement
note "clock trees built and balanced"

# Time the ports against the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the paths that fail setup, and hold with margin at both corners
repair_timing -setup -hold -few_cells -hold_margin $hold_margin -hold_missed_only
join_regions
detailed_placement
check_placement -verbose

check_constrained cts
estimate_parasitics -placement
report_stage_timing cts
report_trees cts clk_core {clk_d2 clk_d4} $timing_corners
finish_stage cts
