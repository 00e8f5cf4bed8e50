Release 1.5: SRAM input uncertainty restored
============================================

Both partition constraint files set a hold-only clock uncertainty of 0.12 ns
on the clock pins of the three history SRAMs. The timer takes an
uncertainty set on a pin in place of the clock's own, so every setup check
at those SRAMs' address, data, mask and enable inputs was timed with no
uncertainty, 0.26 ns short of the specification's 0.26 ns. Partition
sign-off, the flow's repair and the plain hand-off SDCs all read it so, and
no report showed it. Release 1.5 removes the line, lays the partition out
again, lays the top out against the new partition views, applies the
release 1.4 ECO to that top, and signs off all three levels. The function
is that of release 1.4.

.. image:: images/top_route_1_5.png
   :width: 480

The picture is the ECO'd top of the release run below (``make eco``).

Cause and fix
-------------

A probe in the timer on two ``sg13g2_dfrbpq_1`` in series on one 8.68 ns
clock, with 0.26 ns setup and 0.05 ns hold uncertainty on all clocks, shows
the setup report's ``-0.26 clock uncertainty`` row vanish once
``set_clock_uncertainty -hold 0.12`` is set on the second flop's clock pin,
while its hold check takes 0.12 ns. The line's stated reason, that flat
timing read the kit's SRAM Liberty while the flow and sign-off read another
copy, no longer held: all three read the kit's. The line is gone from both
modes, so the SRAM inputs take the clocks' 0.26 ns and 0.05 ns like every
other register.

The partition's other uncertainty below the clocks, 0.40 ns of hold
between each pair of its three clocks, was probed the same way on two flops
on different clocks: it replaces the hold value only, and the setup check
keeps its ``-0.260 clock uncertainty`` row. It stays. The top sets
uncertainty on its clocks alone.

``make uncertainty-check`` times the address, data, mask and enable inputs
of every SRAM of both levels in both modes at the slow corner and fails
unless each setup check takes at least the limits' setup uncertainty and
each hold check their hold uncertainty. On the former files it failed in
both modes with 15 setup checks at 0.0 ns; on the new ones it passes 30
checks at 3 SRAMs per level and mode. Its bad case puts the old line back
and must fail at SRAM A's address. It runs in CI, in ``make signoff`` on the
routed netlists and among the ECO'd top's checks.

On the routed partition of the release run, with sign-off's parasitics, a
probe of the worst path into each history SRAM gives this setup slack at
the slow corner in functional mode:

======= ======================= ============================ ===================
SRAM    worst input             with 0.26 ns (new files)     with the old line
======= ======================= ============================ ===================
A       ``A_MEN``               +7.042 ns                    +7.302 ns
B       ``A_MEN``               +6.831 ns                    +7.091 ns
C       ``A_DIN[13]``           +6.210 ns                    +6.470 ns
======= ======================= ============================ ===================

No setup miss hid behind the old line. At the fast corner, sign-off's hold
report has SRAM B's ``A_DIN[6]`` at +0.044 ns with the 0.050 ns uncertainty
row, behind one hold delay cell that the flow's repair now builds to 0.05 ns
in place of 0.12 ns.

The ECO on a new top
--------------------

The new partition views move the top's timing-driven placement and clock
tree, and on the new top every ungated pclk leaf that clocks the STATUS
synchronizers already drove seven or eight loads. The ECO stage stopped:

.. code-block:: text

   flow: FAIL no ungated pclk leaf of the STATUS synchronizers has room for two more loads
   flow: eco stopped on 1 failed checks

When the named flops' leaves are full, the stage now takes the nearest leaf
of the same ungated branch with room and a flop with a scan successor to
stitch behind, as the specification's section Functional ECO of release
1.4 allows. A first version picked a leaf without such a flop and stopped at
the stitch (``no flop on clknet_leaf_1__00532_``), so the search now asks for
one. On the release 1.4 top, where a named leaf has room, the mended stage
gives the same routed DEF as before (``55e3f3f7b101d01b``). On the new top:

.. code-block:: text

   flow: the named flops' leaves are full, so the nearest leaf of the branch with room is clknet_leaf_4__00532_
   flow: clock leaves: clknet_leaf_4__00532_ with 7 loads, clknet_leaf_22__00545_ with 5 loads
   flow: 23 nets touched, none over a fanout of 8
   flow: 0 hold cells on the new paths
   flow: detailed route left 0 violations
   flow: 8 cells added or removed, 21 fillers taken out, 23 nets touched

Record
------

