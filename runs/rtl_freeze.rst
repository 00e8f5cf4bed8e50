RTL freeze
==========

The RTL is frozen at its content of commit ``309754c``, the last commit that
changed ``rtl/``. Both levels passed their whole sign-off runs on this RTL
(records "Partition sign-off that passed" and "Top sign-off"), and the flat
timing, clock, crossing, scan and reset checks of the project pass on the
same layouts. The reports and reviews of these runs called for no further
RTL change. The last changes before the freeze went into the bench, the
constraints and the flow.

From now on an RTL change needs a reason from a report, a review or a failing
test, recorded with the change.

========================================= ==================================
frozen figure                             value
========================================= ==================================
streams per partition                     48
partition cells at synthesis              22,556 (7,610 flops, 123 clock gates)
top cells at synthesis                    7,545 (2,084 flops, 34 clock gates)
partition outline                         962.40 x 2,203.74 um
partition core                            952.80 x 2,196.18 um, 2,092,520 um2
partition utilization                     52.0% sized, 48.2% placed, 51.2% routed
die outline                               3,950.40 x 2,633.82 um
die area                                  10,404,643 um2
channels and margins                      20.16 um
========================================= ==================================

The utilization figures come from the floorplan check on the placed and the
routed partition of commit ``0e081b1``.
