Closure record
==============

Both levels of the frame synchronizer close at 8.68 ns in functional and
shift mode, at the slow and the fast corner, with 5% OCV. The partition
(``fsync_part``) is hardened once and placed four times, and the top
(``fsync_top``) times it through its Liberty views, while flat timing of
the top over the four routed partitions covers the paths across the edge.
Each class of violation met on the way is listed below with the run that
showed it. A class that never failed is listed with a run that showed it
clean. In the after column, the figures of top sign-off, flat timing, the
top's placement and the stricter antenna deck are those of the release run
(:doc:`release_signoff`).

Classes of violation
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 26 26 10 10

   * - class
     - run that showed it
     - cause
     - fix at the cause
     - before
     - after
   * - setup
     - No recorded run. One miss at the placement of the top, before commit ``6cdcc4a``.
     - The scan segments of the top did not start near the scan outputs of the last partition or end near the scan pins on the west edge.
     - The segments of the top run east to west in horizontal stripes.
     - not recorded
     - +0.987 ns at placement of the top, +1.082 ns top sign-off, +1.328 ns partition sign-off
   * - hold, functional mode, inside the partition
     - :doc:`part_route`, first balanced trees
     - The trees were balanced on plain wire estimates, which put the clk_core and clk_d4 trees 0.2 ns later than extraction does, so the clk_d2 tree came out 0.63 ns late.
     - The wire estimates use the router's extraction rules.
     - -0.502 ns at 60 clk_core ends, -0.40 ns at 84 clk_d2 ends
     - +0.083 ns
   * - hold, functional mode, flat
     - :doc:`flat_first`
     - The 5% derates on the unshared trunks of the top (about 3 ns each) take about 0.3 ns from every crossing inside a partition, which the partition timed alone does not see.
     - The functional constraints of the partition give the six crossings between its clocks 0.40 ns of hold uncertainty (146 more hold buffers).
     - -0.028 ns at 8 endpoints, fast corner
     - +0.071 ns flat
   * - hold, shift mode
     - :doc:`top_route` (trunks delayed 0.53 ns), then :doc:`flat_first`
     - In shift the register file runs on the root through its clock mux, and the flow repaired hold in functional mode only.
     - The register file clock is delayed to the core family, and the top repairs shift-mode hold in a stage of its own.
     - -0.102 ns at 106 to 174 ends in the register file, then -0.028 ns flat at 11 endpoints
     - +0.071 ns flat, +0.112 ns top sign-off
   * - slew and capacitance
     - :doc:`top_route` (port buffers everywhere)
     - The nearest rows for a sample-port buffer lie above the partitions, 4.6 mm of wire away.
     - The sample ports are wired to their partition pins without a port buffer, and ``dsc_clk`` is buffered at its port. Hold repair later put four or five delay cells on each sample net in the band above the partitions, because at the top the sample budget counts from the clk_d4 edge at the pin (the top has no clk_d4 register of its own). Each sample port therefore carries 3.2 to 3.4 mm of wire and 0.36 to 0.74 pF at the slow corner in the release run, which the integration notes give the SoC.
     - 2.85 ns at ``u_part2/smp_data[4]`` (limit 2.507 ns), 437 fF on the port buffers
     - 0.245 ns (limit 0.595 ns) and 58.10 fF (limit 64 fF) at top sign-off
   * - skew
     - :doc:`flat_first`
     - The divider and the synchronizers beside the root (13 registers) took the edge 0.4 ns before the core registers of the partitions, because the trunk buffers were added after the trees had been balanced.
     - The top delays these early root registers to the mean latency of the core family.
     - 0.633 ns, clk_core over the whole die (limit 0.6 ns)
     - 0.258 ns, clk_core over the whole die (pclk 0.059 ns)
   * - timing views against flat timing
     - :doc:`view_readback`
     - The views were timed on the layout tool's own extraction, with the platform's 2-ohm vias and one capacitance for every corner, and the first reading took the clocks as ideal.
     - The views are timed on OpenROAD's extraction with the kit's cut resistances and each corner's capacitance, and they are read with propagated clocks.
     - up to +0.42 ns at output groups (slow corner, first views read with propagated clocks)
     - no top-only group more than 5 ps better than flat timing (the descriptor port up to 80 ps worse), sample hold 43 to 122 ps better, open
   * - global-route overflow, partition
     - :doc:`part_global_route`
     - Clustering gave every cell the one domain that its loads share, so the eight-way read selection of the hypothesis table was fenced into the 64 um d2 band and all 2,304 table bits crossed its border.
     - A cell joins a domain only when its feeding registers belong to it too. The bands are sized at 40% density, and placement is routability-driven with a Metal2 reserve of 0.5.
     - 28,432 tracks on 9,935 gcell edges
     - 0
   * - global-route overflow, top
     - :doc:`top_route`
     - The strip above the partitions carries the trunks and every partition pin net, and the input diodes in its lowest rows crowded the wires that leave the pins.
     - The Metal2 and Metal3 reserves are 0.4 and 0.35, the input diodes stand eight rows into the band, and global routing runs without timing priority.
     - one track at up to five gcell edges
     - 0
   * - DRC
     - Not met. Clean in :doc:`part_signoff_first`, the first DRC run, and in :doc:`top_signoff`.
     - none
     - none
     - 0 (862 rules)
     - 0
   * - LVS
     - :doc:`top_signoff_probe`
     - LVS of the top treats the partition as a black box and needs a whole sign-off of the partition on the same GDS, which that run did not have.
     - The partition is signed off first on the same GDS, which is the order of ``make signoff``.
     - 13 of 14 items, error on ``inside/fsync_part``
     - 13 of 13 items at top sign-off
   * - antennas inside a level
     - Not met. Clean in :doc:`part_route`, :doc:`top_route` and both sign-off runs.
     - none
     - none
     - 0 violations after 114 bridges on 114 nets (partition)
     - 0 nets at either level
   * - antennas across the partition edge
     - :doc:`top_route`, which lists the stricter antenna check of the top as not run
     - The sign-off command judges antennas at each level alone and reads the partition at the top as a macro, so no check of its sees the gates and drivers behind a partition pin.
     - A diode stands above each partition input and beside each gate that a partition drives (559 in that run, 535 in the sign-off layouts), and :doc:`antenna_boundary` checks the merged GDS by the kit's stricter deck (``make antenna-strict``).
     - not run; 802.8 by the stricter deck with the partition diodes taken out
     - 0 over 200, worst 199.5 at the top and 198.5 in the partition

