Top sign-off
============

This run was ``signoff run signoff/fsync_top.toml --record`` on 8 cores, in a
clean clone of commit ``0e081b1``, right after the partition's run that
passed, on the routed top of ``make layout-top`` from that commit. It took
about 35 minutes. The partition stands in the top as its hardened macro,
timed by its own Liberty views and checked inside by its own run, which
``levels`` reads.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 32 s
   PASS  slack        45 of 45 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  power        4 of 4 items passed, 458 s
           note: each fsync_part counts with the 13.68 mW of its own run
   PASS  lvs          13 of 13 items passed, 502 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  gatesim      20 of 20 items passed, 724 s
   PASS  drc          3 of 3 items passed, 1223 s
           note: black boxes, not checked inside: fsync_part (passed in .../fsync_part/report.json)
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  levels       1 of 1 items passed
           fsync_part | build/signoff/fsync_part/report.json says PASS
   figures: synth_cells=7538 die_area_um2=1.0405e+07 cell_area_um2=2.3853e+05
   power_mw=59.08 setup_slack_ns=1.18 hold_slack_ns=0.10474
   SIGNOFF PASS fsync_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures
-------

========================================= ==================================
figure                                    value
========================================= ==================================
worst setup slack, slow corner            +1.180 ns (hypstore SRAM read)
worst hold slack                          +0.105 ns (shift, fast corner)
worst hold slack, functional mode         +0.112 ns (fast corner)
clock skew and latency at the top's flops 0.194 ns, 3.56 ns
static drop, VDD and VSS                  0.101%, 0.108% (limit 1.0%)
power on the workload                     59.08 mW, with 4 x 13.68 mW of partitions
mutants, all and control                  27 of 30, 16 of 20
coverage, lines and branches              100% of 994, 100% of 385
placed cells at both levels               93,828
========================================= ==================================

The drop is static, from the SoC's feed points at the TopMetal2 strap ends
given as ``power.sources``. The slack counts paths inside the partitions
only through their Liberty views; flat timing of the same layouts passes on
its own (record "First flat timing" and the crossing table). DRC ran
without the density rules, and the SRAMs are black boxes to DRC and LVS.
The bench runs took 120 s together here, on a loaded machine.

.. image:: images/top_route.png
   :width: 480
