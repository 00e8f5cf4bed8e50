Integration notes
=================

Ratlam-FSYNC is a hard block of 3,950.40 x 2,633.82 um (10.40 mm2) that you
place beside the channelizer. Four copies of the partition stand in a row
along its south edge, ``u_part0`` in the west, below a band that holds the
clock generator, the decoder, the register file and the three top SRAMs.
The layout figures below come from the release 1.5 run at commit
``b15b1cc`` (run record "Release 1.5: SRAM input uncertainty restored").
Release 1.5 lays out the partition and the top again, with the same pins
and pin shapes as releases 1.2 to 1.4, and applies the release 1.4 ECO to
the new top. The top that ships is the ECO'd top.

Release 1.4 changes only what your driver sees. ID reads 0x4653_0002, and
STATUS bit 3 QUEUE_FULL reads 1 while the descriptor queue is full, so that
a stalled descriptor port can be told from a busy channel when TABLE_DROPS
rises. Read it as a level that lags the queue by one clk_d2 period and two
pclk cycles, and that can show 1 once at the start of a drain (the
interface description, section Status bits). After ``presetn`` alone the
first two back-to-back reads of STATUS return 0 in bits 3:0. The pins,
their places and the top's constraints are those of release 1.3; the
ECO adds seven cells inside the top and removes one (run record "Release
1.4 ECO runs"). Release 1.5 has the same function.

Pins
----

The table gives the pin centres in the routed top of the release 1.5 run, x
from the west edge and y from the south edge. Every pin is 0.20 x 0.72 um, at a
pitch of 2.88 um within a group (2.94 um on the west edge). Sample groups
run ``first``, ``valid`` and ``data[0]`` to ``data[7]`` from west to east.
The other groups are not in bit order, and the APB and descriptor pins are
interleaved.

===== ====== ============================================= ======================
edge  layer  ports                                         centres (um)
===== ====== ============================================= ======================
west  Metal3 ``scan_in[7:0]``                              y 2,265.27 to 2,285.85
west  Metal3 ``test_mode``, ``rst_n``                      y 2,359.35, 2,368.17
west  Metal3 ``div_sync``, ``clk_core``                    y 2,379.93, 2,391.69
west  Metal3 ``scan_en``, ``scan_out[7:0]``                y 2,412.27 to 2,435.79
south Metal4 ``smp0_first``, ``smp0_valid``, ``smp0_data`` x 488.40 to 514.32
south Metal4 the same for ``smp1``                         x 1,470.96 to 1,496.88
south Metal4 the same for ``smp2``                         x 2,453.52 to 2,479.44
south Metal4 the same for ``smp3``                         x 3,436.08 to 3,462.00
north Metal4 ``apb_pwdata[31:28]``, not read               x 42.00 to 50.64
north Metal4 ``presetn``, ``pclk``                         x 848.40, 851.28
north Metal4 ``dsc_valid``, ``dsc_ready``, ``dsc_data``    x 854.16 to 1,266.00
north Metal4 ``dsc_clk``                                   x 972.24
north Metal4 every other ``apb_*``                         x 1,001.04 to 1,219.92
===== ====== ============================================= ======================

Pins on the west and north edges stand in other places than in releases
1.0 and 1.1, within the same groups, so take them from this table or from
the LEF. The sample pins stand where they did.

The interface description gives the clock and budget of every port. Except
at the descriptor port and the samples, a budget counts from the clock edge
at the block's own registers (the mean arrival of that clock's tree), not
from the pin. The samples are captured only inside the partitions, so their
budget counts from the clk_d4 edge at their partition's ``clk_d4`` pin, the
partition's boundary: in functional mode a sample may change from that edge
on (0 ns) and must be stable 14 ns after it. Behind that pin each partition
delays its sample inputs to cover its own clock latency, so the reference
lies about 1.6 ns ahead of the capture registers, and a sample may change
that much earlier than if it counted from them. Section Clock and div_sync
gives the reference's delay behind the ``clk_core`` pin. Sign-off drove
every input with ``sg13g2_buf_4`` and loaded every output with 10 fF.

Input loads
-----------

Each sample port meets one buffer within 20 um of its pin, on a row under
its partition, and that buffer alone drives the partition pin above it.
Every other input port meets one buffer beside its pin. The table gives the
load that each input port puts on your driver at the slow corner, from
sign-off's extraction in the release 1.5 run (``make port-loads``, which
fails any port over 50 fF). A range covers the bits of a bus.

