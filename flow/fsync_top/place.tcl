# Top placement

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl
source $flow_dir/scan/stitch.tcl
source $flow_dir/scan/lockup.tcl

open_stage pdn
read_constraints $::env(FLOW_SDC)

# Route and placement settings
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_clock_gates

# Place once to learn where the flops fall
global_placement -timing_driven -density $placement_density
note "first global placement done"

# Stitch the chains through the partitions and the band, and place again
set partitions {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
stitch_top_chains $scan_chains $partitions $sync_first_stage
connect_supplies
global_placement -incremental -timing_driven -density $placement_density

check_constrained place
set planned_orient [planned_macro_orients $srams]
foreach inst $partitions {
  dict set planned_orient [$inst getName] R0
}
check_macros $planned_orient
check_keep_out
check_supply_pins
report_placed_timing place
finish_stage place
write_def $out_dir/place.def
write_verilog $out_dir/place.v
note "wrote $out_dir/place.def and $out_dir/place.v"
