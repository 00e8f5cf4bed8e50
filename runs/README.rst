Runs
====

Each row is a run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty, and hold at
the fast corner, unless the record says otherwise. Placement figures use
estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - area (um2)
     - record
   * - first synthesis, 64 streams
     - ``fsync_part``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 746,178
     - :doc:`synthesis_first`
   * - first synthesis
     - ``fsync_top``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 175,673
     - :doc:`synthesis_first`
   * - partition clock trees and routing, 48 streams with gates
     - ``fsync_part``
     - GDS
     - 1.208
     - 0
     - 0.073
     - 0
     - 0
     - 724,350 (cells)
     - :doc:`part_route`
   * - top clock trunks and routing
     - ``fsync_top``
     - GDS
     - 0.795
     - 0
     - 0.084
     - 0
     - 0
     - 
     - :doc:`top_route`
   * - first whole sign-off of the partition
     - ``fsync_part``
     - sign-off
     - 1.404
     - 0
     - 0.064
     - 0
     - 0 (DRC clean)
     - 724,350 (cells)
     - :doc:`part_signoff_first`
   * - second whole sign-off of the partition (gate-level runs fail from all ones)
     - ``fsync_part``
     - sign-off
     - 1.404
     - 0
     - 0.064
     - 0
     - 0 (DRC clean)
     - 724,350 (cells)
     - :doc:`part_signoff_second`
   * - first flat timing, after its fixes (flow extraction)
     - both, flat
     - GDS
     - 1.167
     - 0
     - 0.081 (shift, fast)
     - 0
     - 
     - 
     - :doc:`flat_first`
   * - first sign-off checks of the top, after their fixes
     - ``fsync_top``
     - GDS
     - 1.180
     - 0
     - 0.105
     - 0
     - 
     - 238,530 (cells)
     - :doc:`top_signoff_probe`
   * - partition sign-off that passed
     - ``fsync_part``
     - sign-off
     - 1.328
     - 0
     - 0.098
     - 0
     - 0 (DRC clean)
     - 725,892 (cells)
     - :doc:`part_signoff_pass`
   * - top sign-off
     - ``fsync_top``
     - sign-off
     - 1.180
     - 0
     - 0.105
     - 0
     - 0 (DRC clean)
     - 238,526 (cells)
     - :doc:`top_signoff`
   * - first make signoff from a clean clone (top record row missing at that commit)
     - both
     - sign-off
     - 1.180 (top), 1.328 (partition)
     - 0
     - 0.105 (top), 0.098 (partition)
     - 0
     - 0 (DRC clean)
     - 
     - :doc:`make_signoff_first`
   * - antennas across the partition edge, stricter deck, with its bad case
     - both
     - GDS
     - 
     - 
     - 
     - 
     - 0 antenna markers (bad case 514)
     - 
     - :doc:`antenna_boundary`
   * - whole make signoff with the lock compared, at dcdfaf1
     - both
     - sign-off
     - 1.180 (top), 1.328 (partition)
     - 0
     - 0.105 (top), 0.098 (partition)
     - 0
     - 0 (DRC clean)
     - 238,526 (top cells), 725,892 (partition cells)
     - :doc:`make_signoff_head`
   * - release sign-off, views on OpenROAD's extraction and the top relaid (release 1.0)
     - both
     - sign-off
     - 1.082 (top), 1.328 (partition)
     - 0
     - 0.112 (top), 0.098 (partition)
     - 0
     - 0 (DRC clean)
     - 236,561 (top cells), 725,892 (partition cells)
     - :doc:`release_signoff`
   * - read-back of the top's views against flat timing
     - ``fsync_top``
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`view_readback`
   * - power of release 1.0 by cell group, from the release run
     - both
     - sign-off (release run read again)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`power_release_1_0`
   * - the clock gate cell, its bar and its views, on the release run
     - both
     - sign-off (release run read again)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`clock_gate_cell`
   * - first release 1.1 sign-off at bdaf23f: samples wired straight, ports buffered, clock gating for power (top FAIL on gate-level runs from one start state)
     - both
     - sign-off
     - 1.218 (top), 0.866 (partition)
     - 0
     - 0.108 (top), 0.010 (partition)
     - 0
     - 0 (DRC clean)
     - 234,161 (top cells), 740,698 (partition cells)
     - :doc:`release_1_1`
   * - release 1.1 sign-off at f5ad54f: partition assertions wait for the first reset, same netlists and layouts (partition PASS, top OPEN on three tool rows), hand-off gathered
     - both
     - sign-off
     - 1.218 (top), 0.866 (partition)
     - 0
     - 0.108 (top), 0.010 (partition)
     - 0
     - 0 (DRC clean)
     - 234,161 (top cells), 740,698 (partition cells)
     - :doc:`release_1_1_final`
   * - first release 1.2 sign-off at 23f72bb: sample budgets from the partition pins, a buffer at every sample port (partition PASS, top FAIL on the placement check's range error and the record row)
     - both
     - sign-off
     - 1.166 (top), 0.886 (partition)
     - 0
     - 0.101 (top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - 236,815 (top cells), 741,222 (partition cells)
     - :doc:`release_1_2_attempt`
   * - release 1.2 sign-off at de4ba62: rows put back under the partitions for the placement check, same routed layouts (PASS at both levels), hand-off gathered
     - both
     - sign-off
     - 1.166 (top), 0.886 (partition)
     - 0
     - 0.101 (top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - 236,815 (top cells), 741,222 (partition cells)
     - :doc:`release_1_2`
   * - release 1.3 sign-off at 71f69dc: three bench cases for the former mutant misses (top 28/30 and 15/20, partition 28/30 and 20/20), same netlists and DEFs as 1.2 (PASS at both levels), hand-off with checked plain SDCs
     - both
     - sign-off
     - 1.166 (top), 0.886 (partition)
     - 0
     - 0.101 (top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - 236,815 (top cells), 741,222 (partition cells)
     - :doc:`release_1_3`
   * - CI time on 7 cores: serial ``make ci`` at 7f0f746 in 5,293 s, of which the top's mutant check 4,784 s, and in two lanes at 71dda24 in 5,499 s under about twice the load, the top lane the critical path; the second lane took 1,147 s
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
   * - CI time on an idle machine: two lanes at d50f175 in 2,850 s and with the top's mutant check alone in the first lane at 7a6d64d in 2,774 s, both on 7 cores side by side; 1,555 s at 7a6d64d on 15 cores, the mutant check the critical path
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
   * - release 1.4 ECO at bd995a4: queue-full status and ID revision 2 by an ECO on the routed 1.3 top (7 cells added, 1 removed, 0 moved, 30 nets rerouted); fsync_top_eco SIGNOFF PASS with mutants 28/30 and 15/20, fsync_part PASS, own checks on the ECO'd top passed, hand-off of 33 files; not the clean-clone release run
     - both
     - sign-off
     - 1.166 (top), 0.886 (partition)
     - 0
     - 0.101 (top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - 237,035 (top cells), 741,222 (partition cells)
     - :doc:`release_1_4`
   * - CI time with the ECO level's function checks in the second lane: 2,718 s at ee4b74a on 7 cores, the second lane ending 1,184 s before the mutant check
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
   * - release 1.4 sign-off at bd89f2f: one make signoff in a clean clone, SIGNOFF PASS at fsync_part (30), fsync_top (31) and fsync_top_eco (32), every own step passing, same netlists and DEFs as the working checkout's runs, both hand-offs with no open row
     - both
     - sign-off
     - 1.166 (top and ECO'd top), 0.886 (partition)
     - 0
     - 0.101 (top and ECO'd top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - about 237,040 (ECO'd top cells), about 741,220 (partition cells)
     - :doc:`release_1_4_run`
   * - CI run of 5040af5: every step passed but the ECO step, whose bench patch no longer applied (mended in bd89f2f); 1,571 s on the mutant lane
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
   * - CI time at 9457f8e with the ECO step passing: 1,823 s on 15 idle cores, the second lane ending 642 s before the mutant check
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
   * - release 1.5 layouts in the working checkout at dd87937: partition without the SRAM pin uncertainty, top against its views; the ECO stage first stopped on full STATUS synchronizer leaves, then passed with the nearest leaf of the branch; sign-off figures renewed with --record
     - both
     - sign-off (some checks)
     - 1.311 (top and ECO'd top), 0.860 (partition)
     - 0
     - 0.097 (top and ECO'd top), 0.034 (partition)
     - 0
     - 0
     - 234,010 (top cells), 740,662 (partition cells)
     - :doc:`release_1_5`
   * - release 1.5 sign-off at b15b1cc: one make signoff in a clean clone, SIGNOFF PASS at fsync_part (30), fsync_top (31) and fsync_top_eco (32), every own step passing, make uncertainty-check among them
     - both
     - sign-off
     - 1.311 (top and ECO'd top), 0.860 (partition)
     - 0
     - 0.097 (top and ECO'd top), 0.034 (partition)
     - 0
     - 0 (DRC clean)
     - 234,230 (ECO'd top cells), 740,662 (partition cells)
     - :doc:`release_1_5`
   * - CI at b8fd348 with the SRAM uncertainty check: passed in 3,091 s on 8 cores beside the release 1.5 run's own checks
     - both
     - global placement (CI)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`ci_time`
