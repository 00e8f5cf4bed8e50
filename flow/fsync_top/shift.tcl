# Top shift-mode hold

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl

# Time the tree in shift mode. The register file's clock mux passes the
# root there, so paths into its synchronizers and status registers, which
# functional mode leaves to the crossing rules, become hold paths that the
# functional repair never sees.
open_stage cts $timing_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 3

# Repair hold with the same margin as the functional mode
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
finish_stage shift
