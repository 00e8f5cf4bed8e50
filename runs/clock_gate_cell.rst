Clock gate cell
===============

Every clock gate of the design is one ``sg13g2_slgcp_1`` behind the clock
gate wrapper, 123 in each partition and 34 at the top, 526 in all. The
layout platform lists the cell among its barred cells, and synthesis warns
at both levels that the netlist holds it. This record looks for the reason
and for the checks that time the gate, on the release run at commit
``7442fee`` (:doc:`release_signoff`). It changes nothing in the design.

Why the cell is barred
----------------------

The platform's configuration bars four cells: ``sg13g2_lgcp_1``,
``sg13g2_sighold``, ``sg13g2_slgcp_1`` and ``sg13g2_dfrbp_2``. The comment
above the list speaks of easing congestion and of probe and multi-supply
cells, which this kit does not have, and names none of the four. The list
came with the platform's first version in OpenROAD-flow-scripts (pull
request 1571, "IHP130 OpenPDK support for ORFS", October 2023). Its review
asked only why fill and decap cells were on the list, and they were taken
off. No reason for the clock gates was found there or in the later upstream
records searched.

The kit itself bars both clock gates. Its Liberty, at every corner and in
the platform's older copy alike, marks ``sg13g2_lgcp_1`` ``dont_use`` and
``sg13g2_slgcp_1`` ``dont_use`` and ``dont_touch``, the pair that it also
puts on the fill, decap, antenna and signal-hold cells and on the obsolete
``sg13g2_sdfbbp_1``. The platform's own clock gate map turns the flow's
generic gate into ``sg13g2_lgcp_1``, a barred cell too. That fits a bar on
tools choosing a clock gate on their own rather than on an instantiated one,
but it is a reading of the files, not a stated reason. The kit's release
notes name the cell once, when Metal2 was taken out of it without a change
of area.

Nothing in the kit's views shows a fault. The CDL netlist is a NOR of
``GATE`` and ``SCE`` into a latch that is open while ``CLK`` is low, with a
keeper and an AND with ``CLK``, which agrees with the Liberty state table
and the Verilog model. The LEF has its pins and obstructions on Metal1 only.
The datasheet and the Liberty give it delays within 1% of ``sg13g2_lgcp_1``
and full setup and hold tables on both inputs.

================================ ============================== ====================
slow corner (1.08 V, 125 C)      ``sg13g2_slgcp_1``             ``sg13g2_lgcp_1``
================================ ============================== ====================
Liberty gate type                ``latch_posedge_precontrol``   ``latch_posedge``
latch input                      ``GATE`` or ``SCE``            ``GATE``
size                             8.16 x 3.78 um                 7.20 x 3.78 um
``CLK`` to ``GCLK`` rise, table  0.114, 0.516, 1.850 ns         0.113, 0.514, 1.843 ns
``GATE`` rise setup, table       0.105, 0.370, 0.513 ns         0.120, 0.321, 0.488 ns
``SCE`` setup and hold           characterized                  no pin
``CLK`` minimum pulse width      0.16 to 4.14 ns                0.16 to 4.14 ns
kit Liberty                      ``dont_use``, ``dont_touch``   ``dont_use``
platform list                    barred                         barred
================================ ============================== ====================

What times the gate
-------------------

Sign-off reads ``GATE`` as a clock gating check against the rising ``CLK``,
with the cell's own setup and hold, in both modes at all three corners. It
never times ``SCE``, because ``scan_en`` (and ``test_mode`` at the clock
generator's four gates) is held by case analysis in both modes. In the
release run's reports:

.. code-block:: text

   Endpoint: u_peak.u_table.u_send_gate.u_cell
             (rising clock gating-check end-point clocked by clk_d2)
                       0.1200    0.0003   16.2325 v u_peak.u_table.u_send_gate.u_cell/GATE (sg13g2_slgcp_1)
                                          16.2325   data arrival time
                                -0.2235   17.6227   library setup time
                                           1.3902   slack (MET)

The layout flow times both pins, because its functional constraints leave
``scan_en`` free, and it keeps every gate untouched through repair. Its view
was read again with OpenSTA on the release layout and sign-off's SPEF.
Sign-off's equivalence compares each gate's enable with ``scan_en`` and
``test_mode`` at 0 only, and the project's check of the placed partition in
CI holds ``scan_en`` at 0. The scan shift simulation runs with both high,
and every chain shifted through at both levels in the release run, so the
test input opens the gates as it must.

========================= ======================= =======================================
check                     ``GATE``                ``SCE``
========================= ======================= =======================================
sign-off timing           123 gates a partition   not timed
                          and 33 of 34 at the top
                          (the always-enabled
                          gate's is tied high)
partition, setup / hold   +1.390 / +0.472 ns      +2.252 / +0.351 ns, flow's view
top, setup / hold         +2.622 / +0.258 ns      +1.867 / +0.337 ns at 30 gates, flow's
                                                  view
equivalence               at ``scan_en`` = 0      held at 0
scan shift simulation                             held at 1, every chain shifts
========================= ======================= =======================================

Setup is the worst at the slow corner and hold the worst at the fast one.
The ``GATE`` figures are sign-off's over both modes, and OpenSTA gives the
same in functional mode. The clock generator's four gates take
``test_mode``, so the top's ``SCE`` row counts 30 gates.

Outcome
-------

The evidence shows no fault of the cell and no risk that its bar points to.
No change is proposed. ``sg13g2_lgcp_1`` with an OR on the test input would
not help, because the same list and the kit's Liberty bar that cell too, and
a gate built only from allowed cells (a low latch and an AND) would lose the
cell's characterized setup and hold. The hand-off netlists carry 526
instances of a cell that the kit marks ``dont_use``, so the integration
notes should tell the SoC to keep them as they are.

Not checked
-----------

No check measures the minimum pulse width at a gate's ``CLK``. Sign-off and
OpenSTA report pulse width only at register and SRAM clock pins. With the
worst clock slew at a partition gate of 0.080 ns (slow corner), the table
asks for about 0.42 ns against a high phase of 4.34 ns. The top's gates were
not measured. ``SCE`` is timed only in the flow's functional view, where
``scan_en`` is a static input. The requirements define no capture mode, so
``scan_en`` switching at speed is constrained nowhere. The kit's datasheet
was read from the text in its PDF, not as rendered pages.
