First make signoff from a clean clone
=====================================

This run was ``make signoff SIGNOFF_JOBS=6`` in a clean clone of commit
``e91028e`` with an empty build folder. It rebuilt both levels from the
sources, ran the sign-off command at both levels and then the project's own
checks, in 1 hour 43 minutes.

.. code-block:: text

   signoff: step 1 of 8, layout of both levels, at 17:37:22
   signoff: step 4 of 8, sign-off of fsync_part, at 17:38:38
   SIGNOFF PASS fsync_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   signoff: step 5 of 8, sign-off of fsync_top, at 18:37:27
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fsync_top: run once with --record, and commit it
   SIGNOFF FAIL fsync_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   signoff: step 6 of 8, scan shift on the routed netlists, at 19:14:30
   scan: PASS all 8 chains
   signoff: step 7 of 8, four-state reset check on the routed netlists, at 19:14:58
   xcheck: PASS no control output unknown after reset
   signoff: step 8 of 8, flat timing, clock skew and crossing table, at 19:15:01
   flat: func fast: worst hold slack 0.071 ns, total 0.000 ns over 0 endpoints
   flat: every script failed its bad inputs with the expected message
   signoff: failed steps: 5

The rebuilt top DEF is byte for byte the one of the earlier runs, and the
partition's sign-off compared its figures with ``runs/signoff.csv`` and
passed. Every check of the top passed but record: the clone's commit
predates the commit that added the top's row to ``runs/signoff.csv``
(``be3d180``), and the run's figures (setup +1.18 ns, hold +0.105 ns,
59.08 mW) equal that row. The scan shift, the reset check, flat timing, the
clock measurements and the crossing table all passed, with the figures of
the crossing table page.

The clone had no locked copy of the limits beside it, so lock is N/A in
both runs; CI compares it on every landing.

Top rerun with its record
-------------------------

The top's whole sign-off was then repeated in the same clone at commit
``7e9460c``, which holds the top's row, with the partition's run of this
``make signoff`` beside it. Every check passed, record included:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fsync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

This is not one ``make signoff`` run, so the design is not counted as
signed off until the next such run passes whole.
