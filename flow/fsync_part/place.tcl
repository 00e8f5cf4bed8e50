# Partition placement

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_part/setup.tcl
source $flow_dir/scan/stitch.tcl
source $flow_dir/clock/trees.tcl

open_stage pdn
read_constraints $::env(FLOW_SDC)

# Route and placement settings
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tool_step repair_scope

# Take out the buffer trees of synthesis, which knew no placement, so that
# the repairs after placement build each tree once
remove_buffers

# Buffer the inputs before the clock gates are kept, whose scan enables
# would otherwise leave the scan_en port without a buffer of its own
buffer_ports -inputs
keep_clock_gates

# Place once to learn where the loads of wide nets fall. The placer times
# with buffers of its own but keeps none, because buffers planned on ideal
# clocks and moving cells ended up in long chains.
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
note "first global placement done"

# Build the trees that the fanout limit needs from where the loads fell,
# and place again from the start, so that no driver stays where its wide
# net had pulled it
buffer_fanouts $max_fanout $fanout_buffer tree
join_regions
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0
note "second global placement done"

# Stitch the chains by location and place again around them. Cells swell
# where routes crowd, because the ingress band's nets all rise into the
# column between the SRAMs at its centre.
set stitched [stitch_scan_chains $scan_chains scan_in scan_out $sync_first_stage $lockup_master]
note "stitched $stitched flops into $scan_chains chains"

# Repair slew and load before the last placement, so that its look at the
# routes sees these buffers too. Without it the global route kept one
# track of overflow at the strap columns.
estimate_parasitics -placement
repair_design
join_regions
global_placement -incremental -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0

check_constrained place
check_macros [planned_macro_orients $srams]
connect_supplies
check_supply_pins
report_placed_timing place
finish_stage place
write_def $out_dir/place.def
write_verilog $out_dir/place.v
note "wrote $out_dir/place.def and $out_dir/place.v"
