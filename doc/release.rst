Release 1.0
===========

Release 1.0 of Ratlam-FSYNC is commit ``7442fee``. One ``make signoff``
in a clean clone of that commit, with an empty build folder and the locked
limits compared, rebuilt both levels from the RTL and gave SIGNOFF PASS at
``fsync_part`` and at ``fsync_top``, and every check of the project's own
passed in the same run (run record "Release sign-off run"). Later commits
change documents and run records, the hand-off's gathering and its bad
case, and the CI's check for OpenROAD, none of which the layout or the
sign-off steps read.

Contents
--------

* the RTL of both levels, frozen, with its model and the self-checking
  testbench of ten runs
* the constraints of the functional and the shift mode for both levels
* the synthesis and layout scripts, which rebuild every result from the
  committed files with ``make``
* the hand-off, which ``make handoff`` gathers into ``build/handoff/`` once
  sign-off has passed: for each level the GDS (the top merged with the
  partitions), DEF and database, the routed netlist, the LEF abstract,
  Liberty at the slow, typical and fast corners, sign-off's SPEF at the slow
  and fast corners and the SDC of both modes, with a manifest of sizes,
  SHA-256 digests, commit and run
* the specification, the interface description, the one-page clock note,
  the crossing table, the integration notes and the design review

Figures
-------

The figures come from the release run. Slack is at the slow corner for
setup and the fast corner for hold, in both modes.

========================================== ================== ==================
figure                                     ``fsync_part``     ``fsync_top``
========================================== ================== ==================
sign-off verdict                           PASS, 30 checks    PASS, 31 checks
setup and hold slack                       +1.328, +0.098 ns  +1.082, +0.112 ns
static IR drop                             0.019%             0.101%
power, slow corner, bench workload         13.68 mW           59.08 mW
cells, buffers and ties aside              21,623             7,336
die area                                   2,120,879 um2      10,404,643 um2
mutants caught, all and control            27/30, 19/20       27/30, 16/20
line and branch coverage                   100%, 100%         100%, 100%
========================================== ================== ==================

Flat timing of the top over the four partitions gave +1.040 ns of setup and
+0.071 ns of hold slack. Insertion from the root pin is at most 3.960 ns,
skew within a domain at most 0.258 ns and the skew at the crossing flops at
most 0.251 ns, against limits of 5.1 and 0.6 ns. The stricter antenna deck
found no ratio over 200 across the partition edge. The stream throughput is
400.03 ksps against 400, and a decision takes 16 core cycles against 20.

Pending
-------

============================== ============================================================
item                           reason
============================== ============================================================
bench run time                 The ten bench runs take 99 to 112 s against 40 s. About 530
                               gated clocks, which the specification's clock gating asks
                               for, are scheduled by the simulator, and the specified dead
                               time sets a floor of 21.6 ms of simulated time. Three
                               attempts missed (``signoff/pending``).
sample hold in the top's view  The read-back of the top's views reads sample hold 43 to
                               122 ps better than flat timing, over the 20 ps allowed,
                               because each sample port drives about 3 mm of wire to the
                               hold delay cells above the partitions. The integration notes
                               ask for 0.15 ns of extra hold margin there.
chunk-request mutant           One mutant of both draws survives without a test. It shows
                               only when a PHR also hits as a second SFD 24 symbols later,
                               which no run sends yet.
============================== ============================================================

Not checked
-----------

* DRC density rules, which the sign-off command leaves out, and metal fill,
  which neither level draws; both are left to the SoC
* the SRAMs inside, which DRC and LVS take as black boxes
* glitch power, since the activity comes from a simulation without cell
  delays
* the SFD values and code generators against the standard's own vectors,
  because they were typed in without a copy of the standard; the bench
  checks the RTL against the model
* timing views of the shift mode, which are not written, and budgets on
  ``rst_n`` and ``presetn``, which only a maximum delay bounds
