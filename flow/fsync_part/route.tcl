# Partition routing

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_part/setup.tcl
source $flow_dir/clock/trees.tcl

open_stage cts $timing_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on any overflow
file delete $report_dir/route_congestion.rpt
global_route -critical_nets_percentage $critical_nets -congestion_iterations $congestion_rounds \
  -congestion_report_file $report_dir/route_congestion.rpt -guide_file $out_dir/route.guide
write_def $out_dir/route_global.def
write_adjustments $out_dir/route.adjustments $route_layer_adjustments
set overflow [count_violations $report_dir/route_congestion.rpt]
if {$overflow > 0} {
  fail "global route left $overflow gcell edges over their tracks, see $report_dir/route_congestion.rpt"
}
stop_on_failures route
note "global route done without overflow"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_stage_timing route_global
global_route -start_incremental
repair_timing -setup -hold -few_cells -hold_margin $hold_margin -hold_missed_only
join_regions
detailed_placement
global_route -end_incremental
note "timing repaired on the global routes"

# Protect long nets with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
join_regions
detailed_placement
check_placement
note "antennas repaired"

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Check hold on extracted wires. The estimates read long nets up to 60 ps
# slower than extraction, which the margin of the repairs above leaves to
# this step rather than padding every scan hop.
tool_step routed_hold
note "detailed route left [count_violations $report_dir/route_drc.rpt] violations"
note "[check_antennas -report_file $report_dir/route_antennas.rpt] antenna violations"
finish_stage route
