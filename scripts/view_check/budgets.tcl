# SoC port budgets at the pins

# The interface budgets count from the mean clock arrival at the block's
# registers. The SoC sees that arrival as a latency after the clock pin,
# so each budget is moved by the latency that the flat session measured.
# Outputs move the other way, because their budget is taken off the
# capture edge.
set core_period 8.68

# Samples, launched by the channelizer's divide-by-4. Their budget counts
# from the clk_d4 edge at the partition pins.
create_clock -name soc_d4 -period [expr {4 * $core_period}] -waveform [list 0 [expr {$core_period / 2}]]
set sample_inputs [get_ports {smp*_data[*] smp*_valid smp*_first}]
set_input_delay -clock soc_d4 -max [expr {$latency(clk_d4_pins) + 14.0}] $sample_inputs
set_input_delay -clock soc_d4 -min $latency(clk_d4_pins) $sample_inputs

# West edge
set_input_delay -clock clk_core -max [expr {$latency(clk_core) + 3.5}] [get_ports div_sync]
set_input_delay -clock clk_core -min $latency(clk_core) [get_ports div_sync]
set scan_budget [expr {0.25 * $core_period}]
set_input_delay -clock clk_core -max [expr {$latency(clk_core_gated) + $scan_budget}] [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_core -min $latency(clk_core_gated) [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk_core -max [expr {$scan_budget - $latency(clk_core_gated)}] [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min [expr {-$latency(clk_core_gated)}] [get_ports {scan_out[*]}]

# Descriptors, against dsc_clk at its pin
set_output_delay -clock dsc_clk -max 7.8 [get_ports {dsc_data[*] dsc_valid}]
set_output_delay -clock dsc_clk -min 0.0 [get_ports {dsc_data[*] dsc_valid}]
set_input_delay -clock dsc_clk -max 7.8 [get_ports dsc_ready]
set_input_delay -clock dsc_clk -min 0.0 [get_ports dsc_ready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock pclk -max [expr {$latency(pclk) + 10.0}] $apb_inputs
set_input_delay -clock pclk -min $latency(pclk) $apb_inputs
set_output_delay -clock pclk -max [expr {10.0 - $latency(pclk)}] $apb_outputs
set_output_delay -clock pclk -min [expr {-$latency(pclk)}] $apb_outputs
