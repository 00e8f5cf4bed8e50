Release 1.1 sign-off run at f5ad54f
===================================

This run was ``make signoff`` in a clean clone of commit ``f5ad54f`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them. It rebuilt both levels from the RTL, ran the sign-off
command at both levels and every own check, and took 1 hour 43 minutes
(16:01 to 17:44). ``make handoff`` and ``make handoff-case`` followed in the
same checkout. This is the release 1.1 run. The first release 1.1 run, at
``bdaf23f``, is recorded in :doc:`release_1_1`, with the before-and-after
table against release 1.0, power by group and the attempts. Release 1.0 is
commit ``7442fee`` (:doc:`release_signoff`).

``fsync_part`` gave SIGNOFF PASS with 30 checks. ``fsync_top`` gave SIGNOFF
OPEN with 29 checks passed and the electrical and constraint checks open on
the three ``tool:`` rows of ``signoff/pending`` and on nothing else. OPEN is
not a pass: the top is not signed off by the command. Every own step passed,
and the make target ended with every step passed.

.. image:: images/top_route_1_1.png
   :width: 480

The routed top of this run, drawn by the flow's picture step. Its routed
DEFs are those of the first run (below), so the pictures committed with
that run, ``images/top_route_1_1.png`` and ``images/part_route_1_1.png``,
show this run's layouts; this run's own pictures, scaled to the same
width, differ from them only in the PNG header.

What changed since bdaf23f
--------------------------

* The first run's top failed its gate-level runs from the third random start
  state, at 4 ns, on the peak table's chunk-order assertion, before the
  bench's reset had reached the partition's retimed reset. The assertions of
  the partition's RTL (``fsync_part``, ``fsync_peak``, ``fsync_peak_table``
  and ``fsync_history``) now hold from the first reset on, by a flag outside
  synthesis (commit ``c2da63f``; ``tb/README.rst``, section Checks in the RTL
  and random start states). Synthesis of both levels gave the same netlists
  as at ``bdaf23f``, byte for byte, and so did the layout: both routed DEFs
  have the same MD5 digests as those of the first run
  (``ffffc39a...`` partition, ``2e5d79f0...`` top). The GDS files differ
  only in what the writer stamps into them. Every figure of the sign-off
  command, flat timing, skew, the crossing table, the port loads and the
  read-back of the views equals that of the first run, and the sign-off
  command's ``record`` check passed at both levels against
  ``runs/signoff.csv``.
* ``make handoff`` now takes a verdict of OPEN where every open item is a
  ``tool:`` row of the pending list, and writes those rows into
  ``OPEN.csv`` beside the manifest. A verdict of FAIL, or OPEN on any other
  row, still stops it (commit ``f5ad54f``).

Before the run, the changed assertions were seen to arm: in four throw-away
copies of the RTL, each with one module's checks made false, the top's
gate-level runs failed on that module's check from seeds 1, 2 and 3 and from
all ones, after the bench's reset release (777 and 803 ns) or, for
``fsync_history``, whose checks were active in reset before as well, at 4 to
13 ns. ``make ci`` passed on a clean clone of commit ``dcb2ca4`` (the same
sources as ``f5ad54f`` and a note in ``tb/README.rst``) in 2,518 s, with the
mutation check at the top again catching 26 of 30 and 14 of 20 in control.

Log
---

.. code-block:: text

   signoff: step 1 of 11, layout of both levels, at 16:01:38
   signoff: step 2 of 11, antennas across the partition edge, in the background, at 16:03:22
   signoff: step 3 of 11, floorplan targets on the routed layouts, at 16:03:22
   check: all targets met
   check: all targets met
   flow: the routed top check failed the top with a cell on a sample net
   signoff: step 4 of 11, feed points up to date, at 16:03:23
   signoff: step 5 of 11, sign-off of fsync_part, at 16:03:24
   PASS  gatesim      20 of 20 items passed, 2358 s
   PASS  mutants      2 of 2 items passed, 3022 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: step 6 of 11, sign-off of fsync_top, at 16:53:49
   OPEN  electrical   18 of 19 items passed, 47 s
   OPEN  sdc          19 of 21 items passed, 68 s
   PASS  gatesim      20 of 20 items passed, 812 s
   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fsync_top (not signed off): 29 passed; open: electrical, sdc; not applicable: frozen, rebuilt, faults
   signoff: step 7 of 11, input port loads on sign-off's wires, at 17:33:23
   loads: PASS 103 input ports, the heaviest 31.5 fF, at most 50 fF
   checks: the port load check failed the heavy sample port
   signoff: step 8 of 11, scan shift on the routed netlists, at 17:33:27
   scan: PASS all 8 chains
   scan: PASS all 8 chains
   checks: the scan shift failed all three faulty partitions
   signoff: step 9 of 11, four-state reset check on the routed netlists, at 17:34:00
   xcheck: PASS no control output unknown after reset
   signoff: step 10 of 11, flat timing, clock skew and crossing table, at 17:34:03
   flat: timing check passed
   flat: skew check passed
   flat: crossing table passed
   flat: every script failed its bad inputs with the expected message
   signoff: step 11 of 11, read-back of the top's views, at 17:40:22
   views: every one of 44 group slacks reads at most 20 ps better in the view
   views: the read-back failed both bad inputs
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed
   signoff: every step passed at 17:44:34

The open items of the top, as the sign-off command printed them (cut at the
reason, which is the pending row):

.. code-block:: text

   fail port_buffers: 40 ports meet logic with no buffer or pad between: smp0_data[0], smp0_data[1], smp0_data[2], smp0_data[3], smp0_data[4] and 35 more [open: tool: ...]
   fail input_delay/func: smp0_data[0], smp0_data[1], smp0_data[2] and 37 more: [1.437, 15.44] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 14) [open: tool: ...]
   fail input_delay/shift: smp0_data[0], smp0_data[1], smp0_data[2] and 7 more: [-0.1293, 9.871] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 10); ... [open: tool: ...]

The three rows were tried again in this run with the sign-off command at
version 1.6d, and read as in the first run. The command reads each
partition as its Liberty view and so cannot see the capture registers and
the buffers behind the partition's sample pins. Flat timing of both levels
(hold at every sample input at both corners in both modes, +0.160 ns in
functional and +0.127 ns in shift mode), the floorplan check of the routed
layouts (no top cell on a sample net, a buffer within 40 um of every
partition sample input) and ``make port-loads`` stand in for them, and all
passed in this run.

Figures
-------

Equal to the first run (:doc:`release_1_1`), all from this run:

=================================== ============== ==============
figure                              ``fsync_part`` ``fsync_top``
=================================== ============== ==============
setup slack, slow corner            +0.866 ns      +1.218 ns
hold slack                          +0.010 ns      +0.108 ns
power, slow corner, bench workload  10.23 mW       44.72 mW (whole)
placed cells, fill aside            29,010         12,227
synthesized cells                   22,227         7,576
timed endpoints, under an exception 46,466, 15,556 13,077, 5,332
=================================== ============== ==============

Hand-off
--------

``make handoff`` wrote 28 files into ``build/handoff/`` with ``MANIFEST.csv``
and ``OPEN.csv``. Its own bad cases stopped it on a changed layout, on a
failed sign-off and on a sign-off left open on a row that is not a tool row:

.. code-block:: text

   handoff: wrote 28 files, MANIFEST.csv and OPEN.csv (3 open tool rows) into build/handoff at commit f5ad54f35969+changes
   handoff: FAIL build/flow/fsync_part/final.def changed after sign-off of fsync_part: run make signoff again
   handoff: FAIL sign-off of fsync_part in build/handoff_cases/failed/fsync_part/report.json says FAIL, not PASS
   handoff: FAIL sign-off of fsync_top in build/handoff_cases/opened/fsync_top/report.json says OPEN on items that are not tool rows: gatesim synth/test=workload
   handoff: the gathering stopped on all three bad inputs

The commit reads ``+changes`` because the run rewrites
``doc/crossing_table.rst`` with its own commit and parasitics digests. That
page, committed afterwards as ``c6b8f22``, is the one in the hand-off. The
files, as ``MANIFEST.csv`` lists them (digests cut to 12 characters):

.. code-block:: text

   fsync_part/fsync_part.gds            48,756,414  575a4357ae3a  layout flow
   fsync_part/fsync_part.def            47,903,656  f639a7f3022a  layout flow
   fsync_part/fsync_part.odb            75,898,726  56bbc5e132bf  layout flow
   fsync_part/fsync_part.v               4,681,220  34ae74d37ac4  layout flow
   fsync_part/fsync_part.lef                60,648  7a399c5fea91  layout flow
   fsync_part/fsync_part_slow.lib          459,923  01b9742d6056  layout flow
   fsync_part/fsync_part_typ.lib           455,530  17d8f3e8a0a4  layout flow
   fsync_part/fsync_part_fast.lib          455,515  495da2235064  layout flow
   fsync_part/fsync_part_slow.spef      37,630,756  ea1bbfc495f6  sign-off of fsync_part
   fsync_part/fsync_part_fast.spef      37,630,756  34f537ac6da9  sign-off of fsync_part
   fsync_part/fsync_part.func.sdc            3,964  6d0067a72aff  committed constraints
   fsync_part/fsync_part.shift.sdc           2,390  80faa97ae8fa  committed constraints
   fsync_top/fsync_top.gds              71,698,800  7786eb287bbb  layout flow
   fsync_top/fsync_top.def              22,222,277  317470305ed9  layout flow
   fsync_top/fsync_top.odb              36,676,457  fa11e7026bab  layout flow
   fsync_top/fsync_top.v                 1,529,804  fe8a1e75bd2b  layout flow
   fsync_top/fsync_top.lef                  88,222  aacaac3eed5c  layout flow
   fsync_top/fsync_top_slow.lib            671,038  93a59dc79616  layout flow
   fsync_top/fsync_top_typ.lib             675,175  e66be60dcc99  layout flow
   fsync_top/fsync_top_fast.lib            674,800  8bc9053ad372  layout flow
   fsync_top/fsync_top_slow.spef        13,496,240  37c87af90907  sign-off of fsync_top
   fsync_top/fsync_top_fast.spef        13,496,240  2f8ae7e9d353  sign-off of fsync_top
   fsync_top/fsync_top.func.sdc              6,466  142d52fb519e  committed constraints
   fsync_top/fsync_top.shift.sdc             3,670  4b571e6baac8  committed constraints
   doc/interface.rst                        10,854  2873fdeed76a  committed document
   doc/integration.rst                      16,933  c306a6844927  committed document
   doc/clocking.rst                          6,744  417b652a23bc  committed document
   doc/crossing_table.rst                    7,023  28eca3297807  committed document

Failed or not checked
---------------------

* The top is SIGNOFF OPEN, not PASS, on the three ``tool:`` rows above.
* The bench runs took 190 s at the partition and 174 s at the top against
  40 s (``signoff/pending``).
* Not checked: DRC density rules and fill, the SRAMs inside (black boxes to
  DRC and LVS), glitch power, the SFD values against the standard's own
  vectors, timing views of the shift mode, and the four partition instances'
  power apart, since the top counts each at the partition's own figure.
