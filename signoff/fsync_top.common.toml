# Top sign-off settings shared by the frozen top and its ECO

# The kit's own technology and cell LEF, which the layout flow reads. The platform's copy names its via rules differently, so the flow's DEF would not read against it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# the hardened partition, with the views of its own layout
[[macro]]
name = "fsync_part"
lef = "build/flow/fsync_part/fsync_part.lef"
gds = "build/flow/fsync_part/final.gds"
lib = { slow = "build/flow/fsync_part/fsync_part_slow.lib", typical = "build/flow/fsync_part/fsync_part_typ.lib", fast = "build/flow/fsync_part/fsync_part_fast.lib" }

# whole-design power at the slow corner on the bench workload, 10% below release 1.0's 59.08 mW
[[goal]]
figure = "power_mw"
max = 53.2

[[mode]]
name = "func"
sdc = ["constraints/fsync_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fsync_top.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB bus is 32 bits wide and the widest register, TS_PRESET, has 28 bits"

# Clock-domain crossings between pclk and the core family
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each raw reset reaches only the reset synchronizer of its own clock, which releases it on that clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen.core_release", "u_clkgen.sync_error", "u_regs.config_valid", "u_regs.config_request", "u_regs.config_acknowledge", "u_regs.snapshot_request", "u_regs.snapshot_acknowledge"]
reason = "single-bit levels and the toggles of the configuration and snapshot handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.holding"]
reason = "the configuration holding register stays unchanged for the whole round trip (assertion holding_stable), and clk_core loads it only through the shadow gate, which opens on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "the counter snapshot is written only while a request is pending, and pclk copies it only through the copy gate, which opens on the synchronized acknowledge toggle"

[[crossing]]
scheme = "static"
from = ["u_regs.ts_preset"]
reason = "TS_PRESET is used only while the core family is held in reset, when it loads the timestamps, and the core family leaves reset many pclk cycles after the last write that software may make; a write during traffic reaches only registers that are read at the next reset"