================================================ ==============
port                                             load (fF)
================================================ ==============
``clk_core``                                     31.5
``pclk``                                         28.4
``scan_en``                                      10.8
``rst_n``                                        10.6
``test_mode``                                    6.1
``presetn``                                      4.8
``dsc_ready``                                    4.6
``div_sync``                                     4.5
``scan_in[7:0]``                                 4.3 to 4.5
``apb_paddr[11:0]``                              4.7 to 5.3
``apb_psel``, ``apb_penable``, ``apb_pwrite``    4.7 to 5.3
``apb_pwdata[27:0]``                             4.4 to 6.2
``apb_pwdata[31:28]``                            none, not read
================================================ ==============

The sample ports load 3.7 fF each in all four groups, and ``smpN_valid``
up to 3.9 fF.

In release 1.0 a sample port loaded your driver with up to 744 fF and
``test_mode`` with 250 fF, and in release 1.1 4.7 to 5.1 fF. Inside the
partition each sample input meets its own buffer about 4 um from the pin,
and the delay cells that cover the partition's clock latency stand behind
it.

Keep-out and layers
-------------------

The flow sets no keep-out ring around the block. Inside it, an area of
250 x 250 um at the north-east corner (x from 3,700.40 um, y from
2,383.82 um) is kept free on every layer for the SoC's process monitor, and
the routed top of the release 1.5 run has no cell or wire there.

The partitions use Metal1 to TopMetal1. The top routes signals on Metal2 to
TopMetal1 and lays power straps on TopMetal2, the top metal of the kit, over
the whole die but the keep-out, so your wires can cross the block only
through the keep-out.

Power
-----

The top grid ends in horizontal TopMetal2 straps, 8 um wide, that alternate
between ``VDD`` and ``VSS`` every 30 um. Connect your supply and ground to
both ends of every strap at the west and east edges. The four straps of each
net in the rows of the keep-out are fed from the west end alone. Sign-off
took these 84 ``VDD`` and 82 ``VSS`` strap ends as ideal sources, so the
drop in your grid up to them is not counted below.

The static drop is held to 3% of each rail at the slow corner (1.08 V,
125 C), shared as 1.0% for the top and 2.0% for each partition because the
two drops add. In the release 1.5 run the block drew 44.67 mW on the
testbench's workload at that corner and used about 4% of the limit.

=========== ====== ================== ==================
level       limit  VDD                VSS
=========== ====== ================== ==================
top         1.0%   0.111% (1.20 mV)   0.087% (0.94 mV)
partition   2.0%   0.016% (0.17 mV)   0.013% (0.14 mV)
block       3.0%   0.127%             0.100%
=========== ====== ================== ==================

The top's worst ``VDD`` drop lies at a sample port buffer on the rows under
the partitions, at the die's south edge.

Clock and div_sync
------------------

Drive ``clk_core`` from the SoC clock root. The block divides it, as the
note "Clock structure" describes.

The interface budgets count from the mean arrival of each clock at the
block's registers, which the SoC sees as a latency after the clock pin. The
samples count from the clk_d4 arrival at the partitions' ``clk_d4`` pins
instead. The table gives these latencies from flat timing of the routed top
over the four partitions (release 1.5 run, read-back of the views: mean of
early and late arrival over every register of the clock at both levels, or
over the four partition pins). At the pin, an input budget grows by the
latency and an output budget shrinks by it. The ``div_sync`` budget of
3.5 ns, for example, is 6.71 ns after the ``clk_core`` edge at the pin at
the slow corner, and the sample budget of 14 ns is 15.82 ns after it.

=================== ============================= ========= =========
clock               reference                     slow (ns) fast (ns)
=================== ============================= ========= =========
``clk_core``        root registers, ``div_sync``  3.207     1.367
``clk_core``, gated scan ports                    3.280     1.415
``clk_d4``          partition ``clk_d4`` pins,    1.825     0.797
                    the sample reference
``clk_d4``          sample capture registers,     3.389     1.498
                    for comparison
``pclk``            register file                 1.625     0.705
``dsc_clk``         at its pin, early to late     4.17-4.65 1.69-1.90
=================== ============================= ========= =========

The sample reference in detail (``make sample-reference`` on sign-off's
parasitics of the release 1.5 run): the clk_d4 edge at each partition's
``clk_d4`` pin, behind the ``clk_core`` edge at the block's pin, early and
late arrival, in ns. In shift mode the same pins carry the shift clock on
``clk_core`` through the opened gate, with the same delays, and the shift
budget of [0, 10] ns counts from that clock's mean arrival at them.