Timing
------

Setup never failed in a recorded run. The tightest path found early was the
one-cycle crossing from the clk_core configuration register into the DC
shifter of the ingress, with 0.16 ns of slack. The ingress now registers the
shift in the clk_d4 domain, which leaves 7.35 ns.

Every hold failure came from clock timing that the hold repair did not see.
Inside the partition it was the wire estimate behind tree balancing. Across
the hierarchy it was the derate on the trunks of the top. Note that the
0.40 ns of hold uncertainty on the crossings of the partition is a margin kept
for those trunks, not a limit of the specification. If you change the trunks
or the derates, run flat timing again before you touch that figure. In shift
mode the register file moves onto the root, so its hold paths exist in that
mode alone, and the first sign-off timing of the top read +0.0097 ns there
before the top got a shift-mode repair stage.

Clocks and electrical
---------------------

The first sign-off timing of the partition, on the 64-stream layout, failed
``port_buffers`` on 39 outputs driven straight from flops. The clock-tree
stage now buffers every port that switches, and sign-off reports none. The
worst skew between clk_core and a divided clock at the crossing flops is
0.118 ns in the partitions and 0.251 ns at the top, as the Crossing table
page gives it.

Physical checks
---------------

DRC ran the 862 rules of the kit without its density rules, and the SRAMs
are black boxes to DRC and LVS, so neither is checked here. The antennas
of the nets across the partition edge, which the sign-off command can't
see, are checked by the project's own run of the kit's stricter deck
(:doc:`antenna_boundary`).

Worst paths
-----------

The paths below come from the release run, :doc:`release_signoff`, at
commit ``7442fee``. The partition's layout is the same as in the counted run
at ``dcdfaf1`` (:doc:`make_signoff_head`), and so are its 12 paths. The top
was laid out again against the partition's new views, so its paths are new.

