Release 1.3 sign-off run at 71f69dc
===================================

This run was ``make signoff`` in a clean clone of commit ``71f69dc`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them. It rebuilt both levels from the RTL, ran the
sign-off command at both levels and every own check, and took 3 hours 10
minutes (10:44 to 13:54). The machine was shared with a measured ``make
ci`` run until 12:25 (:doc:`ci_time`). ``make handoff``, ``make
handoff-case`` and ``make handoff-sdc-case`` followed in the same checkout
after a pull of ``14d7f1e``, which adds only the integration notes' fanout
paragraph and the CI record to ``71f69dc``. Release 1.2 is commit
``de4ba62`` (:doc:`release_1_2`), release 1.1 is ``f5ad54f`` and release
1.0 is ``7442fee``.

``fsync_part`` gave SIGNOFF PASS with 30 checks and ``fsync_top`` gave
SIGNOFF PASS with 31 checks, ``lock``, ``levels``, ``goals`` and
``record`` among them. Every own step passed, each bad case failed as
expected, and ``make handoff`` gathered 33 files with an empty
``OPEN.csv``. Release 1.3 is signed off.

.. image:: images/top_route_1_2.png
   :width: 480

The picture is that of the release 1.2 run, whose routed DEFs this run
rebuilt with the same digests.

What release 1.3 changes
------------------------

The RTL, constraints and layout scripts are those of release 1.2. The
synthesized netlists, the routed netlists and the routed DEFs of both
levels have the same SHA-256 digests as in the release 1.2 run:

.. code-block:: text

   synth/fsync_part/netlist.v       65012e0296f69401
   synth/fsync_top/netlist.v        09cde6509e4ebb60
   flow/fsync_part/final.def        c6562a011c64aef5
   flow/fsync_top/final.def         8ae4480cd6543853
   flow/fsync_part/final.v          fc68d2b0efdccfce
   flow/fsync_top/final.v           30fb3327c3226361

* Three bench cases, each written from the specification's rule and
  judged at the ports against the model, are appended to existing runs
  (commits ``7672d63``, ``32d28fe``, ``e156427``): ``overlap`` holds a
  chunk request on its entry until the grant (section Hypothesis table),
  ``resets`` changes THRESHOLD bit 7 alone in reset and in mid-traffic,
  and ``backpressure`` holds ``dsc_ready`` low until the descriptor queue
  is full and then drains it at 70%. Each run fails when its stimulus
  misses the case. The model reports the table entry that each hit takes
  (``2e054a5``); its judgements and the specification are unchanged.
* ``make ci`` runs the top's function checks in one lane and every other
  step in a second (``a83d400``).
* ``make handoff`` writes a plain SDC for each level, mode and corner from
  the routed design in sign-off's settings, and checks it against the
  committed constraints (``4d71702``, ``e1d8694``).
* The README and the integration notes say that the fanout limit of 8 is
  sign-off's for this kit, clock nets included.

Mutants
-------

The draw is that of release 1.2 at both levels, since the RTL is
unchanged. Each new case was first seen to fail with its mutant written by
hand into a copy of the RTL and to pass on the design:

.. code-block:: text

   overlap, chunk request stuck:  2964.48 us  descriptor of stream 25 ... overtook stream 24
   resets, threshold bit 7:       4020.29 us  THRESHOLD 0xE0 from reset: HITS reads 3, model 0
                                  4070.29 us  THRESHOLD 0xE0 in mid-traffic: HITS reads 7, model 0
   backpressure, read at push:    8712.85 us  unexpected descriptor 2d06a15202b3a000

========================= ================== ==================
mutation check            release 1.2        release 1.3
========================= ================== ==================
top, all modules          26 of 30           28 of 30
top, control logic        14 of 20           15 of 20
partition, all modules    28 of 30           28 of 30
partition, control logic  19 of 20           20 of 20
========================= ================== ==================

The survivors are mutants 8 and 21 (all modules) and 94, 98, 101, 102 and
106 (control) at the top, and 9 and 16 at the partition. Each is argued in
``tb/README.rst``; 94 needs more than a second of traffic to show. The
three former misses (23 and 9 of the partition draws, 109 of the top) are
caught.

Bench time
----------

Of the ten runs, ``resets`` (+0.57 ms), ``overlap`` (+0.23 ms) and
``backpressure`` (+3.1 ms) simulate longer, and the total simulated time
goes from 24.96 to 28.86 ms (+15.6%), over the aim of about 10%. Nearly all
of it is the backpressure case: filling the 66-descriptor queue needs three
generations of table entries, each held 384 rounds. A queue filled only
part way would cost much less but would not hold ``dsc_ready`` low until
the queue is full, so it was not taken. Wall time moves less: with the
sign-off command's own simulator build, two jobs side by side on the same
load, the ten runs took 467.5 s before and 478.3 s after (+2.3%), and
single runs that did not change moved by up to 9 s between measurements.
In this run the sign-off command noted "the runs took 549 s in all" at the
partition and 335 s at the top (475 s and 406 s in the release 1.2 run),
against 40 s; the ``bench_time`` row stays.

CI time
-------

:doc:`ci_time` gives both forms on seven cores: 5,293 s serial at
``7f0f746`` and 5,499 s in two lanes at ``71dda24``, the second under
about twice the load. The top's mutant check is the critical path in both,
and 20 minutes is not reached.

Hand-off SDC check
------------------

.. code-block:: text

   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   sdc: FAIL fsync_part func slow from_hyp_ready setup setup: 4.5268 ns with the written SDC, 5.0268 ns with the committed one
   sdc: FAIL .../sourced.sdc holds a line that is not plain SDC: source /opt/signoff/sdc.tcl
   sdc: the check failed the moved budget, the missing group and the sourced helper

The worst slacks of the eight sessions equal sign-off's (partition +0.886
ns setup, +0.034 ns hold; top +1.166 and +0.101 ns).

Sign-off report lines
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 818 s
           note: the runs took 549 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 6886 s
   PASS  mutants      2 of 2 items passed, 7240 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  bench        14 of 14 items passed, 317 s
   PASS  mutants      2 of 2 items passed, 3109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults

Every timing, power, drop, cell and antenna figure equals that of the
release 1.2 run, as the layouts are the same: setup +0.886/+1.166 ns and
hold +0.034/+0.101 ns (partition/top), 44.76 mW for the whole design, flat
timing +0.482 ns setup (slow corner) and +0.049 ns hold (fast corner), skew 0.305 ns, insertion 3.907 ns,
port loads at most 38.8 fF, and no port group of the top's views more
than 12 ps better than flat timing.

Attempts
--------

* The first pick of the four inverted PHR symbols in the chunk request case
  made the PHR decode wrongly, and the run failed on its own stimulus
  check (``stimulus does not accept both records of the chunk request
  case``). Partitions 0 and 2 first sent the same PHR length, so one frame
  was dropped as a cross-antenna copy of the other; the lengths now differ.
* The first hand-off SDC check compared only each endpoint's worst path,
  so a budget that sets no endpoint's worst path went unchecked. Groups now
  take the worst path from each input bus and to each output bus.
* One SDC per level and mode did not match: the helper's reference pins
  differ between corners and move port slacks by up to about 22 ps, so
  the files are written per corner.
* The two CI lanes on seven cores were no faster than the serial form.

Weaknesses found
----------------

* ``run_backpressure`` calls the core release a second time after it plans
  the extra waves. That call drives a ``div_sync`` pulse shorter than a
  clock period between two clk_core edges, which no register samples, and
  restarts the model at the release edge before any traffic. The run
  passes and the mutant is caught, but the call is redundant and is left
  for the next bench change.
* The backpressure case sees pushes only through the DESCRIPTORS counter,
  so the cycle in which a push meets a waiting descriptor with no read in
  flight is not checked at the ports.
* The chunk request case runs in partitions 0 to 2, not in partition 3.

Hand-off
--------

.. code-block:: text

   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/handoff at commit 14d7f1e270ad+changes
   handoff: FAIL build/flow/fsync_part/final.def changed after sign-off of fsync_part: run make signoff again
   handoff: FAIL sign-off of fsync_part in build/handoff_cases/failed/fsync_part/report.json says FAIL, not PASS
   handoff: FAIL sign-off of fsync_top in build/handoff_cases/opened/fsync_top/report.json says OPEN on items that are not tool rows: gatesim synth/test=workload
   handoff: the gathering stopped on all three bad inputs

The checkout's one change was ``doc/crossing_table.rst``, which the run
regenerates and which differs from the committed page only in the commit it
names; the page from this run is committed with this record. The 33 files
are the 28 of release 1.2 with the eight written SDCs in place of the four
committed ones, and the check's table ``sdc_check.csv``.