===== ====== ============ ============ ============ ============ =====
mode  corner ``u_part0``  ``u_part1``  ``u_part2``  ``u_part3``  mean
===== ====== ============ ============ ============ ============ =====
func  slow   1.70-1.92    1.71-1.93    1.73-1.95    1.73-1.94    1.825
func  fast   0.74-0.84    0.74-0.84    0.75-0.86    0.75-0.85    0.797
shift slow   1.70-1.92    1.71-1.93    1.73-1.95    1.73-1.94    1.825
shift fast   0.74-0.84    0.74-0.84    0.75-0.86    0.75-0.85    0.797
===== ====== ============ ============ ============ ============ =====

So, at the slow corner, a sample of partition N may change from about
1.7 ns after the ``clk_core`` edge at the pin that starts its clk_d4 cycle
(early arrival, budget 0 ns) and must be stable by about 15.82 ns after it
(mean plus 14 ns); at the fast corner from about 0.74 ns. A budget counted
from the capture registers, as in release 1.1, would have started 1.56 ns
later at the slow corner (3.389 against 1.825 ns).

Send ``div_sync`` from the clock controller, synchronous to clk_core, with
the same pulse that aligns the channelizer's divide-by-4, within its input
budget of 3.5 ns. A pulse sampled at one root edge marks the next root edge
as the common rising edge of all divided clocks, so keep it one root cycle
wide. You can repeat it in the same phase while the block runs. A pulse out
of phase is ignored and sets ``STATUS.SYNC_ERROR`` until the next ``rst_n``.

The channelizer launches each sample after a rising edge of its own
divide-by-4, so the sample ports are timed against clk_d4 and rely on that
common edge. They have no ready, and the channelizer must send all
``STREAMS`` samples of every round, with ``smpN_first`` on stream 0.

Descriptor port
---------------

``dsc_clk`` is clk_d2 forwarded through a clock gate of the divider's type,
with a buffer next to its pin. It is high for one root high phase (4.34 ns
with a 50% root) in each 17.36 ns period. Capture ``dsc_data`` and
``dsc_valid``, and launch ``dsc_ready``, on its rising edge. The outputs
settle at the pin at least 7.8 ns before the next rising edge of
``dsc_clk`` at the pin and may change as soon as that edge has passed. Your
registers must meet setup within those 7.8 ns, wire and clock insertion
from the pin included, and hold on their own side. ``dsc_ready`` must reach
its pin within 7.8 ns of the rising edge there.

``dsc_clk`` gives its last rising edge at most two root edges after
``rst_n`` falls, with ``dsc_valid`` already low, and restarts with full
periods. ``dsc_valid`` stays low until the first descriptor.

APB
---

The register file is an APB3 slave with zero wait states on ``pclk`` at
50 MHz, asynchronous to clk_core, with a budget of 10 ns on every input and
output. Its outputs come straight from flops. ``apb_pready`` is low while
``presetn`` is low, and the port answers while the core family is in reset.

Resets and start-up
-------------------

``rst_n`` resets the core family and ``presetn`` the register file. Both
are synchronized inside and can be asserted alone, as the Resets section of
the specification describes. Keep ``clk_core`` running while ``rst_n`` is
low, because the divider stops its clocks only on root edges. Start the
block in this order:

#. Assert both resets with ``clk_core`` and ``pclk`` running.
#. Release ``presetn`` and write the configuration, ``TS_PRESET`` included,
   while ``rst_n`` is low.
#. Release ``rst_n`` and send ``div_sync``. Pulses before the fifth root
   edge after the release are ignored.
#. The core family leaves reset in every partition at once, 9 root edges
   after the edge that samples the pulse, and ``dsc_clk`` restarts at that
   edge. From 4 root edges later the block takes samples, starting at the
   next ``smpN_first``.
#. ``STATUS.CORE_RESET`` falls, and ``STATUS.CONFIG_VALID`` rises when the
   first configuration copy is complete.

The block then reports no hit for 192 rounds (480 us) after the first
``smpN_first``, while the history fills.

Scan
----

Scan chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of
``u_part0`` to ``u_part3``, each ending on a lockup latch, and then through
the top's segment to ``scan_out[i]``. In the release 1.5 run a chain holds 951
or 952 flops in each partition and 260 or 261 at the top, 4,064 to 4,069 in
all, none inverted, and the project's scan shift passed on all eight.