Each group gives the three worst paths of one check at one corner over both
modes. A path marked "both" has the same slack in func and shift mode to
within 0.001 ns. Slack is in ns, with 5% OCV and an uncertainty of 0.26 ns
for setup and 0.05 ns for hold. Recovery counts as setup. Register names
leave out the suffix that synthesis appends (``$_DFF_PN0_`` and the like).
The top times the partitions through their Liberty views, so top paths 4 to
6 start at a partition pin.

Partition:

=== ===== ====== ===== ============================================ ============================================= =====
no. check corner mode  start point                                  end point                                     slack
=== ===== ====== ===== ============================================ ============================================= =====
1   setup slow   func  ``u_reset_retime.stages[3]/Q``               ``u_peak.u_table.hyp_data[20]/RESET_B``       1.328
2   setup slow   func  ``u_reset_retime.stages[3]/Q``               ``u_peak.u_table.hyp_data[23]/RESET_B``       1.328
3   setup slow   func  ``u_reset_retime.stages[3]/Q``               ``u_peak.u_table.hyp_data[19]/RESET_B``       1.329
4   setup fast   func  ``scan_exit_7/Q``                            ``scan_out[7]``                               1.704
5   setup fast   func  ``scan_exit_6/Q``                            ``scan_out[6]``                               1.732
6   setup fast   func  ``scan_exit_2/Q``                            ``scan_out[2]``                               1.734
7   hold  slow   both  ``u_history.pin_write_data[98]/Q``           ``u_history.u_sram_b.u_macro/A_DIN[34]``      0.255
8   hold  slow   both  ``u_history.pin_write_data[27]/Q``           ``u_history.u_sram_a.u_macro/A_DIN[27]``      0.264
9   hold  slow   both  ``u_history.pin_write_data[84]/Q``           ``u_history.u_sram_b.u_macro/A_DIN[20]``      0.269
10  hold  fast   both  ``u_peak.u_table.g_entry[3].first[49]/Q``    ``u_peak.u_table.g_entry[2].first[113]/SCD``  0.098
11  hold  fast   both  ``u_peak.u_table.g_entry[5].first[77]/Q``    ``u_peak.u_table.g_entry[6].second[65]/SCD``  0.099
12  hold  fast   both  ``u_history.pin_write_data[64]/Q``           ``u_history.u_sram_b.u_macro/A_DIN[0]``       0.099
=== ===== ====== ===== ============================================ ============================================= =====

What to try next in the partition:

1. The retimed reset reaches the record word through 29 repair buffers in
   series, so a buffer tree built for the reset net would gain margin and
   save most of those cells.
2. The same chain feeds this bit, and because it switches only at reset it
   costs area and leakage, not switching power.
3. A further retime stage on clk_d2 would give the record word a whole
   clk_d2 period, but that is an RTL change and needs a reason under the
   freeze.
4. The exit latch is open in every low clock phase, so in functional mode it
   passes the changes of the last chain flop onto 70 to 198 fF of top wire,
   and holding it closed while ``scan_en`` is low would save that power.
5. Same as 4 for chain 6, whose exit latch runs on clk_d2 in functional
   mode.
6. Same as 4 for chain 2, which keeps 1.40 ns at the slow corner, so only
   power is worth pursuing here.
7. Two delay cells (0.86 ns at the slow corner) cover the 1.01 ns input hold
   of the SRAM, and a later clock branch for the write-word registers would
   let most of them go, once the paths into those registers are checked.
8. The write side, here on SRAM A, has at least 6.9 ns of setup to the SRAM
   pins, so it can pay for the later branch of 7.
9. Same as 7 on another bit of SRAM B, which holds 64 of the 144 write bits,
   so the saving scales with that count.
10. This scan hop joins two table entries behind different clock gates 0.10
    ns apart, and stitching the flops of each entry in one run behind its
    own gate would give such hops margin.
11. Same as 10, between the first-chunk gate of entry 5 and the second-chunk
    gate of entry 6.
12. The repair stopped at its 0.1 ns margin with one delay cell, and the
    later write branch of 7 would give this bit margin too.

Top:

