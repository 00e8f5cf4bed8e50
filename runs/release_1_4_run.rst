Release 1.4 sign-off run at bd89f2f
===================================

This run was ``make signoff`` in a clean clone of commit ``bd89f2f`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them, on a machine of 15 cores with nothing else running
on 2026-12-24 and 25. It rebuilt release 1.3 of both levels from the RTL,
built the ECO from ``eco/queue_full/``, ran the sign-off command at
``fsync_part``, ``fsync_top`` and ``fsync_top_eco``, and ran every own
check on the frozen top and on the ECO'd top. It took 3 hours 2 minutes
(23:14:24 to 02:16:23). ``make handoff``, ``make handoff-case``, ``make
handoff-sdc-case`` and ``make eco-handoff`` followed in the same checkout.

All three levels gave SIGNOFF PASS, with ``lock`` among the checks, and
every own step passed with each bad case failing as expected:

.. code-block:: text

   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS fsync_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: every step passed at 02:16:23

Release 1.4 is commit ``bd89f2f`` and is signed off. The top that ships is
the ECO'd top, ``build/eco/queue_full/flow/fsync_top``, with the partition
of release 1.3.

.. image:: images/top_route_1_4.png
   :width: 480

The picture is the ECO'd top from this run (``make eco``). Its pictures of
the new cells beside the register file and the egress have the same
digests as those in :doc:`release_1_4`.

What this commit changes
------------------------

``bd89f2f`` renews ``eco/queue_full/tb.patch`` against the testbench notes
of ``6ff20e7``, whose new section had broken the patch's last hunk, so that
CI's ``ci-function-eco`` failed on the run of ``5040af5``
(:doc:`ci_time`). The patched bench's code is the one of ``bd995a4``; only
the patched notes changed. Every copied file is now an input of the copy's
sum.

Layouts
-------

The synthesized netlists, the routed netlists and the routed DEFs have the
same SHA-256 digests as in the working checkout's runs of
:doc:`release_1_4` and, for the frozen design, as in the release 1.3 run:

.. code-block:: text

   synth/fsync_part/netlist.v                  65012e0296f69401
   synth/fsync_top/netlist.v                   09cde6509e4ebb60
   flow/fsync_part/final.def                   c6562a011c64aef5
   flow/fsync_top/final.def                    8ae4480cd6543853
   flow/fsync_top/final.v                      30fb3327c3226361
   eco/queue_full/synth/fsync_top/netlist.v    74ddd301f1f94de3
   eco/queue_full/flow/fsync_top/final.def     55e3f3f7b101d01b

Sign-off report lines
---------------------

.. code-block:: text

   signoff 1.6d: fsync_part (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 203 s
           note: the runs took 250 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  gatesim      20 of 20 items passed, 2814 s
   PASS  mutants      2 of 2 items passed, 3076 s
   figures: ... power_mw=10.235 period_ns=8.68 setup_slack_ns=0.88576 hold_slack_ns=0.034474 ...
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: fsync_top (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        14 of 14 items passed, 305 s
           note: the runs took 241 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 440 s
   PASS  mutants      2 of 2 items passed, 2184 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=44.761 period_ns=8.68 setup_slack_ns=1.166 hold_slack_ns=0.10053 ...
   SIGNOFF PASS fsync_top: 31 passed; not applicable: frozen, rebuilt, faults

   signoff 1.6d: fsync_top_eco (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 27 s
   PASS  frozen       7 of 7 items passed, 90 s
           note: placement: frozen.except allows 1 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  bench        14 of 14 items passed, 166 s
           note: the runs took 239 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      20 of 20 items passed, 849 s
   PASS  mutants      2 of 2 items passed, 2349 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=7591 ... power_mw=44.767 period_ns=8.68 setup_slack_ns=1.1659 hold_slack_ns=0.10055 ... excepted_endpoints=5224 ...
   SIGNOFF PASS fsync_top_eco: 32 passed; not applicable: rebuilt, faults

The mutation checks give 28 of 30 and 20 of 20 in control at the partition
(survivors 9 and 16), and 28 of 30 and 15 of 20 at both the top and the
ECO'd top (survivors 8, 21, 94, 98, 101, 102 and 106), as in
:doc:`release_1_3` and :doc:`release_1_4`. At the ECO level the command
names the survivors' files by the path of the patched copy through the
build folder's link (``../../var/cache/...``); the lines are those of
:doc:`release_1_4`.

Own checks
----------

Every own step of ``make signoff`` passed, on the frozen top and on the
ECO'd top, with the figures of :doc:`release_1_3` and :doc:`release_1_4`:

.. code-block:: text

   flat: func slow: worst setup slack 0.482 ns, total 0.000 ns over 0 endpoints
   flat: shift fast: worst hold slack 0.049 ns, total 0.000 ns over 0 endpoints
   flat: shift fast: worst hold slack from the sample inputs 0.229 ns over 40 endpoints
   flat: clk_core in all: 26952 flops, latency 3.302 to 3.606 ns, skew 0.305 ns, insertion 3.813 ns
   loads: PASS 103 input ports, the heaviest 38.8 fF, at most 50 fF
   views: every one of 44 group slacks reads at most 20 ps better in the view
   check: PASS scan: 8 chains hold all 2087 scan flops
   eco: every check of queue_full passed at 02:16:19
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed

The strict antenna deck's worst metal ratio across the partition edge is
199.8 on the top, against 200 (220 may stand). The new paths of the ECO
(``make eco-paths``) have at least 6.600 ns of setup and 0.115 ns of hold
(scan out of the new flops, shift, fast corner).

The run regenerates ``doc/crossing_table.rst`` and
``doc/crossing_table_queue_full.rst``. They differ from the committed pages
only in the commit they name and in the digests of the parasitics, which
sign-off extracts again in each run (the partition's slow file of this run
and that of the working checkout's run at 18:10 differ only in the
``*DATE`` line); the pages from this run are committed
with this record. Reading them showed that the table's generator printed
the release 1.3 page's fast top parasitics digest ``4952000440e0`` as
``4952000440.0``; ``scripts/flat_timing/table.tcl`` now copies digests as
text. No digest of this run has that form, so this run's pages are what
the mended generator writes.

Hand-off
--------

.. code-block:: text

   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/handoff at commit bd89f2fb7c3a+changes
   handoff: the gathering stopped on all three bad inputs
   sdc: the check failed the moved budget, the missing group and the sourced helper
   sdc: every one of 462 group slacks in 8 sessions is within 1 ps with the written SDC
   handoff: wrote 33 files, MANIFEST.csv and OPEN.csv (0 open tool rows) into build/eco/queue_full/handoff at commit bd89f2fb7c3a+changes

The first pair of lines is release 1.3's gathering (``make handoff``), the
second its bad cases, and the last pair the ECO'd top's (``make
eco-handoff``), whose ``OPEN.csv`` holds only its header. The checkout's
changes were the two regenerated crossing tables.

What was not run
----------------

``make ci`` was not run on ``bd89f2f``; the sign-off of ``fsync_top_eco``
in this run applied the renewed patch and ran the ECO's lock, design and
bench checks, which are what ``ci-function-eco`` runs. The bench time stays
a listed miss: the command noted 250 s, 241 s and 239 s for the ten runs
at the three levels, against 40 s.
