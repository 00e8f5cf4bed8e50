Release sign-off run
====================

This run was ``make signoff SIGNOFF_JOBS=8`` in a clean clone of commit
``7442fee`` with an empty build folder, placed beside the locked limits so
that the sign-off command compared them. It rebuilt both levels from the
RTL, ran the sign-off command at both levels and every own check, and
passed every step in 1 hour 21 minutes (02:25 to 03:46). Commit ``7442fee``
is release 1.0, and this is the run that signs it off. Commits after it
change documents and run records, the hand-off's gathering and its bad
case, and the CI's check for OpenROAD on the machine, none of which the
layout or the sign-off steps read.

Since the counted run at ``dcdfaf1`` (:doc:`make_signoff_head`), the views
of both levels are timed on OpenROAD's extraction of the routed DEF, one
copy a corner, and the top writes its own LEF and Liberty views. The
partition's layout came out the same, byte for byte in its DEF, but its
views changed, so the top was laid out again against them. Flat timing now
judges the register file's ``pclk`` as a domain of its own.

.. code-block:: text

   signoff: step 1 of 9, layout of both levels, at 02:25:03
   signoff: step 2 of 9, antennas across the partition edge, in the background, at 02:26:48
   signoff: step 3 of 9, floorplan targets on the routed layouts, at 02:26:48
   check: all targets met
   check: all targets met
   signoff: step 4 of 9, feed points up to date, at 02:26:49
   signoff: step 5 of 9, sign-off of fsync_part, at 02:26:50
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: step 6 of 9, sign-off of fsync_top, at 03:11:49
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: step 7 of 9, scan shift on the routed netlists, at 03:39:40
   signoff: step 8 of 9, four-state reset check on the routed netlists, at 03:40:07
   xcheck: PASS no control output unknown after reset
   signoff: step 9 of 9, flat timing, clock skew and crossing table, at 03:40:09
   flat: timing check passed
   flat: skew check passed
   flat: crossing table passed
   flat: every script failed its bad inputs with the expected message
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna fsync_top: FAIL, 476 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed
   signoff: every step passed at 03:46:24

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
     - +1.082
   * - hold slack, fast corner (ns)
     - +0.098
     - +0.112
   * - static IR drop
     - 0.019%
     - 0.101%
   * - power (mW)
     - 13.68
     - 59.08
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - bench run time (s)
     - 108.0
     - 101.5

Flat timing of the top over the four partitions, on sign-off's extraction,
gave a worst setup slack of +1.040 ns (func, slow) and a worst hold slack of
+0.071 ns (func and shift, fast). Insertion from the root pin is at most
3.960 ns (clk_d4, slow), the clk_core skew over the whole die is 0.258 ns,
the pclk skew 0.059 ns, and the crossing skew is at most 0.118 ns in the
partitions and 0.251 ns at the top. The crossing table page was rewritten
by this run. The stricter antenna deck found no ratio over 200 (worst 199.5
at the top and 198.5 in the partition), and with the partition diodes taken
out the top failed with a worst ratio of 539.0.

The partition's figures equal those of the counted run. The top's equal
the row of ``runs/signoff.csv`` that a probe of the relaid top gave, and
the record check compared both levels.

After the run
-------------

In the same clone, ``make handoff`` gathered 28 files and the manifest into
``build/handoff/`` (the manifest marks the commit ``+changes``, because the
run had rewritten the crossing table page). The gathering was run again
with the quoting fix of the manifest and stopped, as it must, on a report
whose layout digest was changed and on one that did not pass.

``make view-check`` failed on the eight sample hold rows, and passed every
other port group (:doc:`view_readback`). ``make view-check-case`` failed
both bad inputs as it must.

Not covered
-----------

DRC runs without the density rules, which the sign-off command leaves out,
and the SRAMs are black boxes to DRC and LVS. The bench's run time of about
100 to 110 s against 40 s stays open in ``signoff/pending``.
