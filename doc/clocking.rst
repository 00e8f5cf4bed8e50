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
until the top releases the core reset, four root edges before the core
family leaves reset. The core family leaves reset after the first pulse, on
one common rising edge in every instance. A later pulse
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
four partitions in functional mode, from the release 1.2 run at commit
``de4ba62`` (R in the last column). The figures are defined in the
specification, section Insertion and skew across the hierarchy. Insertion
is that of the latest flop of any clock in the group, and crossing skew is
the larger in size of the two directions. All figures are in ns.

=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
group       corner insertion      skew     skew   skew   skew pclk     crossing crossing run
                                  clk_core clk_d2 clk_d4 (insertion)   clk_d2   clk_d4
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
budget             4.5, limit 5.1 0.6      0.6    0.6    0.6           0.6      0.6
u_part0     slow   3.902          0.263    0.010  0.162  none          0.220    0.193    R
u_part0     fast   1.714          0.142    0.010  0.060  none          0.110    0.122    R
u_part1     slow   3.907          0.263    0.010  0.162  none          0.219    0.196    R
u_part1     fast   1.717          0.142    0.010  0.060  none          0.109    0.124    R
u_part2     slow   3.902          0.263    0.010  0.162  none          0.196    0.175    R
u_part2     fast   1.712          0.142    0.010  0.060  none          0.093    0.109    R
u_part3     slow   3.893          0.263    0.010  0.162  none          0.181    0.159    R
u_part3     fast   1.705          0.142    0.010  0.060  none          0.081    0.097    R
top         slow   3.847          0.181    0.124  none   0.042 (2.022) 0.207    none     R
top         fast   1.634          0.086    0.066  none   0.033 (0.882) 0.098    none     R
whole die   slow   3.907          0.305    0.124  0.174  0.042 (2.022) 0.220    0.196    R
whole die   fast   1.717          0.159    0.092  0.071  0.033 (0.882) 0.110    0.124    R
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===

The partitions have no pclk registers and the top has no clk_d4 registers,
so those entries read none. The insertion of pclk, in parentheses, counts
from its own pin. The skew and crossing checks of the release 1.2 run
passed, and the Crossing table, section Crossings, gives the slack of every
crossing.

The top's own trees, as its layout flow reports them after the clock tree
stage of the same run (latency from the root pin, in ns):

============== ===== ====== ======== ======== ====== ========= =========
clock          sinks corner min      mean     max    skew      SRAM pins
============== ===== ====== ======== ======== ====== ========= =========
clk_core       13    slow   3.363    3.374    3.388  0.025
clk_core gated 72    slow   3.369    3.430    3.454  0.085     3.288
clk_d2         1,646 slow   3.350    3.407    3.444  0.093
pclk           361   slow   1.801    1.814    1.848  0.047
clk_core       13    fast   1.449    1.453    1.458  0.009
clk_core gated 72    fast   1.460    1.482    1.518  0.058     1.429
clk_d2         1,646 fast   1.449    1.476    1.500  0.051
pclk           361   fast   0.798    0.806    0.822  0.023
============== ===== ====== ======== ======== ====== ========= =========

At that stage the worst skew between the top's gated clk_core sinks and its
clk_d2 sinks is 0.154 ns from clk_core to clk_d2 and -0.152 ns the other
way, at the slow corner (0.284 and -0.290 ns in release 1.1). The top's
trees come out about 0.14 ns shorter than in release 1.1: the flow
balances them against the partitions' views, which the new sample budgets
changed (the view's clk_d4 latency at the slow corner is 1.627 ns in place
of 1.651 ns), and its trunks to the partitions now have five buffers in
front in place of six.

The partition's SRAMs take clk_core from the leaves of its tree, like the
registers beside their pins. A branch that clocked them 0.8 ns early was
tried for release 1.1 and taken back, because flat timing counts the SRAM
clock pins in the clk_core skew of the partition and read 1.010 ns. Their
input hold is met by delay cells, with the clocks' own uncertainty.
