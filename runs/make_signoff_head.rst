Whole make signoff with the lock compared
=========================================

This run was ``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit
``dcdfaf1`` with an empty build folder, placed beside the locked limits so
that the sign-off command compared them. It rebuilt both levels from the
sources, ran the sign-off command at both levels and every own check, and
passed every step in 1 hour 22 minutes (22:29 to 23:51). The floorplan
check and the scan shift each print one result for the partition and then
one for the top. It signed off the design until the release run at
``7442fee`` (:doc:`release_signoff`), which rebuilt the views and the top.

.. code-block:: text

   signoff: step 1 of 9, layout of both levels, at 22:29:19
   signoff: step 2 of 9, antennas across the partition edge, in the background, at 22:30:32
   signoff: step 3 of 9, floorplan targets on the routed layouts, at 22:30:32
   check: all targets met
   check: all targets met
   signoff: step 4 of 9, feed points up to date, at 22:30:33
   signoff: step 5 of 9, sign-off of fsync_part, at 22:30:34
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2887 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: step 6 of 9, sign-off of fsync_top, at 23:18:44
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: step 7 of 9, scan shift on the routed netlists, at 23:45:45
   scan: PASS all 8 chains
   scan: PASS all 8 chains
   checks: the scan shift failed all three faulty partitions
   signoff: step 8 of 9, four-state reset check on the routed netlists, at 23:46:13
   xcheck: PASS no control output unknown after reset
   checks: the X-check failed the partition with a reset removed
   signoff: step 9 of 9, flat timing, clock skew and crossing table, at 23:46:16
   flat: timing check passed
   flat: skew check passed
   flat: crossing table passed
   flat: every script failed its bad inputs with the expected message
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed
   signoff: every step passed at 23:51:32

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fsync_part``
     - ``fsync_top``
   * - goal ``die_area_um2`` (at most)
     - 2,120,879 (2,120,880)
     - 10,404,643 (10,404,643)
   * - goal ``bench_stream_ksps`` (at least)
     - 
     - 400.03 (400)
   * - cells, buffers and ties aside (at most)
     - 21,623 (26,250; 17,500 planned)
     - 7,336 (21,000; 14,000 planned)
   * - setup slack, slow corner (ns)
     - +1.328
     - +1.180
   * - hold slack, fast corner (ns)
     - +0.098
     - +0.105
   * - static IR drop
     - 0.019%
     - 0.108%
   * - power (mW)
     - 13.68
     - 59.08
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Flat timing of the top over the four partitions, on sign-off's extraction,
gave a worst setup slack of +1.128 ns (func, slow) and a worst hold slack of
+0.071 ns (func and shift, fast). Insertion from the root pin is at most
3.885 ns, the clk_core skew over the whole die is 0.294 ns, and the crossing
skew is at most 0.087 ns in the partitions and 0.244 ns at the top. The
crossing table page was rewritten by this run. The stricter antenna deck
gave the ratios of :doc:`antenna_boundary` (worst 199.7 at the top).

Every figure equals the partition and top rows of ``runs/signoff.csv``,
which the record check compared, and the layouts are those of the earlier
runs, so the worst paths quoted in :doc:`closure` are this run's. The
partition's mutation score rose from 26 and 18 to 27 and 19 with the two
new cases of the ``resets`` run. The top's draw keeps its survivors, for
which the testbench notes give the arguments. One survivor of both draws
(the chunk request held on its entry) still has no test.

Rehearsal
---------

The same target ran first at commit ``1704dd8``, with the new lock but
without the antenna step and the new bench cases, and passed every step
in 1 hour 36 minutes (SIGNOFF PASS with 30 and 31 checks, lock, goals and
record included). That run found nothing to change.

Not covered
-----------

DRC runs without the density rules, which the sign-off command leaves out,
and the SRAMs are black boxes to DRC and LVS. The bench's run time of about
110 s against 40 s stays open in ``signoff/pending``.
