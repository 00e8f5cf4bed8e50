CI time, serial and in two lanes
================================

``make ci`` ran its five steps one after another. It now runs the top's
function checks (``ci-function-top``) in one lane and every other step in a
second lane, one step after another, so that no two makes rewrite the
flow's input sums at once. ``CI_JOBS`` gives the cores. The second lane gets
an eighth of them (at least one) for the synthesis and layout tools, the
early sign-off and the partition's function checks, and the top's checks
get the rest. A failing step fails ``make ci`` once both lanes have ended,
and the end of its log is printed (``make ci-case``).

Both runs were ``.ci/run`` with ``CI_JOBS=7`` in a clean clone with an
empty build folder, the first at ``7f0f746`` (the serial form, where the
layout tools ran on their default of four threads and the early sign-off
on the command's default) and the second at ``71dda24`` (the two lanes,
six cores and one). Other work shared the 15 cores during both runs,
among it two jobs with four threads each. The load average was about 7
to 10 during the first run and about 20 during the second, so both times
are longer than on an idle machine and the second more so.

========================== ========================== ==========================
step                       ``7f0f746``, serial (s)    ``71dda24``, two lanes (s)
========================== ========================== ==========================
partition function checks  225 (7 cores)              593 (1 core, lane 2)
top function checks        4,785 (7 cores)            5,499 (6 cores, lane 1)
of which mutants           4,784                      not split out in the log
flow to global placement   51                         106 (lane 2)
floorplan checks           under 1                    under 1 (lane 2)
equivalence                16                         35 (lane 2)
early sign-off and views   212                        413 (lane 2)
``make ci``                5,293                      5,499
========================== ========================== ==========================

