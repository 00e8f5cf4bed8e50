Release notes
=============

Release 1.5 of Ratlam-FSYNC is commit ``b15b1cc``. It has the function of
release 1.4. Its partition constraints no longer set a hold-only clock
uncertainty on the history SRAMs' clock pins, which had replaced the
clocks' setup uncertainty there, so every setup check at those SRAMs'
inputs now takes 0.26 ns as the specification asks. The partition is laid
out again, the top is laid out against its new views, and the release 1.4
ECO is applied to that top. One ``make signoff`` in a clean clone of that
commit, with an empty build folder and the locked limits compared, gave
SIGNOFF PASS at ``fsync_part``, at the frozen ``fsync_top`` and at
``fsync_top_eco``, with every check of the project's own passing on both
tops (run record "Release 1.5: SRAM input uncertainty restored"). ``make
handoff`` and ``make eco-handoff`` then gathered 33 files each with no open
row. The top that ships is the ECO'd top.

Changes since release 1.4
-------------------------

Constraints
   The partition's SRAM inputs take the clocks' 0.26 ns setup and 0.05 ns
   hold uncertainty. ``make uncertainty-check`` holds every SRAM input of
   both levels in both modes to the limits' uncertainty, in CI and in
   ``make signoff``. The synthesized netlists are those of release 1.4.

Layout
   Partition setup and hold slack are +0.860 and +0.034 ns (+0.886 and
   +0.034 ns in release 1.4), with 29,035 placed cells (29,043). The top
   gives +1.311 and +0.097 ns (+1.166 and +0.101 ns), the ECO'd top the
   same, and the whole design 44.67 mW (44.76 mW). Flat hold is +0.015 ns
   (+0.049 ns), on the path into SRAM B's ``A_DIN[6]``. The pins and the
   LEF pin shapes are unchanged.

ECO
   When every leaf that clocks the STATUS synchronizers is full, the ECO
   stage hangs the new synchronizer flops on the nearest leaf of the same
   ungated pclk branch with room. On the release 1.4 top it gives the same
   layout as before.

Release 1.4 of Ratlam-FSYNC is commit ``bd89f2f``. It adds STATUS bit 3
QUEUE_FULL and moves ID to 0x4653_0002, as a functional ECO on the routed
top of release 1.3 that leaves the partitions untouched (run record
"Release 1.4 ECO runs"). One ``make signoff`` in a clean clone of that
commit, with an empty build folder and the locked limits compared, rebuilt
release 1.3 of both levels with its digests, built the ECO, and gave
SIGNOFF PASS at ``fsync_part``, at the frozen ``fsync_top`` and at
``fsync_top_eco``, with every check of the project's own passing on both
tops (run record "Release 1.4 sign-off run at bd89f2f"). ``make handoff``
and ``make eco-handoff`` then gathered 33 files each with no open row. The
top that ships is the ECO'd top.

Changes since release 1.3
-------------------------

Function
   STATUS bit 3 QUEUE_FULL is 1 while the queue's SRAM holds 64
   descriptors, through a clk_d2 register and a two-flop synchronizer
   into pclk. ID is 0x4653_0002, bits 15:0 the revision. The specification
   now says that the queue refuses whenever its SRAM holds 64 (65 or 66
   held in all) and that every STATUS bit reads 0 in the first two
   back-to-back reads after ``presetn`` alone.

ECO
   The committed RTL, bench, model, constraints and flow of release 1.3
   stay as they are, and ``make`` still rebuilds release 1.3 with its
   digests. ``make eco`` applies ``eco/queue_full/`` to a copy, synthesizes
   it as the reference for equivalence, and edits the routed top with
   ``flow/fsync_top/eco.tcl``: three scan flops and four gates added, one
   gate removed, no cell moved, 30 nets rerouted. It is signed off as
   ``fsync_top_eco``, with the same worst slack and power as the top. The
   stage repairs no slew or capacitance on the nets it joins; sign-off's
   electrical check passed on them (run record "Release 1.4 ECO runs",
   section Repair probe).

