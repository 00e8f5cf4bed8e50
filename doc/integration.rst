Integration notes
=================

Ratlam-FSYNC is a hard block of 3,950.40 x 2,633.82 um (10.40 mm2) that you
place beside the channelizer. Four copies of the partition stand in a row
along its south edge, and the top band above them holds the clock generator,
the PHR decoder, the frame bookkeeping and the register file. The block
takes the four sample streams on its south edge, hands out descriptors and
serves APB on its north edge, and takes clock, sync, reset and test on its
west edge.

Ports and edges
---------------

========= ============================ ================================================== ===========
edge      interface                    ports                                              clock
========= ============================ ================================================== ===========
west      root clock and sync          ``clk_core``, ``div_sync``                         clk_core
west      reset and test               ``rst_n``, ``test_mode``, ``scan_en``,
                                       ``scan_in[7:0]``, ``scan_out[7:0]``
south     samples, one group below     ``smpN_data[7:0]``, ``smpN_valid``,                clk_d4
          each partition               ``smpN_first`` (N = 0 to 3, 0 in the west)
north     descriptors                  ``dsc_clk``, ``dsc_data[63:0]``, ``dsc_valid``,    dsc_clk
                                       ``dsc_ready``
north     APB3                         ``pclk``, ``presetn``, ``apb_*``                   pclk
========= ============================ ================================================== ===========

The descriptor and APB pins stand on the north edge west of the top SRAMs,
from x = 40.16 to 1,266.88 um. Each sample port stands directly below its
partition's pin, 20.16 um from it. These positions and the block's size are
those of the floorplan of commit 19ba2aa. The widths, directions, input and
output delays, drive and load of every port are in the interface
description. The delays there are the budgets that your side of each
interface must meet.

Clock and div_sync
------------------

Drive ``clk_core`` from the SoC clock root. The divided clocks are made
inside the block, as the clock structure note describes. Send ``div_sync``
from the clock controller, synchronous to clk_core, with the same pulse that
aligns the channelizer's divide-by-4. Each root cycle in which ``div_sync``
is sampled high marks the next root edge as a common rising edge, so keep
the pulse one root cycle wide. You can repeat it while the block runs if it
keeps the same phase.

After ``rst_n`` rises the core family stays in reset until it has seen a
``div_sync`` pulse. A later pulse out of phase is ignored and sets
``STATUS.SYNC_ERROR``, which only ``rst_n`` clears.

The channelizer launches each sample transfer after a rising edge of its own
divided clock, so the sample ports are timed against clk_d4. The ports have
no ready. The channelizer must send all ``STREAMS`` samples of every round,
with ``smpN_first`` on stream 0, or the history of a missing stream keeps old
symbols.

Descriptor port
---------------

``dsc_clk`` is clk_d2 forwarded through the same clock-gating cell type as
the internal divided clocks. It is a generated clock on its port, and
``dsc_data``, ``dsc_valid`` and ``dsc_ready`` are timed against that pin.
Capture ``dsc_data`` and ``dsc_valid``, and launch ``dsc_ready``, on the
rising edge of ``dsc_clk``. Note that ``dsc_clk`` is high for one root high
phase (4.34 ns with a 50% root) in each 17.36 ns period.

``dsc_clk`` stops while the core family is in reset and restarts with full
periods. ``dsc_valid`` stays low until the first descriptor after reset.

Resets and start-up
-------------------

``rst_n`` resets the core family and ``presetn`` resets the register file.
You can assert either one alone. What each reset alone does to every unit
and port is listed in the Resets section of the specification. The APB port
answers while the core family is in reset, and the status bits
``CORE_RESET`` and ``CONFIG_VALID`` show when the core has left reset and
has received its configuration.

After each ``rst_n`` release the block reports no hit for 192 rounds
(480 us) after the first ``smp_first``, because the history must first fill.
A frame whose SFD ends in that time gives no descriptor.

``TS_PRESET`` is loaded into every timestamp when the core family leaves
reset, and it crosses into the core as a static value. Write it while
``rst_n`` is low, or before the ``rst_n`` pulse that is to load it. A write
while the core runs takes effect only at the next reset.

Scan
----

The block has eight scan chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``
on the west edge. Top chain ``i`` runs through chain ``i`` of ``u_part0``,
``u_part1``, ``u_part2`` and ``u_part3`` and then through the top's own
segment. Each partition chain ends on a lockup latch at the partition's
exit. A chain holds 951 or 952 flops in each partition and 260 or 261 at the
top, 4,064 to 4,069 in all in the placement of commit c813a2b, and a load
takes 163 us at 25 MHz.
The stitched netlist in the hand-off gives the length of each chain.

To shift, hold ``test_mode`` and ``scan_en`` high, hold ``rst_n`` and
``presetn`` high, and drive ``clk_core`` at 25 MHz (40 ns). ``test_mode``
bypasses the divider and every reset synchronizer and clocks the register
file from ``clk_core``. The block is constrained in two modes, func and
shift. Capture cycles with ``test_mode`` high are not a timed mode.

Power
-----

The top grid ends in horizontal TopMetal2 straps, 8 um wide at a 60 um
pitch, that run over the whole die except the keep-out. Connect the SoC
supply and ground to both ends of every strap, at the west and east edges. The straps in the rows of the keep-out
stop at its west edge and are fed from the west end alone. The supply nets
are named in the LEF view.

The static IR drop is held to 3% of each rail at the slow corner (1.08 V,
125 C). The top grid takes 1.0%, from the strap ends to the partition pins
and the top cells, and each partition takes 2.0%, because the two drops add.
Sign-off takes the strap ends as ideal sources, so the drop in your grid up
to them is outside this budget.

Keep-out
--------

An area of 250 x 250 um at the north-east corner of the die (x from
3,700.40 um and y from 2,383.82 um) is kept free on all layers, TopMetal2
included, for the SoC's process monitor. The block has no cell, wire, via
or pin in it. The LEF view leaves the area free of obstruction, so that your
router can reach the monitor from the north and the east.

Hand-off views
--------------

The hand-off will hold these views of the routed databases. The Makefile has
no target yet that gathers them: ``make layout-part layout-top`` builds the
GDS of both levels, the partition's LEF and Liberty views, the routed
netlists and the SPEF in ``build/flow``, and the top's own LEF and Liberty
views are not written yet.

========== =========================================================
view       content
========== =========================================================
GDS        the top with the four partitions merged
LEF        abstract of the top, with pins and the open keep-out
Liberty    timing model of the top at the slow and fast corners
netlist    Verilog of the routed top and partition, scan stitched
SPEF       parasitics of the top and of each partition, both corners
SDC        constraints of the func and shift modes
========== =========================================================

The hand-off also contains the routed databases of both levels, the crossing
table of every partition instance and the clock structure note. Measured
results, and whether the design is signed off, are given in the README and
in ``runs/``.
