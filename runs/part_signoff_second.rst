Second whole sign-off of the partition
======================================

This run was ``signoff run signoff/fsync_part.toml`` on 5 cores, in a clean
clone of commit ``1a8e58b``, on the routed partition of ``make layout-part``
from that commit. It took 70 minutes, of which gate-level simulation took 54.

.. code-block:: text

   PASS  crossings    2 of 2 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 709 s
   PASS  ir           2 of 2 items passed, 1518 s
   PASS  bench        15 of 15 items passed, 1780 s
           note: the runs took 102 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  rtl          7 of 7 items passed, 2502 s
   FAIL  gatesim      0 of 20 items passed, 3223 s
           fail synth/test=workload: fails from ones: BENCH FAIL (2 errors), after:
           [     0.00 us] ERROR descriptor bits 5:0 not zero: ffffffffffffffff
   PASS  mutants      2 of 2 items passed, 4146 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fsync_part (not signed off): 26 passed; failed: gatesim, record

The crossings and rtl faults of the first run are gone. Coverage is 100% of
446 lines and 148 branches in the partition's modules. The static drop is
0.024% on VSS and 0.016% on VDD, against 2.0%, with the partition fed at its
TopMetal1 pins. Power on the workload is 13.65 mW.

Gate-level simulation passed from the three random starts and failed from
all ones on both netlists. The bench's descriptor monitor fires on the first
rising edge of ``dsc_clk`` at 4.34 ns, and its sampled copy of ``dsc_valid``
still held the all-ones fill, because no falling root edge had refreshed it.
The monitor now judges nothing before the settle edge, like the bench's other
output checks. A rebuilt gate-level bench of the synthesized netlist then
passed the workload run from all ones. ``runs/signoff.csv`` had no row, so the
next whole run records one.