The new layouts move sign-off's recorded figures, so sign-off ran with
``--record`` on placement, routing, slack, power, exceptions, constrained
and size at each level in the working checkout at ``dd87937``, on the same
layouts as the release run. A run limited so counts only the top's own
power (3.779 mW), because each partition's power comes from that
partition's whole run, so the whole-design power rows of both tops keep the
last whole run's figures (44.7181 and 44.7675 mW); the release run below
compares its whole-design power with them.

Repair probe
------------

The ECO stage still runs no slew or capacitance repair on the nets it
joins (run record "Release 1.4 ECO runs", section Repair probe). ``make
eco-repair-probe`` was run once on the ECO'd top of the release run below,
after its sign-off, and writes nothing to the database. It found no slew,
capacitance or fanout violator on sign-off's slow parasitics and a worst
touched-net slew of 0.493 ns on ``u_egress.queue_full`` against 2.507 ns.
On the repair's own wire estimates, a repair of the whole top would add
2,848 cells and resize 856, and one limited to the touched nets would add
three buffers and resize the four ``buf_1`` drivers of the reset and scan
enable nets that took new loads:

.. code-block:: text

   u_egress.queue_full               u_egress.queue_full$_DFF_PN0_/Q                2  0.492747
   u_regs.u_queue_full_sync.stage_1  u_regs.u_queue_full_sync.stage_1$_DFF_PN0_/Q   2  0.087480
   u_regs.u_queue_full_sync.q        u_regs.u_queue_full_sync.q$_DFF_PN0_/Q         2  0.155319
   net1541                           rebuffer1541/X                                 7  0.363082
   clknet_leaf_4__00532_             clkbuf_leaf_4__00532_/X                        7  0.077296
   a repair of scope design on this database would add 2848 cells and resize 856
   a repair of scope touched on this database would add 3 cells and resize 4

It stays open, as in release 1.4.

Release sign-off run at b15b1cc
-------------------------------