Bench
   The release 1.4 bench is a patch of the committed one with six new
   checks of ID and STATUS. Its mutation check catches 28 of 30 and 15 of
   20 in control, as the top's does.

Release 1.3 is commit ``71f69dc``, release 1.2 is ``de4ba62``, release 1.1
is ``f5ad54f`` and release 1.0 is ``7442fee``.

Release 1.3 of Ratlam-FSYNC is commit ``71f69dc``. One ``make signoff`` in
a clean clone of that commit, with an empty build folder and the locked
limits compared, rebuilt both levels from the RTL with the same netlists
and DEFs as release 1.2 (run record "Release 1.3 sign-off run at
71f69dc"). It gave SIGNOFF PASS at ``fsync_part`` and at ``fsync_top``, and
every check of the project's own passed. ``make handoff`` then gathered
both levels with no open row. Release 1.2 is commit ``de4ba62``.

Changes since release 1.2
-------------------------

The RTL, constraints, layout scripts and layouts are those of release 1.2,
and so is every timing, power and cell figure.

Bench
   ``overlap`` holds a chunk request on its entry until the grant,
   ``resets`` changes THRESHOLD bit 7 alone in reset and in mid-traffic,
   and ``backpressure`` drains a full descriptor queue at 70% ``dsc_ready``.
   The mutation checks now catch 28 of 30 and 15 of 20 in control at the
   top, and 28 of 30 and 20 of 20 at the partition.

Hand-off constraints
   The hand-off holds a plain SDC for each level, mode and corner, written
   by the timer from the signed-off layout with the reference pins and
   budgets resolved. ``make handoff-sdc`` checks that it gives the same
   worst slack in every path group as the committed constraints.

CI
   ``make ci`` runs the top's function checks beside the other steps.

Release 1.2 is commit ``de4ba62``. One ``make signoff`` in
a clean clone of that commit, with an empty build folder and the locked
limits compared, rebuilt both levels from the RTL (run record "Release 1.2
sign-off run at de4ba62"). It gave SIGNOFF PASS at ``fsync_part`` and at
``fsync_top``, and every check of the project's own passed. ``make
handoff`` then gathered both levels with no open row.

Release 1.1 is commit ``f5ad54f`` (SIGNOFF PASS at ``fsync_part``, SIGNOFF
OPEN at ``fsync_top`` on three ``tool:`` rows; run record "Release 1.1
sign-off run at f5ad54f"), and release 1.0 is commit ``7442fee`` (SIGNOFF
PASS at both levels; run record "Release sign-off run"). Both are commits
whose ``make signoff`` rebuilds them from the committed files. Release 1.1's
layouts were rebuilt on this machine during release 1.2's work and gave the
DEFs of its record; release 1.0 was not rebuilt then.

Changes since release 1.1
-------------------------

The RTL, the synthesized netlists and the interface are unchanged, and so
are the die, the partition row, the pins and the partitions' placement. The
top's core now reaches two rows lower, for the sample port buffers.

Sample budgets
   The partition counts its sample inputs, in both modes, from the clk_d4
   edge at its own ``clk_d4`` pin, so that its hold repair builds the delay
   that covers its internal clock latency beside the sample pins (33 delay
   cells and buffers in each partition) and its timing views carry it. The
   top writes the budgets as the interface gives them: [0, 14] ns in
   functional mode against the clk_d4 arrival at the partitions' ``clk_d4``
   pins and [0, 10] ns in shift mode against the shift clock. That reference
   lies about 1.4 ns ahead of the capture registers that release 1.1 counted
   from, so a sample may change that much earlier, which gives the SoC more
   hold margin against its own skew; the integration notes give its delay
   behind the ``clk_core`` pin.

Sample port buffers
   Each of the 40 sample ports meets one buffer within 20 um of its pin, on
   two rows under the partitions, and no other cell stands between that
   buffer and the partition pin. The sample ports load the SoC with
   3.7 to 3.9 fF (4.7 to 5.1 fF in release 1.1).

Rows
   The top's finish stage puts rows back under the partitions at the row
   heights between the sample rows and the band, once nothing moves any
   more, and fails if a cell stands on them, so that OpenROAD's
   ``check_placement`` can index every row height.

Sign-off
   The three ``tool:`` rows of release 1.1 are gone: the top's sign-off reads
   the sample budgets and the sample port buffers as passing. The
   partition's sign-off takes ``patience = 3`` like the top's, and ``make
   signoff`` runs each level's checks with 12 jobs.

Checks
   ``make layout-check`` holds one buffer within 20 um of each sample port,
   with nothing else on the net, and still a buffer or delay cell within
   40 um of every partition sample input; its bad case is a second top cell
   on a sample net. ``make sample-reference`` gives the clk_d4 arrival at
   the partition pins behind the root pin, in both modes at both corners.

Changes in release 1.1, since release 1.0
-----------------------------------------

Sample inputs
   The top counts the sample budgets from the clk_d4 arrival at the capture
   registers inside the partitions, in both modes, in place of the clk_d4
   edge at the pin. Each sample port is wired straight to its partition pin
   with no cell on the net, so the port carries about 20 um of wire in place
   of 3.2 to 3.4 mm and four or five hold cells. The partition keeps 0.15 ns
   of hold margin of its own on the sample inputs (minimum input delay
   -0.15 ns), for the derates on the top's unshared clock trunk, and each
   partition sample input meets its buffer beside the pin. The
   request in the integration notes for 0.15 ns of extra hold margin at
   the sample inputs is withdrawn.

Input ports
   Every input port is buffered beside its pin, ``test_mode`` included, and
   ``make port-loads`` holds every input port to 50 fF on sign-off's slow
   SPEF.

Power
   The partition's pipelines, counters and configuration copies and two
   capture registers at the top are clock gated in the RTL. The partition's
   layout keeps only the buffers that a limit or a path needs. The top's
   sign-off has a goal of at most 53.2 mW for the whole design.

SRAM hold
   The partition's SRAM clock pins take 0.12 ns of hold uncertainty in
   place of 0.05 ns, because flat timing reads the kit's copy of the SRAM
   Liberty, which reads 0.031 ns less hold margin on the write inputs than
   the platform's copy that the flow and sign-off read.

Assertions
   The partition's RTL assertions hold from the first reset on, by a flag
   that synthesis does not read. The synthesized netlists are unchanged.

Checks
   Flat timing reports the sample inputs on their own. ``make
   layout-check`` checks the straight sample nets and the buffer beside
   every partition sample input, with ``make layout-check-case``. ``make
   port-loads`` and ``port-loads-case`` check the input loads, and ``make
   power-breakdown`` splits sign-off's power by cell group. ``make signoff``
   runs all of them and the read-back of the top's views. ``make handoff``
   takes a verdict of OPEN where every open item is a ``tool:`` row, and
   lists those rows in ``OPEN.csv``.

The interface, the register map and the floorplan are unchanged. The sample
pins stand where they did, and 97 pins of the west and north edges moved
within their groups (the integration notes give the new positions).

Contents
--------

* the RTL of both levels with its model and the self-checking testbench of
  ten runs
* the constraints of the functional and the shift mode for both levels
* the synthesis and layout scripts, which rebuild every result from the
  committed files with ``make``
* the hand-off, which ``make handoff`` gathers into ``build/handoff/``: for
  each level the GDS (the top merged with the partitions), DEF and
  database, the routed netlist, the LEF abstract, Liberty at the slow,
  typical and fast corners, sign-off's SPEF at the slow and fast corners
  and a plain SDC of each mode at the slow and fast corners, written by
  the timer from the signed-off layout, with a manifest of sizes, SHA-256 digests,
  commit and run, and ``OPEN.csv`` with the rows that sign-off left open
* the specification, the interface description, the one-page clock note,
  the crossing table, the integration notes and the design review

``make handoff`` gathers a level only after sign-off on exactly its files
gave SIGNOFF PASS, or SIGNOFF OPEN on ``tool:`` rows alone. For release 1.3
it gathered 33 files with an empty ``OPEN.csv``; for release 1.2
it gathered 28 files, the four notes among them, with an empty
``OPEN.csv`` (28 files and the top's three rows for release 1.1).

Figures
-------

Slack is at the slow corner for setup and the fast corner for hold, in both
modes. Release 1.0 figures come from its release run, release 1.1 figures
from the release 1.1 run, and release 1.2 figures from the release 1.2 run.

==================================== ============= ============= ============= ============= ============= =============
figure                               part 1.0      part 1.1      part 1.2      top 1.0       top 1.1       top 1.2
==================================== ============= ============= ============= ============= ============= =============
sign-off verdict                     PASS, 30      PASS, 30      PASS, 30      PASS, 31      OPEN, 3 tool  PASS, 31
                                                                                             rows
setup slack                          +1.328 ns     +0.866 ns     +0.886 ns     +1.082 ns     +1.218 ns     +1.166 ns
hold slack                           +0.098 ns     +0.010 ns     +0.034 ns     +0.112 ns     +0.108 ns     +0.101 ns
static IR drop                       0.019%        0.016%        0.016%        0.101%        0.095%        0.112%
power, slow corner, bench workload   13.68 mW      10.23 mW      10.24 mW      59.08 mW      44.72 mW      44.76 mW
placed cells, fill and SRAMs aside   31,275        29,010        29,043        12,410        12,227        12,375
die area (um2)                       2,120,879     2,120,879     2,120,879     10,404,643    10,404,643    10,404,643
mutants caught, all                  27/30         28/30         28/30         27/30         26/30         26/30
mutants caught, control              19/20         19/20         19/20         16/20         14/20         14/20
line and branch coverage             100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%
==================================== ============= ============= ============= ============= ============= =============

The top's power is that of the whole design. Flat timing of the top over
the four partitions gave +0.482 ns of setup and +0.049 ns of hold slack in
release 1.2 (+0.473 and +0.044 ns in release 1.1, +1.040 and +0.071 ns in
release 1.0), and +0.275 ns (functional) and +0.229 ns (shift) of hold at
the sample inputs at the fast corner (+0.160 and +0.127 ns in release 1.1).
Insertion from the root pin is at most 3.907 ns, skew within a domain at
most 0.305 ns and the skew at the crossing flops at most 0.220 ns, against
limits of 5.1 and 0.6 ns. Every input port loads the SoC with at most
38.8 fF (744 fF in release 1.0), and the samples with 3.7 to 3.9 fF. The
read-back of the top's views reads no port group more than 12 ps better
than flat timing. The stricter antenna deck found no ratio over 200 across
the partition edge (worst 199.8). The stream throughput is 400.03 ksps
against 400, and a decision takes 16 core cycles against 20.

Pending
-------

============================== ============================================================
item                           reason
============================== ============================================================
bench run time                 The ten bench runs took 549 s at the partition and 335 s at
                               the top in the release 1.3 run on a loaded machine, and 227
                               to 267 s in the CI runs at ``7a6d64d`` on an idle one,
                               against 40 s. About 816 gated
                               clocks are scheduled by the simulator, and the specified dead
                               time sets a floor of 21.6 ms of simulated time. The sign-off
                               command notes it and passes.
CI time                        ``make ci`` took 5,293 s serial and 5,499 s in two lanes on
                               seven shared cores against 20 minutes; the top's mutant
                               check is the critical path. After the release, with that
                               check alone in its lane (``7a6d64d``), it took 1,555 s on
                               an idle machine with 15 cores and 2,774 s with seven
                               (run record "CI time, serial and in two lanes", section
                               On an idle machine).
============================== ============================================================

Not checked
-----------

* DRC density rules, which the sign-off command leaves out, and metal fill,
  which neither level draws. Both are left to the SoC.
* the SRAMs inside, which DRC and LVS take as black boxes
* glitch power, since the activity comes from a simulation without cell
  delays
* the SFD values and code generators against the standard's own vectors,
  because they were typed in without a copy of the standard. The bench
  checks the RTL against the model.
* timing views of the shift mode, which are not written, and budgets on
  ``rst_n`` and ``presetn``, which only a maximum delay bounds
* the delay cells and registers behind the partition pins in the top's own
  sign-off, which reads the partitions as views. The partition's sign-off
  and flat timing cover them.
