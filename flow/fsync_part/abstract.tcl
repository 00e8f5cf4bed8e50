# Partition abstract

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_part/setup.tcl

# Time the routed partition on its corner's wires, with the ports
# budgeted against the tree
set corner $::env(FLOW_CORNER)
read_physical_views
read_timing_views $corner
read_db $out_dir/final.odb
read_view_parasitics $corner
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write the LEF once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  note "wrote $out_dir/$design.lef"
}

# Write this corner's timing view in a session of its own, because with
# several corners loaded every view takes the slow clock-to-output delays
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
note "wrote $out_dir/${design}_$corner.lib"
