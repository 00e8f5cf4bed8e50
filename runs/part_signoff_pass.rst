Partition sign-off that passed
==============================

This run was ``signoff run signoff/fsync_part.toml --record`` on 8 cores, in a
clean clone of commit ``0e081b1``, on the routed partition of ``make
layout-part`` from that commit: the crossings' extra hold margin, the scan
chains ending on lockup latches, and the bench that judges no descriptor
before the settle edge. It took about 50 minutes, most of
them in gate-level simulation and mutants. The clone had no locked copy of the limits beside
it, so lock is N/A here; CI compares it on every landing.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 19 s
   PASS  slack        39 of 39 items passed, 129 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  lvs          11 of 11 items passed, 554 s
   PASS  power        5 of 5 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1714 s
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1825 s
   PASS  rtl          7 of 7 items passed, 1938 s
   PASS  gatesim      20 of 20 items passed, 2486 s
   PASS  mutants      2 of 2 items passed, 2875 s
   figures: bench_stream_ksps=400.03 synth_cells=22553 die_area_um2=2.1209e+06
   core_area_um2=2.0925e+06 cell_area_um2=7.2589e+05 power_mw=13.685
   setup_slack_ns=1.3282 hold_slack_ns=0.09795
   SIGNOFF PASS fsync_part: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Figures
-------

========================================= ======================== ========================
figure                                    second run (``1a8e58b``)  this run (``0e081b1``)
========================================= ======================== ========================
worst setup or recovery slack, slow       +1.404 ns                +1.328 ns
worst hold slack                          +0.064 ns                +0.098 ns
cell area                                 724,350 um2              725,892 um2
power on the workload                     13.65 mW                 13.68 mW
static drop, VDD and VSS                  0.016%, 0.024%           0.019%, 0.017%
gate-level runs                           0 of 20                  20 of 20
mutants, all and control                  passed                   26 of 30, 18 of 20
coverage, lines and branches              100%, 100%               100%, 100%
========================================= ======================== ========================

The worst setup item is now the recovery of the retimed reset into the peak
table's record register. The bench runs took 106 s together, against the 40 s
target, which stays open.

Not checked
-----------

The DRC check ran the kit's 862 rules without the density rules, and the
SRAMs are black boxes to DRC and LVS. The drop is static, fed at the
partition's TopMetal1 pins as ideal supplies. Power leaves out glitches,
because the activity comes from a run without cell delays.

.. image:: images/part_route.png
   :width: 200
