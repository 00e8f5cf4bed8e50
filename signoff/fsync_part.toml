# Partition sign-off configuration
include = "signoff/fsync_part.limits.toml"
design = "designs/fsync_part.json"
# the gate-level runs of the longest test took 970 to 1,126 s each, against a time-out of 20 minutes
patience = 3

# the three clocks come from one root through one gate type and rise together every fourth root edge
related_clocks = [["clk_core", "clk_d2"], ["clk_core", "clk_d4"], ["clk_d2", "clk_d4"]]

# The kit's own technology and cell LEF, which the layout flow reads. The platform's copy names its via rules differently, so the flow's DEF would not read against it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "build/synth/fsync_part/netlist.v"
def = "build/flow/fsync_part/final.def"
gds = "build/flow/fsync_part/final.gds"

# SRAM views from the kit's own folder, whose output capacitance limits are in pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# top SRAMs, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fsync_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_part.shift.sdc"]

# every port: the kit's buffer drives it and 10 fF loads it
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# partition budgets, shares of the period outside the partition
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = "hyp_ready"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "hyp_*"
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_pct = [0, 50]

# the samples count from the clk_d4 edge at the partition pin in both modes
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_pct = [0, 45]
against = "pin"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their lockup latches are put in by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_exit_*"]
reason = "each scan chain ends on a lockup latch, put in by the layout flow, which holds the last bit through the high clock phase for the next block on the chain"
