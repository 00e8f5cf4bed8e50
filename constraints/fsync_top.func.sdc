# Top timing, functional mode

source /opt/signoff/sdc.tcl

# Root clock
create_clock -name clk_core -period 8.68 [get_ports clk_core]

# Core family
# The core logic, the partitions and the SRAMs hang on the always-enabled gate. A clock of its own there keeps the divider's root-clocked registers, which take div_sync, apart as clk_core.
create_generated_clock -name clk_core_gated -combinational -source [get_ports clk_core] [get_pins u_clkgen.u_core_gate.u_cell/GCLK]
# The divided clocks are gated copies of the root, high for one root high phase and rising together on every fourth root edge. The gates have no arc from their enable, so the root is their master.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins u_clkgen.u_d2_gate.u_cell/GCLK]
create_generated_clock -name clk_d4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [get_pins u_clkgen.u_d4_gate.u_cell/GCLK]

# Descriptor clock
# dsc_clk is clk_d2 forwarded through a gate of the same type, and the descriptor port counts from its pin.
create_generated_clock -name dsc_clk -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_ports dsc_clk]

# Register file clock
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Functional mode holds test_mode low, so the gates divide, the register file runs on pclk and the reset synchronizers drive the resets.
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

# Register file crossings
# pclk meets the core family only through two-flop synchronizers and data held across a request and acknowledge loop, so each path is bounded to one period of the capturing clock and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core_gated]
set_max_delay 17.36 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_d2]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {clk_core clk_core_gated clk_d2}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk_core_gated clk_d2}]
set_false_path -hold -from [get_clocks {clk_core clk_core_gated clk_d2}] -to [get_clocks pclk]
# TS_PRESET reaches the partitions as a static value that changes only while the core family is in reset, so it is bounded to one core period with no hold check.
set_max_delay 8.68 -ignore_clock_latency -to [get_pins {u_part*/cfg_ts_preset[*]}]
set_false_path -hold -to [get_pins {u_part*/cfg_ts_preset[*]}]

# Asynchronous resets
# rst_n and presetn reach only reset synchronizers in this mode, so each is bounded to one period of the clock that it resets and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# West edge, divider sync
set root_outside [at_mean_arrival clk_core]
set_input_delay {*}$root_outside -max 3.5 [get_ports div_sync]
set_input_delay {*}$root_outside -min 0.0 [get_ports div_sync]

# West edge, scan
set core_outside [at_mean_arrival clk_core_gated]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.25 * 8.68}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * 8.68}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# South edge, samples
# Each partition captures its samples behind its own clk_d4 pin, which sign-off takes as the port's register. Flat timing sees through the pin, so there the budget counts from the first cell of the tree behind it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach index {0 1 2 3} {
        set reference [get_pins u_part$index/clk_d4]
        if {[llength [get_lib_cells -quiet */fsync_part]] == 0} {
            set reference [lindex [get_pins -of_objects [get_nets u_part$index/clk_d4] -filter "direction == input"] 0]
        }
        set sample_inputs [get_ports "smp${index}_data[*] smp${index}_valid smp${index}_first"]
        set_input_delay -clock clk_d4 -reference_pin $reference -max 14.0 $sample_inputs
        set_input_delay -clock clk_d4 -reference_pin $reference -min 0.0 $sample_inputs
    }
} else {
    set d4_outside [at_mean_arrival clk_d4]
    set sample_inputs [get_ports {smp*_data[*] smp*_valid smp*_first}]
    set_input_delay {*}$d4_outside -max 14.0 $sample_inputs
    set_input_delay {*}$d4_outside -min 0.0 $sample_inputs
}

# North edge, descriptors
set descriptor_outputs [get_ports {dsc_data[*] dsc_valid}]
set_output_delay -clock dsc_clk -max 7.8 $descriptor_outputs
set_output_delay -clock dsc_clk -min 0.0 $descriptor_outputs
set_input_delay -clock dsc_clk -max 7.8 [get_ports dsc_ready]
set_input_delay -clock dsc_clk -min 0.0 [get_ports dsc_ready]
# The dsc_clk port carries clk_d2 itself, so it departs on the clk_d2 edge with no delay. The timer starts dsc_clk there and times no path into the port, but it counts an output without a departure as unconstrained.
set_output_delay -clock clk_d2 0.0 [get_ports dsc_clk]

# North edge, APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