To shift, hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` high
and drive ``clk_core`` at 25 MHz (40 ns), so a load takes 163 us. Shift
mode times every data port with 10 ns input and output delays from the root
edge. ``test_mode`` bypasses the divider and every reset synchronizer and
clocks the register file from ``clk_core``. Hold ``test_mode`` and
``scan_en`` low in functional operation. Capture is not a timed mode.

Antennas
--------

The flow puts a diode above every partition input and beside every top gate
that a partition drives, 497 in the release 1.5 run. The sample nets run
about 20 um from their port buffer to the partition pin and have no diode
at the top. The project's run of the kit's stricter antenna deck on the
merged GDS found no ratio over 200 across the partition edge in the release
1.5 run (worst 199.6 at the top, 198.0 in the partition). The run record
"Antennas across the partition edge" describes that check.

The block puts no diode at its own pins. Every input pin leads to a gate
inside the block, so protect your wires to the inputs on your side.

Fill
----

The rows hold filler cells and no decoupling cells. No metal or active fill
is drawn at either level, so fill and density are left to you. Sign-off
extracted the block without fill, so time it again with your fill in place.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff/`` once sign-off
has passed on the layouts they come from, or has left open only rows that
the sign-off command can't judge (``tool:`` rows), which it lists in
``OPEN.csv``. ``make eco-handoff`` gathers the ECO'd top with the same
partition in the same way. In the release 1.5 run (run record "Release
1.5: SRAM input uncertainty restored") all three levels passed, and both
gatherings have 33 files and an empty ``OPEN.csv``. For each level it holds the GDS
(the top merged with the partitions), DEF and database, the routed netlist
with scan stitched, the LEF abstract, Liberty at the slow, typical and fast
corners, sign-off's SPEF at the slow and fast corners and a plain SDC of
each mode at the slow and fast corners (section Constraints). ``MANIFEST.csv`` lists every file with its size, SHA-256, commit and
the run it came from.

Use ``fsync_top_slow.lib`` for setup, ``fsync_top_fast.lib`` for hold and
``fsync_top_typ.lib`` for typical timing and power, with ``fsync_top.lef``.
Each view was written in a session of its own corner, on OpenROAD's
extraction with the corner's capacitance. Read it with propagated clocks.
With ideal clocks the timer takes the view's internal clock latency off the
capture edge once more, although the arcs already hold it, so that at the
slow corner input setup reads about 3.4 ns worse and input hold, falsely,
3.4 ns better. Apply the same 5% early and late
derates as the block's own constraints.

Every arc of the view is related to ``clk_core``, so the divided clocks
behind it need these exceptions in the SoC's constraints:

=============================== ================================ ===========================
paths                           setup                            hold
=============================== ================================ ===========================
divide-by-4 to ``clk_core``     ``-end 4``                       ``-end 3``
(samples)
``clk_core`` to ``dsc_clk``     ``-start 2``                     ``-start 1``
(descriptor outputs)
``dsc_clk`` to ``clk_core``     ``-end 2``                       ``-end 1``
(``dsc_ready``)
=============================== ================================ ===========================

``dsc_clk`` has no arc in the view. Define it as a clock generated from
``clk_core`` at the pin (edges 1, 2 and 5), with the source latency of the
latency table. ``scan_en`` also reaches the register file, so bound its
paths to ``pclk`` by 20 ns as the block's constraints bound the crossings,
or they read about 8.8 ns short at the slow corner.

``make view-check`` reads the views back in this way around a wrapper and
compares each port group's worst slack with flat timing of the routed top,
both with the sample budgets counted from the partitions' ``clk_d4`` pins
(release 1.5 run). No group reads more than 14 ps better in the view than
in flat timing (``scan_in`` setup at the slow corner), against 20 ps
allowed. At the sample inputs the view agrees with flat timing within
9 ps, and sample hold reads 5 to 9 ps worse in the view. Each partition
keeps 0.15 ns of hold margin of its own at its sample pins for the derates
on the top's clock trunk, and flat timing leaves +0.273 ns of sample hold
at the fast corner in functional mode and +0.226 ns in shift mode, so no
extra hold margin is asked of you at the sample ports.

Constraints
-----------

Time the block from the hand-off's SDC files, one for each level, mode and
corner (``fsync_top.func.slow.sdc``, ``fsync_part.shift.fast.sdc`` and so
on). The timer wrote each of them from the signed-off layout, with the
block's constraints read as sign-off reads them after the clock tree, so
they hold plain SDC commands with numbers and pin names only. The
constraints in ``constraints/`` are the source of these files. They source
the sign-off command's helper and depend on the flow's state and its
environment, so your timer can't read them.

Each file contains the clocks and generated clocks, their uncertainties,
the 5% early and late derates, the case analysis of the mode, the driving
cell and loads, the fanout limit of 8, the port budgets with their
reference pins and the exceptions. It assumes the following:

* propagated clocks, which the file sets on every clock
* every input driven by ``sg13g2_buf_4`` (pin ``X``) and every output
  loaded with 10 fF, as in sign-off
* ``test_mode`` and ``scan_en`` held at 0 in functional mode, and both at 1
  in shift mode
* on-chip variation analysis with recovery, removal and clock gating checks
  enabled, which are settings of the timer and not in the file
* the routed netlist and SPEF of the same corner from the hand-off, and at
  the top the partitions read as their Liberty views

The fanout limit of 8 is the one that sign-off holds for this kit on
every net, clock nets included and antenna diodes aside. It sets the 16,160
cells of the four partitions' fanout trees and much of both clock trees,
where no buffer drives more than eight sinks, so keep the limit when you
time or repair nets that reach the block.

A port budget counts from the clock's mean arrival at the block's
registers, which the file gives as a reference pin, the clock pin of the
register nearest that mean at the file's corner. The samples at the top
count from each partition's ``clk_d4`` pin instead. Because the nearest
register differs between corners, the slow and fast files of a level and
mode differ in their reference pins and in nothing else. Use each file at
its own corner. If your timer takes one file per mode for every corner,
note that the other corner's reference pins move the port slacks by up to
about 22 ps (the partition's ``clk_core`` budgets at the slow corner with
the fast file).

The partition pins that the top's file names (``u_partN/clk_d4`` and the
``cfg_ts_preset`` pins of the partitions) are pins of the partition views.
A timer that reads the partitions flat sees them as hierarchical pins,
so there the sample budgets need a reference behind the pin, as the
project's flat timing takes.

``make handoff`` writes the files and checks them with ``make
handoff-sdc``. Sessions of the same timer on the same layout and
parasitics time every endpoint once with the written file and once with
the committed constraints in sign-off's settings, and the check fails on
any slack more than 1 ps apart, on a group or endpoint found on one side
only, and on a session that fails. A group holds the paths from one input
bus, to one output bus, or between the registers of two clocks. It writes
the table ``sdc_check.csv`` into the hand-off. ``make handoff-sdc-case``
shows it failing on a file with the ``hyp_ready`` budget moved by 0.5 ns,
on a missing group and on a file that sources the helper.

In the release 1.5 run at ``b15b1cc`` the check found all 462 group slacks
within 1 ps in the frozen top's and in the ECO'd top's gathering, and the
worst slacks equal sign-off's. On a copy of the release 1.2 build, every
group and endpoint was equal to within 0.1 ps and the 16 sessions took
1 min 54 s, four at a time. The table gives the worst setup and hold slack
of each session of the release 1.5 run and the largest gap between the two
sides. OpenSTA alone, with the hand-off's routed netlists and SPEF in place
of the databases, read every file of the layouts of releases 1.2 to 1.4
without a warning and gave the same worst slacks. That reading was run once
by hand, not on the files of release 1.5, and is not part of ``make
handoff``.

========= ===== ====== ====== ========= ========== ========= ========
level     mode  corner groups endpoints setup (ns) hold (ns) gap (ps)
========= ===== ====== ====== ========= ========== ========= ========
partition func  slow   54     46,466    0.860      0.212     0.0
partition func  fast   54     46,466    1.684      0.034     0.0
partition shift slow   34     38,910    9.225      0.212     0.0
partition shift fast   34     38,910    9.522      0.044     0.0
top       func  slow   87     12,444    1.311      0.353     0.0
top       func  fast   87     12,444    3.115      0.111     0.0
top       shift slow   56     11,316    16.466     0.353     0.0
top       shift fast   56     11,316    18.456     0.097     0.0
========= ===== ====== ====== ========= ========== ========= ========

Not checked
-----------

================== =====================================================
item               state in the release 1.5 run
================== =====================================================
SRAMs              black boxes to DRC and LVS at both levels
density            DRC ran without the density rules
power              glitch power left out, because the activity comes
                   from a run without cell delays
extraction corners slow and fast wire capacitance taken as 1.12 and 0.88
                   times that of one nominal rule file
reset pins         ``rst_n`` and ``presetn`` bounded by a maximum delay
                   to their synchronizers, with no port budget
standard vectors   the SFD values and code generators typed in without a
                   copy of the standard, and checked against the model
partition pins     the top's sign-off reads the partitions as views and
                   so does not see the delay cells and capture registers
                   behind the sample pins, which the partition's own
                   sign-off and flat timing cover
================== =====================================================