=== ===== ====== ===== ============================================== ================================================= =====
no. check corner mode  start point                                    end point                                         slack
=== ===== ====== ===== ============================================== ================================================= =====
1   setup slow   func  ``u_hypstore.u_store.u_macro/A_DOUT[62]``      ``u_hypstore.rec_data[62]/D``                     1.082
2   setup slow   func  ``u_hypstore.u_store.u_macro/A_DOUT[56]``      ``u_hypstore.rec_data[56]/D``                     1.084
3   setup slow   func  ``u_hypstore.u_store.u_macro/A_DOUT[53]``      ``u_hypstore.rec_data[53]/D``                     1.088
4   setup fast   func  ``u_part3/scan_out[7]``                        ``u_egress.pin_write_data[61]/SCD``               3.229
5   setup fast   func  ``u_part0/scan_out[0]``                        ``u_part1/scan_in[0]``                            3.283
6   setup fast   func  ``u_part1/scan_out[0]``                        ``u_part2/scan_in[0]``                            3.297
7   hold  slow   shift ``u_regs.snapshot[3]/Q``                       ``u_regs.holding[16]/SCD``                        0.342
8   hold  slow   shift ``u_regs.config_request/Q``                    ``u_regs.u_config_request_sync.stage_1/D``        0.347
9   hold  slow   both  ``u_regs.snapshot[151]/Q``                     ``u_regs.g_counter[4].count[23]/SCD``             0.350
10  hold  fast   shift ``u_regs.config_valid/Q``                      ``u_regs.u_config_valid_sync.stage_1/D``          0.112
11  hold  fast   shift ``u_egress.captured[5]/Q``                     ``u_regs.counter_copy[183]/SCD``                  0.117
12  hold  fast   both  ``u_egress.captured[11]/Q``                    ``u_egress.dsc_data[11]/D``                       0.117
=== ===== ====== ===== ============================================== ================================================= =====

What to try next at the top:

1. The capture registers take their clk_d2 edge at 3.46 ns and the SRAM its
   clock at 3.63 ns, so a capture branch about 0.17 ns later would add that
   much margin, and the SRAM-to-capture hold of 2.02 ns at the fast corner
   leaves room for it.
2. The SRAM output reaches the flop through a repair buffer
   (``sg13g2_buf_1``) placed beside the flop, which adds 0.11 ns. Taking it
   out would return up to that much, and the rest has to come from the clock
   as in 1.
3. Almost all of this path is the 6.80 ns access of the SRAM at the slow
   corner, so neither area nor power can be saved on it.
4. Chain 7 leaves ``u_part3`` and enters the top's own segment at the
   egress, about 1.6 mm to the west, on 198 fF of wire at the fast corner,
   while chains 3 and 4 enter at the hypothesis store above the partition on
   16 to 17 fF. Starting the segment of chain 7 nearer the exit pin would
   shorten that wire, and holding the exit latch closed in functional mode
   (partition path 4) would stop it from switching. The hop is used only in
   shift, where it keeps 17.7 ns.
5. This hop is used only in shift, where the worst hop between partitions
   keeps 16.7 ns. The exit latch of chain 0 runs on clk_d2 in functional
   mode, and holding it closed there would stop its 84 fF of wire from
   switching, as partition path 4 describes for chain 7.
6. Same as 5, with 74 fF of wire. The six hops of chains 0 and 7, between
   all three pairs of neighbours, lie within 0.05 ns of each other, which
   shows that the trunks stay matched, so no placement change is needed.
7. In shift the register file runs on the root through its clock mux. This
   hop from a clk_d2 snapshot flop into a pclk holding flop therefore joins
   two trees that part at the first leaf buffer of the root, and one hold
   buffer (0.11 ns) covers it. Stitching the pclk flops of the register file
   in one run per chain would leave fewer such hops.
8. This is the first stage of the configuration request synchronizer, which
   is timed only in shift, where pclk comes from the root too. One hold
   buffer (0.14 ns) covers it, and because functional mode treats the
   crossing as asynchronous, nothing here is worth changing.
9. This hop joins a counter snapshot to a counter behind another clock gate
   of the register file and carries no delay cell, so ordering the flops of
   each gate together would give it margin, as in partition path 10.
10. Same as 8 in the other direction, from the core-family flag into the
    first stage of a pclk synchronizer, with one delay cell (0.08 ns at the
    fast corner).
11. Same as 7, from a capture flop of the egress into a pclk copy register,
    here with no delay cell.
