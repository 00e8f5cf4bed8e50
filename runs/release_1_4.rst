Release 1.4 ECO runs
====================

Release 1.4 adds STATUS bit 3 QUEUE_FULL and moves ID to 0x4653_0002 by a
functional ECO on the routed top of release 1.3 (commit ``71f69dc``). The
partitions are untouched. This record covers the ECO's build, the whole
sign-off runs of ``fsync_part`` and ``fsync_top_eco`` and the project's own
checks on the ECO'd top, all run in the working checkout on a machine of 15
cores on 2026-12-24, with the locked limits compared. ``fsync_part`` gave
SIGNOFF PASS (30 checks) at ``815bdfe``, and ``fsync_top_eco`` SIGNOFF PASS
(32 checks, ``frozen``, ``levels``, ``goals`` and ``record`` among them) at
``bd995a4``, on the same layouts. ``make eco-handoff`` then gathered 33
files with an empty ``OPEN.csv``. The release run, one ``make signoff`` in
a clean clone of ``bd89f2f``, followed and passed at all three levels
(:doc:`release_1_4_run`).

.. image:: images/eco_regs_1_4.png
   :width: 480

.. image:: images/eco_egress_1_4.png
   :width: 360

The pictures show the new cells filled, beside the register file (80 x 50
um, from x = 1,170 and y = 2,415 um) and beside the egress (60 x 50 um, from
x = 1,660 and y = 2,440 um), from ``make eco``.

The frozen design
-----------------

``make`` rebuilt release 1.3 of both levels from the committed files with
release 1.3's digests:

.. code-block:: text

   synth/fsync_part/netlist.v       65012e0296f69401
   synth/fsync_top/netlist.v        09cde6509e4ebb60
   flow/fsync_part/final.def        c6562a011c64aef5
   flow/fsync_top/final.def         8ae4480cd6543853
   flow/fsync_top/final.v           30fb3327c3226361

The ECO'd top's routed DEF has the digest ``55e3f3f7b101d01b``, and the
patched RTL's netlist ``74ddd301f1f94de3``.

The edit
--------

``flow/fsync_top/eco.tcl`` found the STATUS decode (``_00780_``, 1 only at
0x018) and the ID decode (``_00797_``, 1 only at 0x000) in the fan-in of
``apb_prdata[0]`` by evaluating the cells' Liberty functions over all 4,096
addresses, and the queue's full compare as the two terms of the push gate
that the pointers' top bits feed (``_00660_`` and ``_00658_``).

============================================ ================== ===========================================
cell                                         master             role
============================================ ================== ===========================================
added ``u_egress.queue_full$_DFF_PN0_``      ``sdfrbpq_1``      QUEUE_FULL on clk_d2
added ``u_regs.u_queue_full_sync.stage_1``   ``sdfrbpq_1``      first synchronizer stage on pclk
added ``u_regs.u_queue_full_sync.q``         ``sdfrbpq_1``      second stage
added ``eco_queue_full_compare``             ``and2_1``         full compare into ``queue_full``
added ``eco_id_bit0``                        ``nand2_1``        bit 0 read-data gate without the ID term
added ``eco_id_bit1``                        ``or2_1``          ID term into the bit 1 read-data gate
added ``eco_status_bit3``                    ``a21o_1``         QUEUE_FULL at the STATUS address into bit 3
removed ``_06243_``                          ``a21oi_1``        bit 0 read-data gate with the ID term
============================================ ================== ===========================================

Besides, 23 filler cells were taken out under the new cells, and the
finish stage put 14 smaller fillers into the gaps that remained. The edit
touched 24 nets: the 6 new ones, the decodes, the read-data nets of bits 0,
1 and 3, the two clock leaves, two reset nets, three ``scan_en`` nets and
the two scan nets that the new flops cut into.