Neither form reaches the aim of 20 minutes on seven cores. The top's
mutant check alone took 4,784 s, and it is the longest step in either
form. Each of its 50 mutants repeats the bench's runs until one fails, and
one pass of the ten runs costs about 457 s of one core (in the serial run
the bench ended with "the runs took 457 s in all; over 40 s makes gatesim
and mutants slow"). The bench time row of ``signoff/pending`` gives the
cause: about 816 gated clocks that the simulator schedules, and a floor of
21.6 ms of simulated time from the specified dead time and table fills.

The second lane ended in 1,147 s, well before the first, so the two
lanes remove the other steps (about 500 s in the serial run) from the
critical path but give the mutant check one core fewer. On seven cores the
two effects are of the same size. The layout steps take longer in the
second lane because they run on one thread.

The run in two lanes ended at 12:25:35 after 5,499 s, 206 s longer than
the serial run, with its top lane the critical path throughout. Its top
lane passed the bench in 461 s and coverage in 498 s, against 350 s and
445 s in the serial run, under a load average of about 20 against 7 to 10,
since the release 1.3 sign-off run shared the machine from 10:44 on. The
two figures therefore do not isolate the effect of the lanes. On seven
cores the lanes remove the other steps (about 500 s in the serial run)
from the critical path but give the mutant check one core fewer, and the
two effects are of the same size. On a machine with more cores the second
lane stays on one core and its steps (1,147 s here) come off the critical
path, while the mutant check loses a smaller share of the cores. Moving the top's bench and coverage into the
second lane, with the mutant check alone in the first, would balance the
lanes better, and was not tried.

.. code-block:: text

   ci: step 1 of 5, function checks (...) at 09:23:56
   PASS  bench        15 of 15 items passed, 223 s
   PASS  bench        14 of 14 items passed, 350 s
           note: the runs took 457 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 4784 s
   ci: step 2 of 5, partition synthesis and layout through global placement at 10:47:30
   ci: step 3 of 5, placed partition against its RTL at 10:48:21
   ci: step 4 of 5, early sign-off of both levels at 10:48:37
   ci: step 5 of 5, floorplan and scan targets at 10:52:09
   ci: all steps passed at 10:52:09
   ci: make ci ended with status 0 after 5293 s

.. code-block:: text

   ci: started at 10:53:56 on 7 cores, 6 for the top's function checks and 1 for the other steps
   ci: ci-flow started at 10:53:56
   ci: ci-function-top started at 10:53:56
   ci: ci-flow passed in 106 s, 10:53:56 to 10:55:42
   ci: ci-floorplan passed in 0 s, 10:55:42 to 10:55:42
   ci: ci-equivalence passed in 35 s, 10:55:42 to 10:56:17
   ci: ci-early passed in 413 s, 10:56:17 to 11:03:10
   ci: ci-function-part passed in 593 s, 11:03:10 to 11:13:03
   ci: ci-function-top passed in 5499 s, 10:53:56 to 12:25:35
   ci: all steps passed at 12:25:35
   ci: make ci ended with status 0 after 5499 s

``make ci-case`` runs ``make ci`` with only the partition's lock check in
the second lane and a check name that the sign-off command refuses in the
first. It passed, since the run failed as below and the other lane ended.

.. code-block:: text

   ci: ci-function-part passed in 2 s, 10:53:54 to 10:53:56
   ci: FAIL ci-function-top after 2 s, 10:53:54 to 10:53:56
   ci-function-top| SIGNOFF ERROR: --only takes project, lock, function, ...
   ci: the whole log of ci-function-top is build/ci/case/ci-function-top.log
   ci: FAIL at 10:53:56, see the steps above
   ci: make ci failed on the failing step and finished the other lane


On an idle machine
------------------

The machine was replaced after the release 1.3 run, and three more runs of
``.ci/run`` were made on the new one, with 15 cores and nothing else
running, each in a clean clone with an empty build folder and an empty
HOME. Runs A and B ran side by side with ``CI_JOBS=7`` each (14 of the 15
cores, load average about 12), A at ``d50f175`` with the top's function
checks in the first lane, B at ``7a6d64d`` with the top's mutant check
alone in the first lane and the top's bench and coverage added to the
second lane, which now gets a quarter of the cores (``69ec030``). Run C,
at ``7a6d64d`` with ``CI_JOBS=15`` (12 cores for the mutant check, 3 for
the second lane), ran alone afterwards.

=========================== ================== ================== ==================
step                        A, ``d50f175``,    B, ``7a6d64d``,    C, ``7a6d64d``,
                            7 cores (s)        7 cores (s)        15 cores (s)
=========================== ================== ================== ==================
flow to global placement    47 (lane 2)        50 (lane 2)        26 (lane 2)
floorplan checks            under 1            1                  under 1
equivalence                 16                 16                 8
early sign-off and views    182                172                121
partition function checks   316                329                203
top bench and coverage      in lane 1          716 (lane 2)       264 (lane 2)
top mutants                 2,850 (lane 1,     2,774 (lane 1)     1,555 (lane 1)
                            with bench and
                            coverage)
``make ci``                 2,850              2,774              1,555
=========================== ================== ================== ==================

Moving the top's bench and coverage out of the first lane saved 76 s
(2.7%) at seven cores, less than their 716 s in the second lane, because
the sign-off command runs the bench, coverage and mutant checks of one run
side by side: in A the bench and coverage only took cores from the mutant
check for their first few minutes. With 15 cores ``make ci`` took 1,555 s,
25.9 minutes, against the aim of 20. The second lane ended after 622 s,
so the mutant check alone sets the time.

The mutant check's logs in run C show where its time goes:

* From 16:05:15 to 16:11:09 the command built the bench with the mutants
  in it and ran the ten runs twice with no mutant on. This phase ends with
  the ``backpressure`` run, which took 126 s and 119 s, one after the
  other.
* From 16:11:09 to 16:30:29 it ran the 52 drawn mutants (50 and two
  redrawn), 12 at a time. Each mutant's runs go one after another, and a
  caught mutant stops at its failing run; a survivor, or one that only
  ``backpressure`` catches, runs all ten, which took about 420 s of one core
  (the ``backpressure`` run alone 135 to 159 s). Five of the seven
  survivors (94, 98, 101, 102, 106) and two of the six mutants that only
  ``backpressure`` catches (104, 109) come at the end of the draw, so the
  phase ends with several such passes in parallel; the last to end were
  104, 31, 106 and 109.

So the floor of the mutant check is about two passes of the bench and one
pass of a survivor, about 13 minutes with any number of cores, and it
falls only with the bench's own time: the bench time row of
``signoff/pending`` gives its causes. In these runs the sign-off command
noted that the ten runs took 227 to 267 s in all on this machine.

.. code-block:: text

   ci: started at 16:05:15 on 15 cores, 12 for the top's mutant check and 3 for the other steps
   ci: ci-flow passed in 26 s, 16:05:15 to 16:05:41
   ci: ci-floorplan passed in 0 s, 16:05:41 to 16:05:41
   ci: ci-equivalence passed in 8 s, 16:05:41 to 16:05:49
   ci: ci-early passed in 121 s, 16:05:49 to 16:07:50
   ci: ci-function-part passed in 203 s, 16:07:50 to 16:11:13
   ci: ci-function-top passed in 264 s, 16:11:13 to 16:15:37
   ci: ci-mutants-top passed in 1555 s, 16:05:15 to 16:31:10
   ci: all steps passed at 16:31:10
   ci: make ci ended with status 0 after 1555 s

.. code-block:: text

   PASS  bench        14 of 14 items passed, 263 s
           note: the runs took 227 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 243 s
   PASS  mutants      2 of 2 items passed, 1552 s

``make ci-case`` at ``7a6d64d`` failed the mutant lane on a check name that
the sign-off command refuses and finished the other lane, as it should:

.. code-block:: text

   ci: FAIL ci-mutants-top after 1 s, 15:14:33 to 15:14:34
   ci: ci-function-part passed in 0 s, 15:14:33 to 15:14:34
   ci: FAIL at 15:14:34, see the steps above
   ci: make ci failed on the failing step and finished the other lane

With the ECO level
------------------

Run D added the ECO level's lock, design and bench checks on the patched
copy (``ci-function-eco``) to the second lane. It ran on the same machine
as A to C with ``CI_JOBS=7``, in a clean clone of ``ee4b74a`` with an empty
build folder and an empty HOME, started alone at 20:47 and shared the
machine from 20:58 with a whole sign-off run of ``fsync_top_eco`` on eight
threads (load average 14 to 15, against about 12 for B). Its bench patch is
the one before ``bd995a4``, which changes the backpressure run and adds 3.55
ms of simulated time to the ECO's bench.

=========================== ================== ==================
step                        B, ``7a6d64d``,    D, ``ee4b74a``,
                            7 cores (s)        7 cores (s)
=========================== ================== ==================
flow to global placement    50 (lane 2)        42 (lane 2)
floorplan checks            1                  1
equivalence                 16                 15
early sign-off and views    172                181
partition function checks   329                339
top bench and coverage      716 (lane 2)       641 (lane 2)
ECO lock, design, bench                        315 (lane 2)
top mutants                 2,774 (lane 1)     2,718 (lane 1)
``make ci``                 2,774              2,718
=========================== ================== ==================

The second lane ended at 21:12:59, 1,534 s after the start and 1,184 s
before the mutant check, so the ECO's checks stay off the critical path
and ``make ci`` took about as long as before. The 20-minute aim is still
missed. On 15 cores the second lane's share is three threads, and its
steps scale about as in C, so it should stay well inside the mutant
check's 1,555 s there; that form was not run with the ECO step.

The CI run of ``5040af5``
-------------------------

The project's CI ran ``.ci/run`` on ``5040af5`` and failed after 1,571 s.
Every step passed but ``ci-function-eco``, which stopped at once: the last
hunk of ``eco/queue_full/tb.patch`` no longer applied to the testbench
notes, to whose end ``6ff20e7`` had added the section on the release 1.4
bench. The working checkout had not seen it, because the copy's input sum
left out ``tb/README.rst`` and so never applied the patches again.
``bd89f2f`` renews the patch against those notes and makes every copied
file an input of the sum. The other steps' times, from the log that CI
printed:

.. code-block:: text

   ci: ci-flow passed in 26 s, 22:41:38 to 22:42:04
   ci: ci-floorplan passed in 1 s, 22:42:04 to 22:42:05
   ci: ci-equivalence passed in 9 s, 22:42:05 to 22:42:14
   ci: ci-early passed in 149 s, 22:42:14 to 22:44:43
   ci: ci-function-part passed in 215 s, 22:44:43 to 22:48:18
   ci: ci-function-top passed in 309 s, 22:48:18 to 22:53:27
   ci: FAIL ci-function-eco after 0 s, 22:53:27 to 22:53:27
   ci: ci-mutants-top passed in 1571 s, 22:41:38 to 23:07:49
   ci: make ci ended with status 2 after 1571 s

The second lane reached the ECO step 709 s after the start. With the ECO
step's 315 s of run D it would have ended about 550 s before the mutant
check, so ``make ci`` would still take about the mutant check's 1,571 s;
that was not run after the fix.

The CI run of 9457f8e
---------------------

``.ci/run`` in a clean clone of ``9457f8e`` with an empty build folder and
an empty HOME, on the 15 cores of the same machine with nothing else
running, passed in 1,823 s. The second lane, now with the ECO step, ended
at 02:58:21, 1,181 s after the start and 642 s before the mutant check:

.. code-block:: text

   ci: started at 02:38:40 on 15 cores, 12 for the top's mutant check and 3 for the other steps
   ci: ci-flow passed in 45 s, 02:38:40 to 02:39:25
   ci: ci-floorplan passed in 0 s, 02:39:25 to 02:39:25
   ci: ci-equivalence passed in 10 s, 02:39:25 to 02:39:35
   ci: ci-early passed in 200 s, 02:39:35 to 02:42:55
   ci: ci-function-part passed in 232 s, 02:42:55 to 02:46:47
   ci: ci-function-top passed in 430 s, 02:46:47 to 02:53:57
   ci: ci-function-eco passed in 264 s, 02:53:57 to 02:58:21
   ci: ci-mutants-top passed in 1823 s, 02:38:40 to 03:09:03
   ci: make ci ended with status 0 after 1823 s

Against run C at ``7a6d64d`` on the same cores without the ECO step
(1,555 s), the mutant check took 268 s longer. The second lane's steps
also ran longer than in C (the top's bench and coverage 430 s against
264 s), so the three cores of that lane and the mutant check's twelve
slowed each other more than in C; the mutant check's own runs were not
split out, so how much of the 268 s is the ECO step's share of the machine
was not measured. The 20-minute aim is missed by about 10 minutes.

The CI run of b8fd348
---------------------

``.ci/run`` with ``CI_JOBS=8`` in a clean clone of ``b8fd348``, with an
empty build folder and an empty HOME, passed in 3,091 s. It ran beside the
own checks of the release 1.5 run on the same machine, so its time is not
that of an idle machine and is not compared with the runs above. The
floorplan step and the early step now run ``make uncertainty-check`` and
its bad case (partition) and ``make uncertainty-check`` (top):

.. code-block:: text

   ci: started at 21:12:01 on 8 cores, 6 for the top's mutant check and 2 for the other steps
   ci: ci-flow passed in 57 s, 21:12:01 to 21:12:58
   ci: ci-floorplan passed in 9 s, 21:12:58 to 21:13:07
   ci: ci-equivalence passed in 14 s, 21:13:07 to 21:13:21
   ci: ci-early passed in 231 s, 21:13:21 to 21:17:12
   ci: ci-function-part passed in 377 s, 21:17:12 to 21:23:29
   ci: ci-function-top passed in 504 s, 21:23:29 to 21:31:53
   ci: ci-function-eco passed in 357 s, 21:31:53 to 21:37:50
   ci: ci-mutants-top passed in 3091 s, 21:12:01 to 22:03:32
   ci: make ci ended with status 0 after 3091 s

A first start of the same run on all 15 cores, beside the ECO level's
mutant check of the release run, was stopped after eight minutes to keep
the machine from being oversubscribed; its steps up to then had passed.
