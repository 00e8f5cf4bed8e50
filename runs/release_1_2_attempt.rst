Release 1.2 sign-off run at 23f72bb
===================================

This run was ``make signoff`` in a clean clone of commit ``23f72bb`` with an
empty build folder, placed beside the locked limits, from 21:20 to 23:17.
``fsync_part`` gave SIGNOFF PASS with 30 checks. ``fsync_top`` gave SIGNOFF
FAIL: 29 checks passed, among them electrical (``port_buffers``), sdc
(``input_delay`` in both modes), slack, grid, ir, drc, lvs and gatesim, and
two failed. Every own step passed (layout check and its bad case, feed
points, port loads, scan shift, reset check, flat timing, skew, crossing
table, read-back of the views, antennas). Release 1.2 is therefore not
signed off, and release 1.1 (``f5ad54f``) and release 1.0 (``7442fee``)
stand as before.

.. image:: images/top_route_1_2.png
   :width: 480

.. image:: images/top_sample_rows_1_2.png
   :width: 480

The second picture shows u_part0's lowest sample pins (main build of the
same sources): each port at the die edge meets one buffer on the row put
back under the partition, which alone drives the partition pin.

Failures of the top
-------------------

.. code-block:: text

   legal  check_placement gave no verdict; see .../placement/legal.log
          RESULT 1 vector::_M_range_check: __n (which is 606) >= this->size() (which is 101)
   record fail core_area_um2: 1.0169e+07, recorded as 1.4337e+06 (within 2.87e+04)
   record fail excepted_endpoints: 5216, recorded as 5332 (within 0.02)

The placement check's ``check_placement`` stops with a range error on the
routed top. Removing the two sample rows, or moving the stored core area
back to 18.9 um, in a scratch session did not stop it (``604 >= 101`` and
``606 >= 98``), so the cause is not yet known and no fix is made. The record
check fails because ``runs/signoff.csv`` still holds release 1.1's top
figures: the core now reaches the sample rows, and the sample ports no longer
carry exceptions. Neither is a ``tool:`` row yet.

Figures
-------

================================ =================== ===================
figure                           release 1.1         this run
================================ =================== ===================
partition setup, hold            +0.866, +0.010 ns   +0.886, +0.034 ns
partition placed cells           29,010              29,043 (31 delay
                                                     cells at the samples)
top setup, hold                  +1.218, +0.108 ns   +1.166, +0.101 ns
top placed cells                 12,227              12,375 (40 port
                                                     buffers)
whole design placed cells        128,267             128,547
power, whole design              44.72 mW            44.76 mW (goal 53.2)
top static IR drop               0.095%              0.112%
sample hold at top sign-off      read against view   passes (slack check)
flat sample hold, func slow/fast +0.160 ns (fast)    +0.823, +0.275 ns
flat sample hold, shift          +0.127 ns (fast)    +0.723, +0.229 ns
view check, 44 groups            within 17 ps        within 20 ps, passed
================================ =================== ===================

Attempts
--------

* Partition samples from the pin with 2 ns added to the maximum moved the
  timing-driven placement, and global route left one gcell edge a track
  over. The budget of 45% counted against the pin (``against = "pin"``)
  left the placement byte for byte as before.
* Rows under the partitions: one row beside the halo, a TopMetal2 pair over
  the rows, rows four rows lower, narrower channel halos, a shifted
  TopMetal1 pattern and straps of an existing grid in the channels all
  left the grid cut or stopped pdngen (PDN-0179, PSM-0069). Two rows with
  the halo ending 0.82 um above the upper rail gave a whole grid, and
  sign-off's grid and ir checks passed.
* ``[at_mean_arrival clk_d4]`` at the top returns the bare clock, since
  the only clk_d4 sinks are the partitions, which it leaves out as macros.
  Sign-off's constraint check then passed but hold failed by 0.283 ns on 40
  endpoints, so the budget names each partition's clk_d4 pin, which
  sign-off lists as the port register.
* A setup buffer 350 um from an SRAM output left 74.5 fF on a 64 fF pin; a
  load repair with 20% margin on the global routes mended it.

Afterwards
----------

The range error was traced to rows missing between the sample rows and the
band, the top's finish stage now puts rows back there, and the release 1.2
run at ``de4ba62`` gave SIGNOFF PASS at both levels (:doc:`release_1_2`).
