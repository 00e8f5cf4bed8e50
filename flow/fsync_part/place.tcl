# Partition placement

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_part/setup.tcl
source $flow_dir/scan/stitch.tcl

open_stage pdn
read_constraints $::env(FLOW_SDC)

# Route and placement settings
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_clock_gates

# Place once to learn where the flops fall. Cells swell where routes
# crowd, because the ingress band's nets all rise into the column between
# the SRAMs at its centre.
global_placement -timing_driven -routability_driven -density $placement_density
note "first global placement done"

# Stitch the chains by location and place again around them
set stitched [stitch_scan_chains $scan_chains scan_in scan_out $sync_first_stage $lockup_master]
note "stitched $stitched flops into $scan_chains chains"
global_placement -incremental -timing_driven -routability_driven -density $placement_density

check_constrained place
check_macros [planned_macro_orients $srams]
connect_supplies
check_supply_pins
report_placed_timing place
finish_stage place
write_def $out_dir/place.def
write_verilog $out_dir/place.v
note "wrote $out_dir/place.def and $out_dir/place.v"
