Integration notes
=================

Ratlam-FSYNC is a hard block of 3,950.40 x 2,633.82 um (10.40 mm2) that you
place beside the channelizer. Four copies of the partition stand in a row
along its south edge, ``u_part0`` in the west, below a band that holds the
clock generator, the decoder, the register file and the three top SRAMs.
The layout figures below come from the release 1.1 run at commit
``f5ad54f`` (run record "Release 1.1 sign-off run at f5ad54f"), whose
netlists, routed layouts and figures equal those of the first release 1.1
run at ``bdaf23f``.

Pins
----

The table gives the pin centres in the routed top of the release 1.1 run, x
from the west edge and y from the south edge. Every pin is 0.20 x 0.72 um, at a
pitch of 2.88 um within a group (2.94 um on the west edge). Sample groups
run ``first``, ``valid`` and ``data[0]`` to ``data[7]`` from west to east.
The other groups are not in bit order, and the APB and descriptor pins are
interleaved.

===== ====== ============================================= ======================
edge  layer  ports                                         centres (um)
===== ====== ============================================= ======================
west  Metal3 ``scan_in[7:0]``                              y 2,265.27 to 2,285.85
west  Metal3 ``test_mode``, ``rst_n``                      y 2,353.47, 2,365.23
west  Metal3 ``div_sync``, ``clk_core``                    y 2,374.05, 2,382.87
west  Metal3 ``scan_en``, ``scan_out[7:0]``                y 2,406.39 to 2,441.67
south Metal4 ``smp0_first``, ``smp0_valid``, ``smp0_data`` x 488.40 to 514.32
south Metal4 the same for ``smp1``                         x 1,470.96 to 1,496.88
south Metal4 the same for ``smp2``                         x 2,453.52 to 2,479.44
south Metal4 the same for ``smp3``                         x 3,436.08 to 3,462.00
north Metal4 ``apb_pwdata[31:28]``, not read               x 42.00 to 50.64
north Metal4 ``presetn``, ``pclk``                         x 848.40, 851.28
north Metal4 ``dsc_valid``, ``dsc_ready``, ``dsc_data``    x 854.16 to 1,266.00
north Metal4 ``dsc_clk``                                   x 1,006.80
north Metal4 every other ``apb_*``                         x 1,018.32 to 1,237.20
===== ====== ============================================= ======================

Pins on the west and north edges stand in other places than in release
1.0, within the same groups, so take them from this table or from the LEF.

The interface description gives the clock and budget of every port. Except
at the descriptor port, a budget counts from the clock edge at the block's
own registers (the mean arrival of that clock's tree), not from the pin.
The samples are captured only inside the partitions, so their budget counts
from the clk_d4 arrival at the capture registers of their partition. Sign-off
drove every input with ``sg13g2_buf_4`` and loaded every output with 10 fF.

Input loads
-----------

Each sample port is wired straight to its partition's pin, which stands
directly above it, on 20.3 um of Metal4 with no cell on the net. Every
other input port meets one buffer beside its pin. The
table gives the load that each input port puts on your driver at the slow
corner, from sign-off's extraction in the release 1.1 run (``make
port-loads``, which fails any port over 50 fF). A range covers the bits of
a bus.

================================================ ==============
port                                             load (fF)
================================================ ==============
``clk_core``                                     31.5
``pclk``                                         29.1
``scan_en``                                      20.5
``rst_n``                                        10.9
``test_mode``                                    6.2
``presetn``                                      4.8
``dsc_ready``                                    4.6
``div_sync``                                     4.3
``scan_in[7:0]``                                 4.3 to 4.5
``apb_paddr[11:0]``                              4.6 to 4.7
``apb_psel``, ``apb_penable``, ``apb_pwrite``    4.7 to 4.8
``apb_pwdata[27:0]``                             3.8 to 6.6
``apb_pwdata[31:28]``                            none, not read
================================================ ==============

The sample ports load the same in all four groups:

============================== =========
sample port (N = 0 to 3)       load (fF)
============================== =========
``smpN_first``, ``smpN_valid`` 4.7
``smpN_data[0]``               4.8
``smpN_data[1]``               5.1
``smpN_data[2]``               4.8
``smpN_data[3]`` to ``[6]``    4.7
``smpN_data[7]``               4.8
============================== =========

In release 1.0 a sample port loaded your driver with up to 744 fF and
``test_mode`` with 250 fF. Inside the partition each sample input meets its
own buffer about 4 um from the pin, and no hold cell stands on the sample
path at either level.

