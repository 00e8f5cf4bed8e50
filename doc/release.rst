Release notes
=============

Release 1.1 of Ratlam-FSYNC is commit ``f5ad54f``. One ``make signoff`` in
a clean clone of that commit, with an empty build folder and the locked
limits compared, rebuilt both levels from the RTL (run record "Release 1.1
sign-off run at f5ad54f"). It gave SIGNOFF PASS at ``fsync_part`` and
SIGNOFF OPEN at ``fsync_top``, open on three ``tool:`` rows of the pending
list and on nothing else, and every check of the project's own passed.
``make handoff`` then gathered both levels, with the three rows in its
``OPEN.csv``. OPEN is not a pass: the top of release 1.1 is not signed off
by the sign-off command, and the rows are listed under Pending below. An
earlier run at ``bdaf23f`` built the same netlists and layouts and failed
the top's gate-level runs from one random start state on an assertion that
acted before reset (run record "Release 1.1 sign-off run"); the assertions
now wait for the first reset.

Release 1.0 is commit ``7442fee``. It was signed off with SIGNOFF PASS at
both levels and every own check passing (run record "Release sign-off
run"), and a ``make signoff`` in a clean clone of that commit still
rebuilds it.

Changes since release 1.0
-------------------------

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
  and the SDC of both modes, with a manifest of sizes, SHA-256 digests,
  commit and run, and ``OPEN.csv`` with the rows that sign-off left open
* the specification, the interface description, the one-page clock note,
  the crossing table, the integration notes and the design review

``make handoff`` gathers a level only after sign-off on exactly its files
gave SIGNOFF PASS, or SIGNOFF OPEN on ``tool:`` rows alone. For release 1.1
it gathered 28 files of both levels and the three rows of the top.

Figures
-------

Slack is at the slow corner for setup and the fast corner for hold, in both
modes. Release 1.0 figures come from its release run, release 1.1 figures
from the release 1.1 run.

========================================== ================== ================== ================== ==================
figure                                     ``fsync_part`` 1.0 ``fsync_part`` 1.1 ``fsync_top`` 1.0  ``fsync_top`` 1.1
========================================== ================== ================== ================== ==================
sign-off verdict                           PASS, 30 checks    PASS, 30 checks    PASS, 31 checks    OPEN (3 tool
                                                                                                    rows), 29 passed
setup and hold slack                       +1.328, +0.098 ns  +0.866, +0.010 ns  +1.082, +0.112 ns  +1.218, +0.108 ns
static IR drop                             0.019%             0.016%             0.101%             0.095%
power, slow corner, bench workload         13.68 mW           10.23 mW           59.08 mW           44.72 mW
placed cells, fill and SRAMs aside         31,275             29,010             12,410             12,227
cells, buffers and ties aside              21,623             21,345             7,336              7,381
die area                                   2,120,879 um2      2,120,879 um2      10,404,643 um2     10,404,643 um2
mutants caught, all and control            27/30, 19/20       28/30, 19/20       27/30, 16/20       26/30, 14/20
line and branch coverage                   100%, 100%         100%, 100%         100%, 100%         100%, 100%
========================================== ================== ================== ================== ==================

Flat timing of the top over the four partitions gave +0.473 ns of setup and
+0.044 ns of hold slack in release 1.1 (+1.040 and +0.071 ns in release
1.0), and +0.160 ns (functional) and +0.127 ns (shift) of hold at the
sample inputs at the fast corner. Insertion from the root pin is at most
4.045 ns, skew within a domain at most 0.311 ns and the skew at the
crossing flops at most 0.298 ns, against limits of 5.1 and 0.6 ns. Every
input port loads the SoC with at most 31.5 fF (744 fF in release 1.0), and
the samples with 4.7 to 5.1 fF. The read-back of the top's views reads no
port group more than 17 ps better than flat timing. The stricter antenna
deck found no ratio over 200 across the partition edge (worst 197.8). The
stream throughput is 400.03 ksps against 400, and a decision takes 16 core
cycles against 20.

Pending
-------

============================== ============================================================
item                           reason
============================== ============================================================
sample budgets and port        Sign-off reads the partitions as Liberty views, so it reads
buffers (three ``tool:``       the sample budgets against the partition pins in both modes
rows)                          and the straight sample nets as ports without a buffer. Flat
                               timing, the floorplan check and ``make port-loads`` stand in,
                               and passed. These rows make the top SIGNOFF OPEN.
bench run time                 The ten bench runs took 190 s at the partition and 174 s at
                               the top against 40 s. About 816 gated clocks are scheduled
                               by the simulator, and the specified dead time sets a floor
                               of 21.6 ms of simulated time.
mutants without a test         Three survivors at the top have no test, because the
                               testbench is locked: the partition's chunk request held on
                               its entry, bit 7 of the threshold copy inverted in the
                               partition's configuration compare (new code of release 1.1),
                               and the egress queue read issued beside a push.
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
* the registers and buffers behind the partition pins in the top's own
  sign-off, which reads the partitions as views. Flat timing covers them.
