# Partition timing with a hold-only uncertainty at the history SRAM clock pins

source constraints/fsync_part.func.sdc

# Replace the clocks' uncertainty at the SRAM clock pins by a hold value alone
set_clock_uncertainty -hold 0.12 [get_pins {u_history.u_sram_a.u_macro/A_CLK u_history.u_sram_b.u_macro/A_CLK u_history.u_sram_c.u_macro/A_CLK}]
