# Top timing, scan shift

source /opt/signoff/sdc.tcl

# Shift clock
# test_mode opens every divider gate and gives the register file the root, so this one clock reaches every register.
create_clock -name clk_core -period 40.0 [get_ports clk_core]

# Descriptor clock
# The open dsc_clk gate forwards the root in shift, so the port carries a copy of the shift clock.
create_generated_clock -name dsc_clk -source [get_ports clk_core] -divide_by 1 [get_ports dsc_clk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Asynchronous resets
# The tester holds rst_n and presetn inactive during shift, and the bypass muxes take them to every register, so each is bounded to one shift period with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Tester ports
# Every data port is driven and strobed a quarter of the shift period from the root edge.
set shift_outside [at_mean_arrival clk_core]
set shift_inputs [get_ports {scan_in[*] div_sync dsc_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set shift_outputs [get_ports {scan_out[*] dsc_data[*] dsc_valid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$shift_outside -max 10.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
# The samples share the tester's budget. Flat timing sees the partitions' registers, which would move the mean into them, so there each sample counts from the first cell of the tree behind its partition's clk_d4 pin, which the shift clock reaches about 0.15 ns before the mean and so only tightens hold.
set sample_inputs [get_ports {smp*_data[*] smp*_valid smp*_first}]
if {[llength [get_lib_cells -quiet */fsync_part]] == 0 && [llength [get_nets -quiet u_part0/clk_d4]] > 0 && [info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach index {0 1 2 3} {
        set reference [lindex [get_pins -of_objects [get_nets u_part$index/clk_d4] -filter "direction == input"] 0]
        set sample_inputs [get_ports "smp${index}_data[*] smp${index}_valid smp${index}_first"]
        set_input_delay -clock clk_core -reference_pin $reference -max 10.0 $sample_inputs
        set_input_delay -clock clk_core -reference_pin $reference -min 0.0 $sample_inputs
    }
} else {
    set_input_delay {*}$shift_outside -max 10.0 $sample_inputs
    set_input_delay {*}$shift_outside -min 0.0 $sample_inputs
}
set_output_delay {*}$shift_outside -max 10.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs
# The dsc_clk port carries the shift clock itself, so it departs on the root edge with no delay.
set_output_delay -clock clk_core 0.0 [get_ports dsc_clk]