This run was ``make signoff`` in a clean clone of commit ``b15b1cc`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them, on the machine of 15 cores, on 2026-12-25. It
rebuilt both levels from the RTL, built the ECO from ``eco/queue_full/``,
ran the sign-off command at ``fsync_part``, ``fsync_top`` and
``fsync_top_eco``, and ran every own check on the frozen top and on the
ECO'd top, ``make uncertainty-check`` among them. It took 4 hours 6 minutes
(18:26:49 to 22:32:22). Probes and a CI run in another clone ran beside part
of it, so its times are not those of an idle machine. ``make handoff``,
``make handoff-case``, ``make handoff-sdc-case`` and ``make eco-handoff``
followed in the same checkout.

All three levels gave SIGNOFF PASS, with ``lock`` among the checks, and
every own step passed with each bad case failing as expected:

.. code-block:: text

   signoff 1.6d: fsync_part (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 339 s
   PASS  bench        15 of 15 items passed, 370 s
           note: the runs took 392 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 4056 s
   PASS  mutants      2 of 2 items passed, 4075 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=10.222 period_ns=8.68 setup_slack_ns=0.86003 hold_slack_ns=0.033829 ...
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: fsync_top (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 346 s
           note: the runs took 459 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2514 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=44.667 period_ns=8.68 setup_slack_ns=1.3109 hold_slack_ns=0.096746 ...
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults

   signoff 1.6d: fsync_top_eco (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 144 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  mutants      2 of 2 items passed, 3088 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=7591 ... power_mw=44.673 period_ns=8.68 setup_slack_ns=1.3109 hold_slack_ns=0.097208 ...
   SIGNOFF PASS fsync_top_eco: 32 passed; not applicable: rebuilt, faults

The mutation checks give 28 of 30 and 20 of 20 in control at the partition
(survivors 9 and 16) and 28 of 30 and 15 of 20 at both tops (survivors 8,
21, 94, 98, 101, 102 and 106), as in release 1.4. The record check compared
every figure with ``runs/signoff.csv`` as renewed above, the whole-design
power among them (44.667 and 44.673 mW against 44.7181 and 44.7675).

Layouts
-------

The synthesized netlists are those of release 1.4; the layouts are new.
The working checkout's runs at ``dd87937`` gave the same digests.

.. code-block:: text

   synth/fsync_part/netlist.v                  65012e0296f69401  (release 1.4: same)
   synth/fsync_top/netlist.v                   09cde6509e4ebb60  (same)
   flow/fsync_part/final.def                   0d4f747aec8a1bf0  (c6562a011c64aef5)
   flow/fsync_top/final.def                    63cef9470223de12  (8ae4480cd6543853)
   flow/fsync_top/final.v                      c52962f1f4ece438  (30fb3327c3226361)
   eco/queue_full/synth/fsync_top/netlist.v    74ddd301f1f94de3  (same)
   eco/queue_full/flow/fsync_top/final.def     b55c4504078bbebc  (55e3f3f7b101d01b)

The top's LEF pin shapes are those of release 1.4 at every one of its 213
pins.

Own checks
----------

.. code-block:: text

   loads: PASS 103 input ports, the heaviest 31.5 fF, at most 50 fF
   flat: func slow: worst setup slack 0.481 ns, total 0.000 ns over 0 endpoints
   flat: func fast: worst hold slack 0.015 ns, total 0.000 ns over 0 endpoints
   flat: func fast: worst hold slack from the sample inputs 0.273 ns over 40 endpoints
   flat: shift fast: worst hold slack from the sample inputs 0.226 ns over 40 endpoints
   flat: clk_core in all: 26952 flops, latency 3.066 to 3.363 ns, skew 0.297 ns, insertion 3.566 ns
   flat: clk_d4 in all: 3264 flops, latency 3.293 to 3.479 ns, skew 0.186 ns, insertion 3.688 ns
   views: every one of 44 group slacks reads at most 20 ps better in the view
   uncertainty: PASS 30 checks at 3 SRAMs take at least 0.26 ns for setup and 0.05 ns for hold
   checks: the uncertainty check failed the hold-only SRAM pin uncertainty
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   check: PASS scan: 8 chains hold all 2087 scan flops
   scan: PASS all 8 chains
   xcheck: PASS no control output unknown after reset
   eco: every check of queue_full passed at 22:32:15
   signoff: every step passed at 22:32:22

Flat hold fell from +0.049 to +0.015 ns at the fast corner. The worst
flat hold path, in every partition instance, runs from
``u_history.pin_write_data[70]`` to SRAM B's ``A_DIN[6]``, where the
partition's repair now builds the hold delay to the clocks' 0.05 ns in
place of the former 0.12 ns. Flat timing reads it 29 ps below the
partition's own sign-off (+0.044 ns), because the top's clock trunk adds
derated delay that the common path does not fully remove. The margin is
thin but positive, and it is listed in the README. The crossing
table's skews are at most 0.199 ns in the partitions and 0.308 ns at the
top, against 0.6 ns.

The run regenerates ``doc/crossing_table.rst`` and
``doc/crossing_table_queue_full.rst``, which name ``b15b1cc``; they are
committed with this record.

Hand-off
--------

.. code-block:: text

   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/handoff at commit b15b1ccc5054+changes
   handoff: the gathering stopped on all three bad inputs
   sdc: the check failed the moved budget, the missing group and the sourced helper
   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/eco/queue_full/handoff at commit b15b1ccc5054+changes

The first pair is the frozen top's gathering (``make handoff``), then its
bad cases, and the last pair the ECO'd top's (``make eco-handoff``), whose
``OPEN.csv`` holds only its header. The checkout's changes were the two
regenerated crossing tables. The new paths of the ECO (``make eco-paths``)
have at least 6.645 ns of setup (``apb_paddr`` to ``apb_prdata[3:0]``, slow
corner) and 0.143 ns of hold (scan out of the new flops, shift, fast
corner).

Before and after
----------------

================================= ================= =================
figure                            release 1.4       release 1.5
================================= ================= =================
SRAM input setup uncertainty      0 ns              0.26 ns
partition setup / hold slack      +0.886 / +0.034   +0.860 / +0.034
top setup / hold slack            +1.166 / +0.101   +1.311 / +0.097
flat setup / hold slack           +0.482 / +0.049   +0.481 / +0.015
flat sample hold, func / shift    +0.275 / +0.229   +0.273 / +0.226
skew, clk_core whole die          0.305 ns          0.297 ns
insertion, root pin to any flop   3.907 ns          3.688 ns
power, whole design               44.76 mW          44.67 mW
placed cells, partition / top     29,043 / 12,375   29,035 / 12,165
heaviest input port               38.8 fF           31.5 fF
views against flat timing         12 ps             14 ps
strict antenna ratio, top / part  199.8 / 199.1     199.6 / 198.0
================================= ================= =================

CI and what was not run
-----------------------

``make ci`` was run on ``b8fd348``, whose later commits change only
documents and records, in a clean clone with an empty HOME on eight of the
cores beside the end of this run, and passed in 3,091 s (:doc:`ci_time`, section The CI run of b8fd348). The bench time stays a listed
miss. DRC density, fill, SRAM internals, glitch power and the SFD values
against the standard stay unchecked, as before.