12. This is a plain copy from a capture register of the egress into its
    descriptor register, with no logic and no delay cell. It meets hold
    because the descriptor register takes clk_d2 through the port gate, at
    1.67 ns against 1.47 ns at the fast corner. If that gate is ever fed
    earlier, these copies will need delay cells.

Timing exceptions
-----------------

Every exception of both levels has its reason in the comment above it, and
the tables below give each one with the endpoints that it covers in the
release run (:doc:`release_signoff`, commit ``7442fee``) at the slow corner.
Neither level uses ``set_multicycle_path`` or ``set_disable_timing``. The
crossings between the partition's three clocks carry 0.40 ns of extra hold
uncertainty, which is a margin rather than an exception (see Timing).

The counts of ``set_max_delay`` and ``set_false_path`` are sign-off's own,
from the timing audit of that run. Sign-off records no count for
``set_case_analysis``, so those were counted with OpenSTA 3.1.0 on the same
routed netlist, sign-off's slow-corner SPEF and the same SDC. The session
releases one case at a time with ``unset_case_analysis`` and compares every
path end and every check pin held constant with the full constraints. A case
counts an endpoint whose check exists only without it, whose worst slack
moves by more than 0.5 ps, or whose pin it holds constant. An endpoint whose
cut path was not its worst is missed, so these counts are lower bounds. The
same sessions find 23,158 timed endpoints in each mode of the partition, and
6,537 (func) and 6,536 (shift) at the top, which add up to sign-off's 46,316
and 13,073. The exception column names clocks and ports without the SDC's
``get_clocks`` and ``get_ports`` where the meaning stays clear.

Partition, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - exception
     - endpoints
     - reason
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - 7,701 (7,550 resets, 123 gate enables, 28 data pins), OpenSTA
     - Functional mode holds ``test_mode`` low, so the reset bypass muxes
       pass the retimed reset. Each counted endpoint loses a path from the
       ``rst_core_n`` pin.
   * - ``set_case_analysis 0 [get_ports scan_en]``, sign-off only
     - 7,733 (``SCE`` of 7,610 flops and 123 clock gates), OpenSTA
     - Sign-off holds ``scan_en`` low. The flow leaves it free so that the
       scan paths get hold repair.

Partition, shift mode:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - exception
     - endpoints
     - reason
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - 7,607 (7,550 resets, 34 gate enables, 23 data pins), OpenSTA
     - Shift holds ``test_mode`` high, which takes every reset straight from
       its pin. Each counted endpoint loses a path from the retimed reset.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - 7,733 (``SCE`` of 7,610 flops and 123 clock gates), OpenSTA
     - Shift holds ``scan_en`` high, so every register loads its scan input.
       ``scan_en`` has no input delay in shift, so without the case these
       pins would be unconstrained.
   * - ``set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]``
     - 7,705, sign-off
     - The tester holds ``rst_core_n`` inactive during shift and the bypass
       muxes take it to every register, so it is bounded to one shift
       period as an asynchronous input.
   * - ``set_false_path -hold -from [get_ports rst_core_n]``
     - 7,705, sign-off
     - The hold side of the same bound.

Top, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - exception
     - endpoints
     - reason
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - 1,241 (522 scan inputs, 395 data inputs, 308 resets, 16 others),
       OpenSTA
     - Functional mode holds ``test_mode`` low, so the gates divide, the
       register file runs on ``pclk`` and the reset synchronizers drive the
       resets.
   * - ``set_case_analysis 0 [get_ports scan_en]``, sign-off only
     - 2,118 (``SCE`` of 2,084 flops and 30 clock gates, ``scan_en`` of the
       four partitions), OpenSTA
     - Sign-off holds ``scan_en`` low. The flow leaves it free so that the
       scan paths get hold repair.
   * - ``set_max_delay 8.68 -from pclk -to clk_core_gated``
     - 177, sign-off
     - ``pclk`` meets the core family only through two-flop synchronizers
       and data held across a request and acknowledge loop, so each path is
       bounded to one period of the capturing clock and has no hold check.
   * - ``set_max_delay 17.36 -from pclk -to clk_d2``
     - 155, sign-off
     - As above.
   * - ``set_max_delay 20.0 -from {clk_core clk_core_gated clk_d2} -to pclk``
     - 390, sign-off
     - As above.
   * - ``set_false_path -hold -from pclk -to {clk_core_gated clk_d2}``
     - 332, sign-off
     - As above, the hold side.
   * - ``set_false_path -hold -from {clk_core clk_core_gated clk_d2} -to pclk``
     - 390, sign-off
     - As above, the hold side.
   * - ``set_max_delay 8.68 -to u_part*/cfg_ts_preset[*]``
     - 112, sign-off
     - TS_PRESET reaches the partitions as a static value that changes only
       while the core family is in reset, so it is bounded to one core
       period with no hold check.
   * - ``set_false_path -hold -to u_part*/cfg_ts_preset[*]``
     - 112, sign-off
     - As above, the hold side.
   * - ``set_max_delay 8.68 -from rst_n``
     - 6, sign-off
     - ``rst_n`` and ``presetn`` reach only reset synchronizers in this mode,
       so each is bounded to one period of the clock that it resets and has
       no hold check.
   * - ``set_false_path -hold -from rst_n``
     - 6, sign-off
     - As above.
   * - ``set_max_delay 20.0 -from presetn``
     - 3, sign-off
     - As above.
   * - ``set_false_path -hold -from presetn``
     - 3, sign-off
     - As above.

