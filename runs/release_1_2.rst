Release 1.2 sign-off run at de4ba62
===================================

This run was ``make signoff`` in a clean clone of commit ``de4ba62`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them. It rebuilt both levels from the RTL, ran the sign-off
command at both levels and every own check, and took 2 hours 54 minutes
(04:58 to 07:52). ``make handoff`` and ``make handoff-case`` followed in the
same checkout, after a pull of the commit that records the run (``3ed1846``,
which changes only documents and records), so that the hand-off carries
release 1.2's notes. This is
the release 1.2 run. Release 1.1 is commit ``f5ad54f``
(:doc:`release_1_1_final`) and release 1.0 is commit ``7442fee``
(:doc:`release_signoff`).

``fsync_part`` gave SIGNOFF PASS with 30 checks and ``fsync_top`` gave
SIGNOFF PASS with 31 checks, ``levels``, ``goals`` and ``record`` among
them. Every own step passed, each bad case failed as expected, and the make
target ended with every step passed. Release 1.2 is signed off.

.. image:: images/top_route_1_2.png
   :width: 480

The routed top's DEF of this run differs from that of a rebuild at
``19955ea`` on this machine, whose layout inputs are those of the first
release 1.2 run (:doc:`release_1_2_attempt`), only by the ``ROW`` lines of
the rows put back under the partitions, which no picture draws. The
pictures committed with that run, ``images/top_route_1_2.png`` and
``images/top_sample_rows_1_2.png``, therefore show this run's cells and
wires.

What release 1.2 changes
------------------------

Release 1.2 keeps release 1.1's RTL, netlists of the partition and
placement, and changes how the sample inputs are timed and buffered:

* The partition counts its sample inputs, in both modes, from the clk_d4
  edge at its own ``clk_d4`` pin (sign-off's budget entries say
  ``against = "pin"``), so its own hold repair builds the delay that covers
  its internal clock latency beside its sample pins, and its timing views
  carry it (commit ``e061e19``). Its placement stayed the same cell for
  cell; 33 hold delay cells and buffers were added (table below). The
  sample hold arc at the partition pin went from +0.68/+0.35 ns to
  -0.97/-0.36 ns (slow/fast corner): the pin now asks the top for no hold
  of its own. The partition keeps release 1.1's 0.15 ns of extra hold
  margin on the samples (minimum input delay -0.15 ns) for the derates on
  the top's clock trunk to each partition, which the partition's own
  sign-off does not see: at the slow corner the late arrival of clk_d4 at
  the partition pins lies 0.24 ns after the early one
  (``make sample-reference``). No run without that margin was made; flat
  timing with it leaves the sample hold given below.
* Each of the 40 sample ports (``smpN_data[7:0]``, ``smpN_valid`` and
  ``smpN_first`` for N = 0 to 3) meets one buffer
  at the top within 20 um of its pin, on two rows put back in the margin
  under the partitions, and no other top cell stands between that buffer
  and the partition pin (commit ``7886a57``). The partition grid's halo
  ends 0.82 um above the upper rail of those rows, so the grid reaches them.
  A load repair on the global routes with 20% margin mends an SRAM output
  that the setup repair had left at 74.5 fF against 64 fF.
* The top writes the sample budgets as the requirements give them, with no
  view latency added: [0, 14] ns in functional mode against the clk_d4
  arrival at each partition's ``clk_d4`` pin, and [0, 10] ns in shift mode
  against the shift clock's mean arrival (commit ``7f26d94``). Flat timing
  and the read-back of the views count from the same reference.
  ``constraints/partition_latency.tcl`` is gone.
* The three ``tool:`` rows and their two early rows left
  ``signoff/pending`` (commit ``23f72bb``).
* The top's finish stage puts rows back at the 589 row heights between the
  sample rows and the band, under each partition (2,356 rows), once fill
  is placed and nothing moves any more, and fails if a cell stands on them
  (commits ``cd73f0b``, ``e343589``). OpenROAD's ``check_placement``, which
  sign-off's placement check runs, counts rows by height from the core's
  foot, and with the sample rows 2,226 um below the band and no row
  between, it stopped with a range error (below). The routed top is the
  same as without them but for the ``ROW`` lines of its DEF.
* The partition's sign-off takes ``patience = 3`` like the top's, since
  on this machine its gate-level runs of the longest test took 970 to
  1,126 s against a 20-minute time-out (commit ``a08b97f``), and
  ``make signoff`` runs each level's checks with 12 jobs while the layout
  keeps its pinned 8 threads.
* ``runs/signoff.csv`` holds the top's new placement and exception figures,
  written by the sign-off command's ``--record`` on the placement and
  exceptions checks (commit ``de4ba62``).

Sign-off report lines, before and after
---------------------------------------

Release 1.1 (:doc:`release_1_1_final`), the top's open items:

.. code-block:: text

   fail port_buffers: 40 ports meet logic with no buffer or pad between: smp0_data[0], smp0_data[1], smp0_data[2], smp0_data[3], smp0_data[4] and 35 more [open: tool: ...]
   fail input_delay/func: smp0_data[0], smp0_data[1], smp0_data[2] and 37 more: [1.437, 15.44] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 14) [open: tool: ...]
   fail input_delay/shift: smp0_data[0], smp0_data[1], smp0_data[2] and 7 more: [-0.1293, 9.871] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 10); ... [open: tool: ...]
   SIGNOFF OPEN fsync_top (not signed off): 29 passed; open: electrical, sdc; not applicable: frozen, rebuilt, faults

The first release 1.2 run at ``23f72bb`` (:doc:`release_1_2_attempt`):

.. code-block:: text

   legal  check_placement gave no verdict; see .../placement/legal.log
          RESULT 1 vector::_M_range_check: __n (which is 606) >= this->size() (which is 101)
   record fail core_area_um2: 1.0169e+07, recorded as 1.4337e+06 (within 2.87e+04)
   record fail excepted_endpoints: 5216, recorded as 5332 (within 0.02)

This run:

.. code-block:: text

   fsync_top placement pass legal: check_placement: clean
   fsync_top electrical pass port_buffers: 0 ports meet logic with no buffer or pad between
   fsync_top sdc pass input_delay/func: holds at 3 corners
   fsync_top sdc pass input_delay/shift: holds at 3 corners
   fsync_top goals pass power_mw: 44.761 (at most 53.2)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults

Before and after
----------------

Release 1.1 figures come from its release run at ``f5ad54f``; release 1.2
figures from this run. Hold is at the fast corner and setup at the slow
corner unless the row says otherwise.

=================================== ========================= =========================
figure                              release 1.1 (f5ad54f)     release 1.2 (this run)
=================================== ========================= =========================
top sign-off verdict                OPEN (3 tool rows),       PASS, 31 checks
                                    29 passed
partition sign-off verdict          PASS, 30 checks           PASS, 30 checks
sample hold at top sign-off, func   +0.174 ns (fast),         +0.283 ns (fast),
                                    +0.529 ns (slow)          +0.837 ns (slow)
sample hold at top sign-off, shift  +0.137 ns (fast)          +0.830 ns (fast)
sample budget at top sign-off       [1.437, 15.44] ns read    [0, 14] ns, passes
                                    against the mean, fails
flat sample hold, func              +0.160 ns (fast)          +0.275 ns (fast),
                                                              +0.823 ns (slow)
flat sample hold, shift             +0.127 ns (fast)          +0.229 ns (fast),
                                                              +0.723 ns (slow)
sample hold in the views            5 to 9 ps under flat      6 to 10 ps under flat
sample port load, slow SPEF         4.7 to 5.1 fF             3.7 to 3.9 fF
heaviest input port load            31.5 fF (clk_core)        38.8 fF (clk_core)
placed cells, partition             29,010                    29,043
placed cells, top                   12,227                    12,375
placed cells, whole design          128,267                   128,547
power, whole design, slow corner    44.72 mW                  44.76 mW (goal 53.2)
partition setup, hold               +0.866, +0.010 ns         +0.886, +0.034 ns
top setup, hold                     +1.218, +0.108 ns         +1.166, +0.101 ns
flat setup, hold, both modes        +0.473, +0.044 ns         +0.482, +0.049 ns
top static IR drop                  0.095%                    0.112%
skew within a domain (clk_core)     0.311 ns                  0.305 ns
insertion, root pin to any flop     4.045 ns                  3.907 ns
crossing skew, partitions and top   0.247 ns, 0.298 ns        0.220 ns, 0.207 ns
views against flat, worst group     17 ps better              12 ps better
antenna ratio across the edge       197.8                     199.8
=================================== ========================= =========================

Sample hold and setup at top sign-off are the worst slack over the
endpoints ``u_partN/smp_*`` in the sign-off command's timing tables
(``timing/MODE/CORNER/sta.tsv``). Release 1.1's were read the same way from
a ``signoff run --only slack`` of its rebuilt layouts on this machine,
which gave its recorded top slack (+1.2182 and +0.10807 ns). In release
1.1 the top read the samples against the partition pins with the view's
latency added to the budget; in release 1.2 the budget is plain and the
partition's delay behind the pin stands in its view.

Cells
-----

``scripts/cell_breakdown.py`` counted the routed DEFs of this run and of
release 1.1's layouts, rebuilt here from a clone of ``f5ad54f`` with the
same thread count (their DEFs have the MD5 digests that the release 1.1
record gives, ``ffffc39a...`` and ``2e5d79f0...``). Its totals equal the
sign-off command's ``placed_cells``.

================================== ============= ============= ======= ======= ========= =========
cells                              partition 1.1 partition 1.2 top 1.1 top 1.2 whole 1.1 whole 1.2
================================== ============= ============= ======= ======= ========= =========
registers (scan flops)             7,610         7,610         2,084   2,084   32,524    32,524
clock gates                        195           195           36      36      816       816
logic from synthesis               13,539        13,539        5,253   5,250   59,409    59,406
buffers and ties from synthesis    0             0             2       2       2         2
logic rebuilt by repair            1             1             7       11      11        15
fanout trees built by location     4,040         4,040         0       0       16,160    16,160
other repair buffers and inverters 606           606           1,683   1,760   4,107     4,184
clock tree buffers                 2,405         2,405         583     559     10,203    10,179
hold delay cells and buffers       383           416           1,302   1,356   2,834     3,020
tie cells                          81            81            617     617     941       941
port buffers                       138           138           162     202     714       754
scan exit latches                  8             8             0       0       32        32
antenna diodes                     4             4             498     498     514       514
total placed                       29,010        29,043        12,227  12,375  128,267   128,547
================================== ============= ============= ======= ======= ========= =========

The new hold delays at the partition's sample inputs add 33 cells to each
partition, 132 in all. The top adds the 40 sample port buffers, 54 hold
cells and 77 other repair buffers, and has 24 fewer clock tree buffers.
The synthesized netlists of both levels are those of release 1.1, byte for
byte; at the top, repair rebuilt 3 more of their logic cells (4 new cells).
The whole design places 128,547 cells, 280 more than release 1.1.

Attempts
--------

These attempts decided something in this job, the failed ones included:

* Partition samples counted from the pin with 2 ns added to the maximum
  moved the partition's timing-driven placement, and global route left
  one gcell edge a track over. The budget of 45% counted against the pin
  left the placement as before, cell for cell.
* Rows under the partitions for the sample buffers: one row beside the
  halo, a TopMetal2 pair over the rows, rows four rows lower, narrower
  channel halos, a shifted TopMetal1 pattern and straps of an existing grid
  in the channels all left the grid cut or stopped pdngen (PDN-0179,
  PSM-0069). Two rows with the halo ending 0.82 um above the upper rail
  gave a whole grid, and sign-off's grid and ir checks passed.
* ``[at_mean_arrival clk_d4]`` at the top returns the bare clock, since
  the only clk_d4 sinks are the partitions, which it leaves out as macros.
  Sign-off's constraint check then passed, but hold failed by 0.283 ns on
  40 endpoints, so the budget names each partition's ``clk_d4`` pin, which
  sign-off lists as the port register.
* A setup buffer 350 um from an SRAM output left 74.5 fF on a 64 fF pin; a
  load repair with 20% margin on the global routes mended it.
* The first release 1.2 run at ``23f72bb`` (:doc:`release_1_2_attempt`):
  partition SIGNOFF PASS, top SIGNOFF FAIL on the placement check's range
  error and on the record row.
* The range error was traced in a scratch OpenROAD session on the routed
  top's DEF. The DEF held rows at 99 heights: the two sample rows at 11.34
  and 15.12 um and the band from 2,245.32 um up. ``check_placement`` keeps
  one entry for each row height and each row's upper edge (101), but
  indexes a cell by its distance from the core's foot in row pitches: a
  band cell lands at 606. With one-site rows added under ``u_part0`` at
  every missing height, the same session gave ``check_placement`` clean.
  Earlier tries without the sample rows, or with the stored core area
  moved back to 18.9 um, had left the core's foot below the gap and so
  failed the same way.
* Rows put back in the floorplan, under each partition and the channel
  above it: pdngen stopped with PDN-0008 (the partition's halo overlaps
  five rows in the channel above each partition).
* Rows put back after the grid, with placement blockages over each
  partition and the channel above it: the layout tool's tie repair then
  found the rows full (``617 pins go on sharing tie cells: their rows are
  full, or -max_utilization is reached``), the timing-driven placement
  added 28.9% of area in buffers at its first repair against 8.4% before,
  and the top placed 13,321 cells against 12,375. Taken back.
* Rows put back in the finish stage, after fill: the routed top is the
  same as before but for the rows, and sign-off's placement check on it
  gave ``pass legal: check_placement: clean``. A scratch run of the finish
  stage with one cell moved into the channel above ``u_part1`` stopped
  with ``flow: FAIL 1 cells stand on the rows put back: _06015_``.
* A run at ``19955ea`` on this machine (a clean clone, stopped during the
  top's sign-off once the fix was found) rebuilt both levels with the same
  DEFs as the first release 1.2 run, and its partition sign-off failed
  ``gatesim``: ``final/test=backpressure: fails from seed3: no verdict
  after 20 minutes``, while the other three start states of that test took
  970 to 1,126 s of CPU each. The partition now takes ``patience = 3``.

Log
---

.. code-block:: text

   signoff: step 1 of 11, layout of both levels, at 04:58:56
   signoff: step 2 of 11, antennas across the partition edge, in the background, at 05:03:16
   signoff: step 3 of 11, floorplan targets on the routed layouts, at 05:03:16
   check: all targets met
   flow: the routed top check failed the top with a second cell on a sample net
   signoff: step 4 of 11, feed points up to date, at 05:03:19
   signoff: step 5 of 11, sign-off of fsync_part, at 05:03:20
   PASS  placement    3 of 3 items passed, 406 s
   PASS  gatesim      20 of 20 items passed, 5086 s
   PASS  mutants      2 of 2 items passed, 5288 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: step 6 of 11, sign-off of fsync_top, at 06:31:37
   PASS  placement    3 of 3 items passed, 31 s
   PASS  gatesim      20 of 20 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 3704 s
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: step 7 of 11, input port loads on sign-off's wires, at 07:33:27
   loads: PASS 103 input ports, the heaviest 38.8 fF, at most 50 fF
   loads: FAIL smp0_data[0] loads the SoC with 140.8 fF, above 50 fF
   loads: FAIL 1 of 103 input ports, see build/checks/loads_case/loads.tsv
   checks: the port load check failed the heavy sample port
   signoff: step 8 of 11, scan shift on the routed netlists, at 07:33:35
   scan: PASS all 8 chains
   checks: the scan shift failed all three faulty partitions
   signoff: step 9 of 11, four-state reset check on the routed netlists, at 07:34:49
   xcheck: PASS no control output unknown after reset
   checks: the X-check failed the partition with a reset removed
   signoff: step 10 of 11, flat timing, clock skew and crossing table, at 07:34:59
   flat: timing check passed
   flat: skew check passed
   flat: crossing table passed
   flat: every script failed its bad inputs with the expected message
   signoff: step 11 of 11, read-back of the top's views, at 07:46:59
   views: every one of 44 group slacks reads at most 20 ps better in the view
   views: the read-back failed both bad inputs
   signoff: waiting for step 2 at 07:52:50
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna fsync_top: FAIL, 674 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed
   signoff: every step passed at 07:52:50

The lines with FAIL are the bad cases of the own checks, each failing as
it should: a sample port loaded with 140.8 fF, faulty partitions in scan
shift, a removed reset in the four-state check, 674 markers on the top
without its partition diodes, and the flat timing, skew and crossing
scripts and the read-back of the views on their bad inputs. The bad case
of the floorplan check puts a second cell on ``u_part0/smp_data[0]``.

Hand-off
--------

.. code-block:: text

   handoff: wrote 28 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/handoff at commit 3ed1846348f0
   handoff: FAIL build/flow/fsync_part/final.def changed after sign-off of fsync_part: run make signoff again
   handoff: FAIL sign-off of fsync_part in build/handoff_cases/failed/fsync_part/report.json says FAIL, not PASS
   handoff: FAIL sign-off of fsync_top in build/handoff_cases/opened/fsync_top/report.json says OPEN on items that are not tool rows: gatesim synth/test=workload
   handoff: the gathering stopped on all three bad inputs

The manifest lists the 28 files with the commit of the checkout; the
layouts, views and sign-off reports in it are those of the run at
``de4ba62``, since ``make handoff`` reran no layout stage. The last four
lines are ``make handoff-case``.
