# Sign-off of the top after the queue-full ECO of release 1.4
include = ["signoff/fsync_top_eco.limits.toml", "signoff/fsync_top.sources.toml", "signoff/fsync_top.common.toml"]
design = "build/eco/queue_full/designs/fsync_top.json"
patience = 3

[files]
synth = "build/eco/queue_full/synth/fsync_top/netlist.v"
def = "build/eco/queue_full/flow/fsync_top/final.def"
gds = "build/eco/queue_full/flow/fsync_top/final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.queue_full"]
reason = "QUEUE_FULL is a clk_d2 level into a two-stage synchronizer on the register file's pclk, as the other STATUS bits"

# The release 1.3 routed top, as make rebuilds it, is the start. The ECO
# takes out one read-data gate and hangs three new flops on existing clock
# leaves; it adds no clock buffer. The frozen check does not count filler
# cells, so the fillers under the new cells are named in the run record.
[frozen]
start = "build/flow/fsync_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_06243_", "u_egress.queue_full$_DFF_PN0_", "u_regs.u_queue_full_sync.stage_1$_DFF_PN0_", "u_regs.u_queue_full_sync.q$_DFF_PN0_"]
reason = "_06243_ is the a21oi that put the ID's revision term into ID bit 0, replaced by a nand2 without it; the three flops are the new sinks of QUEUE_FULL and its synchronizer on leaves of the ungated clk_d2 and pclk branches"

# The plan's counts for the ECO, fillers aside
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 120
