Antennas across the partition edge
==================================

The sign-off command judges antennas at each level alone, and at the top
it reads the partition as a macro, so none of its checks sees a net that
runs from a top gate or driver into the partition. The partition's
abstract gives gate and diffusion areas at its pins, which an earlier
version of this record overlooked. The flow puts a diode above each partition input and beside each top
gate that a partition drives (535 in the routed top of this run), ahead of
global routing. This run checks those nets in the GDS, which the earlier
records listed as not run.

You run it with ``make antenna-strict``. It builds a stricter form of the
kit's antenna deck into ``build/antenna/`` from the installed kit, because
the kit's deck takes a gate as protected once any diode is on its net with
every layer joined. A diode that only a higher metal reaches then excuses
the lower layers, although those are etched before it is connected. In the
stricter form a layer's area counts unless a diode is joined through that
layer or below, and every ratio is held to the limits without a diode
(metal 200, via 20). A metal ratio up to 220 may stand. Gates at half a
limit or more are listed, so that the report shows the worst ratios even
when nothing fails. ``make antenna-strict-case`` takes the partition diodes
out of the routed top DEF, merges that GDS and must fail.

The layouts are those of commit ``30b3817`` (identical to the sign-off
layouts of the run table), on 4 threads for each level.

Result
------

.. list-table::
   :header-rows: 1

   * - GDS
     - markers over the limit
     - worst metal ratio
     - worst via ratio
     - gates at half a limit or more
     - time
   * - ``fsync_part``
     - 0
     - 198.5
     - 1.40
     - 406
     - 8 min
   * - ``fsync_top`` with the four partitions merged
     - 0
     - 199.7
     - 2.94
     - 679
     - 14.5 min
   * - bad case, ``fsync_top`` without its partition diodes
     - 514 markers over 220 on 112 gates, 12 more gates from 200 to 220
     - 802.8
     - 2.94
     - 959
     - 14.5 min

Lines from the reports:

.. code-block:: text

   fsync_top: 679 gates at half a limit or more
     metal ratio 199.7, via ratio 0.64, gate at (3009.55, 2370.65) um
     metal ratio 199.6, via ratio 0.68, gate at (1208.045, 2266.355) um
     metal ratio 198.5, via ratio 0.80, gate at (545.34, 1230.84) um
   antenna fsync_top: PASS, 0 failures

   (bad case)
   FAIL Ant.b_Metal3 at (3234.78, 2245.92) um: ratio 324.1 over 220
   fsync_top: 959 gates at half a limit or more
     metal ratio 802.8, via ratio 0.85, gate at (2328.805, 2304.2) um
   antenna fsync_top: FAIL, 514 failures

No ratio above 200 is left in either level, so the tolerance to 220 is not
used and no diode placement had to change. The worst gates of the top lie
in the band above the partitions, where the partition pins' nets run. A
marker is counted once for each metal step at which its ratio is over, so
the 514 markers of the bad case fall on 112 gates.

Not covered
-----------

The deck reads the SRAMs as the kit's GDS gives them. The density rules
and the sign-off command's own antenna check are separate and are not
repeated here.
