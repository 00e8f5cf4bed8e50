Clock structure
===============

Ratlam-FSYNC runs on one root clock, ``clk_core`` at 115.2 MHz, which enters
on the west edge. A divider at the top derives clk_d2 (57.6 MHz) and clk_d4
(28.8 MHz) from it, and every path among the three clocks is timed as
synchronous. The register file alone runs on ``pclk`` (50 MHz), which is
asynchronous to the others.

Divider and alignment
---------------------

The divided clocks are gated copies of the root. Clock gates of one cell
type pass clk_core (always enabled), clk_d2, clk_d4 and the forwarded
``dsc_clk``, with enables from a 2-bit phase counter. Every output therefore
leaves the divider through the same delay, and all rise together on every
fourth root edge. A divided clock is high for one root high phase.

``div_sync`` comes from the SoC clock controller, which aligns the
channelizer's own divide-by-4 with the same pulse. A pulse marks the next
root edge as a common rising edge, and it loads the phase counter only
while the core family is in reset. The core family leaves reset after the
first pulse, on one common rising edge in every instance. A later pulse
that disagrees with the counter is ignored and sets ``STATUS.SYNC_ERROR``.
The specification gives the sequence in its sections Divider and div_sync
and Resets.

Distribution
------------

The root runs from the west pin along the top band to the divider, which is
placed on the centre line of the partition row. Three matched trunks carry
clk_core, clk_d2 and clk_d4 from the divider to the clock pins in the middle
of each partition's north edge. Each trunk is a two-level H-tree with the
same buffers and the same horizontal run to every leaf, with double width
and spacing on Metal5 and TopMetal1, so the four instances see equal runs.

Inside a partition the three trees start at those pins and are built to
equal insertion delay, which the partition's timing views carry to the top.
The top's own registers and SRAMs hang on branches of their own from the
same gate outputs, delayed to match the registers of the partitions.
``dsc_clk`` runs from its gate to the north port on a route of its own.

Shift mode
----------

In shift, ``test_mode`` opens the divider's gates, so clk_d2, clk_d4 and
``dsc_clk`` follow the root, and it gives the register file the root through
its clock mux. ``scan_en`` opens every functional clock gate. The tester
drives a 40 ns clock (25 MHz) on the ``clk_core`` pin, and every register
shifts on the same trees as in functional mode.

Register file clock
-------------------

pclk meets the core family only in the register file. Configuration and
counter snapshots cross on request and acknowledge toggles, each through a
two-flop synchronizer, while the data behind them is held stable. Those
data paths are bounded to one period of the capturing clock, with clock
latency ignored and no hold check.

Measured figures
----------------

The table sets the budgets beside flat timing of the routed top over the
four partitions in functional mode, from the release run at commit 7442fee
(R in the last column). The figures are defined in the specification,
section Insertion and skew across the hierarchy. Insertion is that of the
latest flop of any clock in the group, and crossing skew is the larger in
size of the two directions. All figures are in ns.

=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
group       corner insertion      skew     skew   skew   skew pclk     crossing crossing run
                                  clk_core clk_d2 clk_d4 (insertion)   clk_d2   clk_d4
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
budget             4.5, limit 5.1 0.6      0.6    0.6    0.6           0.6      0.6
u_part0     slow   3.953          0.221    0.012  0.119  none          0.111    0.118    R
u_part0     fast   1.736          0.131    0.017  0.046  none          0.066    0.064    R
u_part1     slow   3.960          0.221    0.012  0.119  none          0.100    0.113    R
u_part1     fast   1.740          0.131    0.017  0.046  none          0.056    0.059    R
u_part2     slow   3.931          0.221    0.012  0.119  none          0.052    0.083    R
u_part2     fast   1.730          0.131    0.017  0.046  none          0.054    0.040    R
u_part3     slow   3.927          0.221    0.012  0.119  none          0.052    0.078    R
u_part3     fast   1.731          0.131    0.017  0.046  none          0.053    0.036    R
top         slow   3.939          0.230    0.113  none   0.059 (2.059) 0.251    none     R
top         fast   1.687          0.099    0.073  none   0.025 (0.886) 0.135    none     R
whole die   slow   3.960          0.258    0.113  0.150  0.059 (2.059) 0.251    0.118    R
whole die   fast   1.740          0.186    0.093  0.068  0.025 (0.886) 0.135    0.064    R
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===

The partitions have no pclk registers and the top has no clk_d4 registers,
so those entries read none. The insertion of pclk, in parentheses, counts
from its own pin. The skew and crossing checks of the release run passed,
and the Crossing table, section Crossings, gives the slack of every
crossing.
