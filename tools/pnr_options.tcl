# laypnr options for the layout flow

# The flow calls OpenROAD's commands and adds these options of laypnr's own,
# named by command. The flow's procedure tool_options reads this dict.

# laypnr's tree builder spends skew on setup slack unless a limit bounds it.
# Bound each tree so that the partition's three trees stay within 0.3 ns
# before routing, which leaves room under the 0.6 ns limits.
dict set tool_options clock_tree_synthesis {-max_skew 0.3}

# Steps of laypnr's own, run where the flow names them. The extraction rules
# make laypnr's wire estimates foretell the extracted delays. Without them
# the estimates put the partition's large clk_core and clk_d4 trees some
# 0.2 ns later than extraction does, and trees balanced on them miss.
dict set tool_steps wire_models {set_extraction_rules_file $::platform_dir/rcx_patterns.rules}

# laypnr also buffers resets and block inputs against crosstalk, which no
# sign-off limit asks for. The setting is kept in the database.
dict set tool_steps repair_scope {set_signoff_parts -noise_cures 0}

# Repair hold on extracted wires after detailed routing, route the changes
# and extract again; the flow's own extraction follows in the finish stage.
dict set tool_steps routed_hold {
  repair_routed_timing -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt]
}
