# Partition timing, functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The top's matched gates pass one root half-period high, so all three clocks rise together on every fourth root edge.
create_clock -name clk_core -period 8.68 -waveform {0 4.34} [get_ports clk_core]
create_clock -name clk_d2 -period 17.36 -waveform {0 4.34} [get_ports clk_d2]
create_clock -name clk_d4 -period 34.72 -waveform {0 4.34} [get_ports clk_d4]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Crossings between the three clocks
# The top drives each clock through a trunk of its own, about 3 ns long, and in flat timing the 5% derates on those unshared trunks take about 0.3 ns of hold from every crossing. The extra hold uncertainty makes the partition keep that margin on its own.
foreach {launch capture} {clk_core clk_d2 clk_d2 clk_core clk_core clk_d4 clk_d4 clk_core clk_d2 clk_d4 clk_d4 clk_d2} {
    set_clock_uncertainty -hold 0.40 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Functional mode holds test_mode low, so the reset bypass muxes pass the retimed reset.
set_case_analysis 0 [get_ports test_mode]
# Sign-off holds scan_en low here. The flow leaves it free so that the scan paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
# Timing views are written without the driver, which write_timing_model would otherwise count into every arc.
if {![info exists ::env(FSYNC_TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Configuration and timed reset, clk_core
# cfg_ts_preset is static while the core family is in reset and is sampled on clk_core like the other fields, so it takes the same budget. The top bounds its crossing from pclk.
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n cfg_enable cfg_threshold[*] cfg_dc_shift[*] cfg_ts_preset[*]}]
set_input_delay {*}$core_outside -max [expr {0.60 * 8.68}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

# Record and event port, clk_d2
set d2_outside [at_mean_arrival clk_d2]
set_input_delay {*}$d2_outside -max [expr {0.50 * 17.36}] [get_ports hyp_ready]
set_input_delay {*}$d2_outside -min 0.0 [get_ports hyp_ready]
set d2_outputs [get_ports {hyp_valid hyp_last hyp_data[*] evt_hit evt_drop}]
set_output_delay {*}$d2_outside -max [expr {0.50 * 17.36}] $d2_outputs
set_output_delay {*}$d2_outside -min 0.0 $d2_outputs

# Sample port, clk_d4
# The samples count from the clk_d4 edge at this pin, not from the capture registers, so that hold repair here builds the delay that covers the tree behind the pin and the timing views carry it. The earlier minimum keeps margin for the 5% derates on the top's unshared trunk, which flat timing counts.
set sample_inputs [get_ports {smp_data[*] smp_valid smp_first}]
set_input_delay -clock clk_d4 -max [expr {0.45 * 34.72}] $sample_inputs
set_input_delay -clock clk_d4 -min -0.15 $sample_inputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.25 * 8.68}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * 8.68}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