Keep-out and layers
-------------------

The flow sets no keep-out ring around the block. Inside it, an area of
250 x 250 um at the north-east corner (x from 3,700.40 um, y from
2,383.82 um) is kept free on every layer for the SoC's process monitor, and
the routed top of the release 1.1 run has no cell or wire there.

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
two drops add. In the release 1.1 run the block drew 44.72 mW on the
testbench's workload at that corner and used about 4% of the limit.

=========== ====== ================== ==================
level       limit  VDD                VSS
=========== ====== ================== ==================
top         1.0%   0.092% (0.99 mV)   0.095% (1.03 mV)
partition   2.0%   0.016% (0.17 mV)   0.014% (0.16 mV)
block       3.0%   0.108%             0.109%
=========== ====== ================== ==================

Clock and div_sync
------------------

Drive ``clk_core`` from the SoC clock root. The block divides it, as the
note "Clock structure" describes.

The interface budgets count from the mean arrival of each clock at the
block's registers, which the SoC sees as a latency after the clock pin. The
table gives that latency from flat timing of the routed top over the four
partitions (release 1.1 run, mean of early and late arrival over every
register of the clock at both levels). At the pin, an input budget grows by
the latency and an output budget shrinks by it. The ``div_sync`` budget of
3.5 ns, for example, is 7.04 ns after the ``clk_core`` edge at the pin at the
slow corner, and the sample budget of 14 ns is 17.71 ns after it.

=================== ============================= ========= =========
clock               registers                     slow (ns) fast (ns)
=================== ============================= ========= =========
``clk_core``        root registers, ``div_sync``  3.541     1.500
``clk_core``, gated scan ports                    3.587     1.546
``clk_d4``          sample capture                3.710     1.627
``pclk``            register file                 1.895     0.816
``dsc_clk``         at its pin, early to late     4.27-4.76 1.72-1.93
=================== ============================= ========= =========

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

``dsc_clk`` stops while the core family is in reset and restarts with full
periods, and ``dsc_valid`` stays low until the first descriptor.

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
   after the edge that samples the pulse. From 4 root edges later it takes
   samples, starting at the next ``smpN_first``. ``dsc_clk`` restarts at
   least one clk_d2 period after the release.
#. ``STATUS.CORE_RESET`` falls, and ``STATUS.CONFIG_VALID`` rises when the
   first configuration copy is complete.

The block then reports no hit for 192 rounds (480 us) after the first
``smpN_first``, while the history fills.

Scan
----

Scan chain ``i`` runs from ``scan_in[i]`` through chain ``i`` of
``u_part0`` to ``u_part3``, each ending on a lockup latch, and then through
the top's segment to ``scan_out[i]``. In the release 1.1 run a chain holds 951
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
that a partition drives, 497 in the release 1.1 run. The sample nets carry
no cell, so they have no diode at the top. The project's run of the kit's
stricter antenna deck on the merged GDS found no ratio over 200 across the
partition edge in the release 1.1 run (worst 197.8). The run record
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
``OPEN.csv``. For release 1.1 the top's sign-off is open on three such
rows, on the sample budgets and the sample port buffers (release notes,
section Pending), which flat timing and the floorplan check cover. For
each level it holds the GDS
(the top merged with the partitions), DEF and database, the routed netlist
with scan stitched, the LEF abstract, Liberty at the slow, typical and fast
corners, sign-off's SPEF at the slow and fast corners and the SDC of both
modes. ``MANIFEST.csv`` lists every file with its size, SHA-256, commit and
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
both with the budgets moved to the pins (release 1.1 run). No group reads
more than 17 ps better in the view than in flat timing (``scan_in`` setup at
the slow corner), against 20 ps allowed. At the sample inputs the view
agrees with flat timing within 9 ps, and sample hold reads 5 to 9 ps worse
in the view. The straight sample nets carry no hold cell at the top, so the
request of release 1.0 for 0.15 ns of extra hold margin at the sample
inputs is withdrawn. The partition keeps 0.15 ns of hold margin of its own
at those inputs, and flat timing leaves +0.160 ns of sample hold at the fast
corner in functional mode.

Not checked
-----------

================== =====================================================
item               state in the release 1.1 run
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
                   so does not see the capture registers and buffers
                   behind the sample pins, which flat timing and the
                   floorplan check cover
================== =====================================================
