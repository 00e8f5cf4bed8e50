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