Top, shift mode:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - exception
     - endpoints
     - reason
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - 1,805 (1,762 resets, 20 gate enables, 11 data pins, 12 pins of
       gates and partitions), OpenSTA
     - Shift holds ``test_mode`` high, which takes every reset straight from
       its pin.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - 2,118 (as in functional mode), OpenSTA
     - Shift holds ``scan_en`` high, so every register loads its scan input.
   * - ``set_max_delay 40.0 -ignore_clock_latency -from {rst_n presetn}``
     - 1,831, sign-off
     - The tester holds ``rst_n`` and ``presetn`` inactive during shift and
       the bypass muxes take them to every register, so each is bounded to
       one shift period with no hold check.
   * - ``set_false_path -hold -from {rst_n presetn}``
     - 1,831, sign-off
     - As above, the hold side.

Sign-off's figure of excepted endpoints (15,410 at the partition, 5,348 at
the top) adds the counts of the path exceptions over both modes, so an
endpoint under a ``set_max_delay`` and its ``set_false_path -hold`` counts
twice, and the 112 ``cfg_ts_preset`` pins count under the ``pclk`` bound
too. Counted as distinct endpoints with OpenSTA, 7,705 of the partition's
23,158 are under a path exception in shift mode and none in functional mode.
At the top, 731 of 6,537 are in functional mode and 1,831 of 6,536 in shift
mode.

Release 1.1 keeps the same exceptions. Sign-off's audit of the release 1.1
run at ``f5ad54f`` (slow corner) counts these endpoints for each path
exception, with release 1.0's count in brackets; the case-analysis counts in
the tables above were not taken again for release 1.1.

================================================================ ============= =============
exception                                                        level, mode   endpoints
================================================================ ============= =============
``set_max_delay 40.0`` and ``set_false_path -hold`` from         partition,    7,778 each
``rst_core_n``                                                   shift         (7,705)
``set_max_delay 8.68`` from ``pclk`` to ``clk_core_gated``       top, func     178 (177)
``set_max_delay 17.36`` from ``pclk`` to ``clk_d2``              top, func     149 (155)
``set_max_delay 20.0`` from the core clocks to ``pclk``          top, func     385 (390)
``set_false_path -hold`` from ``pclk`` to the core clocks        top, func     327 (332)
``set_false_path -hold`` from the core clocks to ``pclk``        top, func     385 (390)
``set_max_delay 8.68`` and ``set_false_path -hold`` to the       top, func     112 each (112)
partitions' ``cfg_ts_preset`` pins
``set_max_delay 8.68`` and ``set_false_path -hold`` from         top, func     6 each (6)
``rst_n``
``set_max_delay 20.0`` and ``set_false_path -hold`` from         top, func     3 each (3)
``presetn``
``set_max_delay 40.0`` and ``set_false_path -hold`` from         top, shift    1,833 each
``rst_n`` and ``presetn``                                                      (1,831)
================================================================ ============= =============

They add up to sign-off's 15,556 excepted endpoints of the partition's
46,466 and 5,332 of the top's 13,077. The counts moved with the netlists
of release 1.1, whose clock gating and repair changed; which endpoints
moved was not traced.