The flops hang on ``clknet_leaf_13__00532_`` (pclk, the leaf of
CONFIG_VALID's synchronizer, 5 loads after the connection) and
``clknet_leaf_24__00545_`` (clk_d2, a leaf of the read pointer, 6 loads).
Both branches reach their root without a clock gate of the design's own.
No leaf buffer, no fanout buffer and no hold cell was needed: the reset
and ``scan_en`` nets chosen had room for the new loads (at most 8 after),
and every new endpoint met hold on the placed wires. The synchronizer
stands in chain 4 behind CONFIG_VALID's synchronizer, and ``queue_full`` in
chain 6 behind ``u_egress.pin_address[2]``:

=========== ============= =============
chain       release 1.3   release 1.4
=========== ============= =============
0 to 3      4,064, 4,065, 4,068, 4,065 (unchanged)
4           4,064         4,066
5           4,069         4,069
6           4,064         4,065
7           4,069         4,069
=========== ============= =============

The frozen check and the ECO's goals
------------------------------------

========================= ======================= ==================
figure (sign-off)         goal                    release 1.4
========================= ======================= ==================
cells_moved               0                       0
cells_added               at most 35              7
cells_removed             at most 6               1
nets_rerouted             at most 120 (5 x 24)    30
========================= ======================= ==================

The frozen check counts no filler cell, so the goals need no filler
allowance, and the fillers are named in the stage's edit list
(``reports/eco_edits.txt``) rather than under ``except``. The check kept
ports, pins, pin order, outline, placement and clock tree, with ``_06243_``
and the three new flops (the clock tree's new sinks) under ``except``.

Timing
------

Worst slack from the sign-off command, in ns. The partition is unchanged;
the top before is the frozen top, timed with the same configuration.

=================== ======== ========= ========= =========
level               mode     corner    setup     hold
=================== ======== ========= ========= =========
``fsync_part``      func     slow      +0.886    +0.298
``fsync_part``      func     fast      +1.681    +0.034
``fsync_part``      shift    slow      +9.242    +0.301
``fsync_part``      shift    fast      +9.518    +0.040
top before          func     slow      +1.166    +0.297
top before          func     fast      +3.101    +0.101
top before          shift    slow      +16.424   +0.297
top before          shift    fast      +18.460   +0.101
``fsync_top_eco``   func     slow      +1.166    +0.297
``fsync_top_eco``   func     fast      +3.101    +0.101
``fsync_top_eco``   shift    slow      +16.424   +0.297
``fsync_top_eco``   shift    fast      +18.460   +0.101
=================== ======== ========= ========= =========

The new paths, from ``make eco-paths`` on sign-off's parasitics:

.. code-block:: text

   egress pointers to queue_full    func  slow  setup   15.253  hold    0.835
   egress pointers to queue_full    func  fast  setup   16.370  hold    0.302
   synchronizer to apb_prdata[3]    func  slow  setup   18.057  hold    1.088
   synchronizer to apb_prdata[3]    func  fast  setup   19.106  hold    0.379
   apb_paddr to apb_prdata[3:0]     func  slow  setup    6.600  hold    0.888
   apb_paddr to apb_prdata[3:0]     func  fast  setup    8.478  hold    0.301
   scan into the new flops          shift fast  setup   39.422  hold    0.176
   scan out of the new flops        shift fast  setup   39.106  hold    0.115

The new flops see the clock at 2.009 ns (pclk) and 3.759 ns (clk_d2) at the
slow corner, inside their domains' spread. Sign-off gives clock skew 0.194
ns and mean latency 3.575 ns at the top, and power 44.77 mW against 44.76
mW before.

Own checks on the ECO'd top
---------------------------

``make eco-checks`` ran every own check on the ECO'd top, each with its bad
case, into ``build/eco/queue_full/checks`` beside the base checks' folders
(19:41 to 20:24, four threads beside the sign-off run):

.. code-block:: text

   scan: PASS all 8 chains
   scan: PASS every reset net stayed high for all 12207 cycles
   eco: the scan shift failed all three faulty tops
   xcheck: read STATUS 00000000 at 283.10 ns ... read ID 46530002 at 443.10 ns
   xcheck: PASS apb_prdata known in all 26 reads, STATUS bit 3 last read 0
   eco: the X-check failed the top with the synchronizer's input open
   flat: skew check passed
   check: PASS scan: all 2087 flops are scan flops
   eco: the routed top check failed the top with a second cell on a sample net
   loads: PASS 103 input ports, the heaviest 38.8 fF, at most 50 fF
   antenna: the check failed the top without its partition diodes, 50 markers listed
   views: every one of 44 group slacks reads at most 20 ps better in the view
   views: the read-back failed both bad inputs
   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   sdc: the check failed the moved budget, the missing group and the sourced helper
   eco: every check of queue_full passed at 20:24:03

The four-state reset check now reads STATUS back to back from the
``presetn`` release, then ID, then STATUS through the traffic, and fails on
any unknown bit of ``apb_prdata``; STATUS bit 3 was known in every read.
Flat timing of the ECO'd top over the four partitions gives the figures of
release 1.3: setup +0.482 ns (func, slow) and hold +0.049 ns (func and
shift, fast), clock_core skew 0.305 ns over all flops, insertion at most
3.907 ns (clk_d4), and pclk skew 0.048 ns over its 363 flops. The crossing
table of the ECO'd top is ``doc/crossing_table_queue_full.rst``. The
stricter antenna deck found the worst ratio at 199.8, as before. On the
frozen top these checks were not run again in this work; their last run is
release 1.3's, on the same layout.

Attempts that decided something
-------------------------------

* The first edit made bit 1's ID term with an AOI211, which the kit does
  not have; an OR2 into the existing gate's OR input took its place.
* The base finish stage fills the rows before it puts back the rows under
  the partitions. Run on the ECO'd database, which already holds them, it
  put about 4,500 fillers under the partitions. The ECO stage now takes
  those 2,356 rows out before the finish stage, which puts them back after
  the fill as in the base flow.
* The first sign-off probe of ``fsync_top_eco`` failed ``frozen`` twice: the
  23 fillers listed under ``except`` matched no change, since the check
  counts no filler, and the three new flops were changes of the clock tree.
  The fillers left the list and the new sinks joined it, as the plan's
  frozen table says.
* The first whole run of ``fsync_top_eco`` passed every check but
  ``record``, on 5,224 excepted endpoints against the 5,216 copied from the
  top. The sign-off command's ``--record`` renewed the timing counts, and
  the other rows took that run's figures.

Mutants
-------

The mutation check of ``fsync_top_eco`` draws from the patched RTL and runs
the release 1.4 bench. The first whole run, at ``f3966fd``, caught 26 of 30
over all modules and 15 of 20 in control logic. Two survivors were new: 3
(``u_part3.u_ingress.g_dc[5].estimate[6]`` stuck at 0) and 31
(``u_part1.u_peak.g_best[12].kept[40]`` stuck at 1). Written by hand into a
copy of the committed RTL, both fail the committed ``backpressure`` run at
5,558 and 5,559 us, in its five waves at DC_SHIFT 7. The first bench patch
had moved that run to the default DC_SHIFT of 6, because ``presetn`` alone
reloads the default during its copy and the model then leaves samples
undecided, and at 6 neither mutant shows. The second patch (``bd995a4``)
keeps the committed five waves at DC_SHIFT 7 with the full-rate drain and
reads QUEUE_FULL there, then fills the queue for ``rst_n`` alone, restarts
with the default DC_SHIFT, and fills it a third time for ``presetn`` alone
and the 70% drain, with the accepted waves and end counters back. Both
mutants then fail it at 5,558.10 and 5,559.08 us, and each broken copy of
the five new checks still fails. It costs 3.55 ms of simulated time in
``backpressure`` (8.74 to 12.26 ms).

========================= ================== =============== ===============
mutation check            top, release 1.3   ECO, first run  ECO, ``bd995a4``
========================= ================== =============== ===============
all modules               28 of 30           26 of 30        28 of 30
control logic             15 of 20           15 of 20        15 of 20
========================= ================== =============== ===============

The survivors at ``bd995a4`` are those of the top: 8 and 21 over all
modules and 94, 98, 101, 102 and 106 in control, each argued in
``tb/README.rst``. Still lost against the committed bench: the three waves
after the second stall are no longer judged at DC_SHIFT 7, since those
descriptors are the ones that ``rst_n`` drops.

Sign-off report lines
---------------------

.. code-block:: text

   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  bench        14 of 14 items passed, 344 s
           note: the runs took 253 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 1256 s
   PASS  mutants      2 of 2 items passed, 3294 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_top_eco: 32 passed; not applicable: rebuilt, faults
   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/eco/queue_full/handoff

The first whole run of ``fsync_top_eco`` (at ``f3966fd``) ended
``SIGNOFF FAIL ... failed: record`` on ``excepted_endpoints: 5224, recorded
as 5216``; every other check passed. The own checks above ran on that run's
outputs; the second run rebuilt them from the same layout (DEF
``55e3f3f7b101d01b``) with the same figures.

The frozen top
--------------

Its configuration is now split into ``signoff/fsync_top.common.toml``,
shared with the ECO level; the split moves settings and changes none. A
whole run of ``fsync_top`` on the rebuilt release 1.3 top at ``6ff20e7``
gave ``SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt,
faults``, with the committed bench, mutants 28 of 30 and 15 of 20, setup
+1.166 ns, hold +0.101 ns and 44.76 mW, as in release 1.3.

What was not run
----------------

In this work, the own checks on the frozen top were not run again; the
release run at ``bd89f2f`` (:doc:`release_1_4_run`) ran them, and the
whole of ``make signoff``, in a clean clone. The bench's time stays a listed miss: the sign-off command noted
253 s for the ECO's ten runs.

Repair probe
------------

The ECO stage runs no design repair: it chooses reset and scan enable nets
with room for the new loads and holds every touched net to the fanout
limit of 8, and slew and capacitance are judged only by sign-off's
electrical check, which passed. A repair of fanout, slew and capacitance on
every net the ECO joins is therefore not built into the stage, and stays
open. ``make eco-repair-probe`` (``scripts/eco/repair_probe.tcl``,
added after the release run at ``bd89f2f``, which it does not change) reads
the ECO'd top with sign-off's slow parasitics, writes each touched net's
driver, loads and worst slew, and counts what a design repair would change,
over the whole design and limited to the touched nets, without writing the
database. On the ECO'd top of the working checkout
(DEF ``55e3f3f7b101d01b``, the release run's) it gave:

* no slew, capacitance or fanout violator in the whole design before any
  repair, in the functional mode at the slow corner;
* the touched nets' worst slew 0.563 ns, on ``u_egress.queue_full`` (two
  loads, from the egress to the synchronizer beside the register file),
  against the cells' limit of 2.507 ns, and at most 0.374 ns on the rest;
* a design repair of the whole top on this database would add 2,792 cells
  and resize 882, since the repair judges wires by its own estimates (the
  flow's wire models), not by the extracted parasitics. The frozen check
  allows none of that;
* a repair limited to the touched nets (every other net, and every cell
  but the touched nets' drivers, held untouched) would add two buffers
  for slew and resize four of the buffers that drive the reset and scan
  enable nets which took new loads (``rebuffer1495``, ``1801``, ``2249``
  and ``2294``, ``buf_1`` to ``buf_2``), again on its own estimates: on
  sign-off's parasitics those nets' worst slew is 0.374 ns against 2.507 ns.

That limited repair is what the ECO stage lacks. It was not applied here:
it would change the layout that the release run at ``bd89f2f`` signed off,
and the ECO's sign-off level, its own checks and a new release run would
have to follow, about three hours that this work did not have after the
release run. It stays open for the next ECO.

.. code-block:: text

   u_egress.queue_full               u_egress.queue_full$_DFF_PN0_/Q                2  0.563474
   u_regs.u_queue_full_sync.stage_1  u_regs.u_queue_full_sync.stage_1$_DFF_PN0_/Q   2  0.086284
   u_regs.u_queue_full_sync.q        u_regs.u_queue_full_sync.q$_DFF_PN0_/Q         2  0.132266
   net2294                           rebuffer2294/X                                 8  0.373500
   clknet_leaf_24__00545_            clkbuf_leaf_24__00545_/X                       6  0.063996
   a repair of scope design on this database would add 2792 cells and resize 882
   a repair of scope touched on this database would add 2 cells and resize 4
     added load_slew5365 sg13g2_buf_2
     added load_slew5366 sg13g2_buf_1
     resized rebuffer1495 sg13g2_buf_1 to sg13g2_buf_2
     resized rebuffer1801 sg13g2_buf_1 to sg13g2_buf_2
     resized rebuffer2249 sg13g2_buf_1 to sg13g2_buf_2
     resized rebuffer2294 sg13g2_buf_1 to sg13g2_buf_2
