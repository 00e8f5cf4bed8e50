# Partition timing, scan shift

source /opt/signoff/sdc.tcl

# Shift clock
# The top opens its divider gates in shift, so all three clock pins carry the root clock at the tester's rate.
create_clock -name clk_core -period 40.0 [get_ports {clk_core clk_d2 clk_d4}]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Shift holds test_mode high, which takes every reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every register loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
if {![info exists ::env(FSYNC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Reset
# The tester holds rst_core_n inactive during shift, and the bypass muxes take it to every register, so it is bounded to one shift period as an asynchronous input.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Tester ports
# Every data port is driven and strobed a quarter of the shift period from the root edge.
set shift_outside [at_mean_arrival clk_core]
set shift_inputs [get_ports {scan_in[*] cfg_enable cfg_threshold[*] cfg_dc_shift[*] cfg_ts_preset[*] hyp_ready}]
set_input_delay {*}$shift_outside -max 10.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
# The sample inputs count from the shift edge at the clk_d4 pin, as in functional mode, with the same margin.
set sample_inputs [get_ports {smp_data[*] smp_valid smp_first}]
set_input_delay -clock clk_core -max 10.0 $sample_inputs
set_input_delay -clock clk_core -min -0.15 $sample_inputs
set_output_delay {*}$shift_outside -max 10.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
