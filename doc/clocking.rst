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
four partitions in functional mode, from the release 1.5 run at commit
``b15b1cc`` (R in the last column). The figures are defined in the
specification, section Insertion and skew across the hierarchy. Insertion
is that of the latest flop of any clock in the group, and crossing skew is
the larger in size of the two directions. All figures are in ns.

=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
group       corner insertion      skew     skew   skew   skew pclk     crossing crossing run
                                  clk_core clk_d2 clk_d4 (insertion)   clk_d2   clk_d4
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===
budget             4.5, limit 5.1 0.6      0.6    0.6    0.6           0.6      0.6
u_part0     slow   3.659          0.263    0.014  0.158  none          0.175    0.192    R
u_part0     fast   1.614          0.122    0.012  0.061  none          0.084    0.118    R
u_part1     slow   3.667          0.263    0.014  0.158  none          0.177    0.199    R
u_part1     fast   1.619          0.122    0.012  0.061  none          0.086    0.123    R
u_part2     slow   3.688          0.263    0.014  0.158  none          0.175    0.198    R
u_part2     fast   1.633          0.122    0.012  0.061  none          0.083    0.123    R
u_part3     slow   3.683          0.263    0.014  0.158  none          0.168    0.186    R
u_part3     fast   1.629          0.122    0.012  0.061  none          0.078    0.113    R
top         slow   3.573          0.240    0.113  none   0.030 (1.749) 0.308    none     R
top         fast   1.536          0.091    0.072  none   0.026 (0.766) 0.153    none     R
whole die   slow   3.688          0.297    0.113  0.186  0.030 (1.749) 0.308    0.199    R
whole die   fast   1.633          0.193    0.090  0.079  0.026 (0.766) 0.153    0.123    R
=========== ====== ============== ======== ====== ====== ============= ======== ======== ===

The partitions have no pclk registers and the top has no clk_d4 registers,
so those entries read none. The insertion of pclk, in parentheses, counts
from its own pin. The skew and crossing checks of the release 1.5 run
passed, and the Crossing table, section Crossings, gives the slack of every
crossing.

The top's own trees, as its layout flow reports them after the clock tree
stage of the same run (latency from the root pin, in ns):

============== ===== ====== ======== ======== ====== ========= =========
clock          sinks corner min      mean     max    skew      SRAM pins
============== ===== ====== ======== ======== ====== ========= =========
clk_core       13    slow   3.120    3.121    3.121  0.001
clk_core gated 72    slow   3.117    3.135    3.152  0.035     2.949
clk_d2         1,646 slow   3.092    3.154    3.200  0.108
pclk           361   slow   1.537    1.551    1.566  0.029
clk_core       13    fast   1.348    1.349    1.349  0.001
clk_core gated 72    fast   1.338    1.354    1.404  0.066     1.276
clk_d2         1,646 fast   1.343    1.374    1.405  0.063
pclk           361   fast   0.685    0.695    0.702  0.016
============== ===== ====== ======== ======== ====== ========= =========

At that stage the worst skew between the top's gated clk_core sinks and its
clk_d2 sinks is 0.248 ns from clk_core to clk_d2 and -0.261 ns the other
way, at the slow corner. The flow balances the top's trees against the
partitions' views.

The partition's SRAMs take clk_core from the leaves of its tree, like the
registers beside their pins. A branch that clocked them 0.8 ns early was
tried for release 1.1 and taken back, because flat timing counts the SRAM
clock pins in the clk_core skew of the partition and read 1.010 ns. Their
input hold is met by delay cells, with the clocks' own uncertainty.
