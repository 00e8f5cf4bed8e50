Release 1.1 sign-off run
========================

This run was ``make signoff`` in a clean clone of commit ``bdaf23f`` with an
empty build folder, placed beside the locked limits so that the sign-off
command compared them. It rebuilt both levels from the RTL, ran the sign-off
command at both levels and every own check, and took 1 hour 39 minutes
(09:01 to 10:40). This was the first release 1.1 run. Its top failed the
gate-level runs, which an RTL change to the assertions mended, and the
release 1.1 run is the second, at commit ``f5ad54f``
(:doc:`release_1_1_final`), which rebuilt the same netlists and routed
layouts and gave the same figures. Release 1.0 is commit ``7442fee``
(:doc:`release_signoff`).

``fsync_part`` gave SIGNOFF PASS. ``fsync_top`` gave SIGNOFF FAIL, on the
gate-level simulation alone, with the electrical and constraint checks open
on the three ``tool:`` rows of ``signoff/pending``. Every own step passed,
so the run failed step 6 and no other.

.. code-block:: text

   signoff: step 1 of 11, layout of both levels, at 09:01:16
   signoff: step 2 of 11, antennas across the partition edge, in the background, at 09:02:52
   signoff: step 3 of 11, floorplan targets on the routed layouts, at 09:02:52
   check: all targets met
   check: all targets met
   flow: the routed top check failed the top with a cell on a sample net
   signoff: step 4 of 11, feed points up to date, at 09:02:54
   signoff: step 5 of 11, sign-off of fsync_part, at 09:02:55
   PASS  gatesim      20 of 20 items passed, 2487 s
   PASS  mutants      2 of 2 items passed, 3010 s
   SIGNOFF PASS fsync_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: step 6 of 11, sign-off of fsync_top, at 09:53:09
   OPEN  electrical   18 of 19 items passed, 59 s
   OPEN  sdc          19 of 21 items passed, 172 s
   FAIL  gatesim      0 of 20 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 2318 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL fsync_top (not signed off): 28 passed; failed: gatesim; open: electrical, sdc; not applicable: frozen, rebuilt, faults
   signoff: FAIL step 6, sign-off of fsync_top
   signoff: step 7 of 11, input port loads on sign-off's wires, at 10:31:49
   loads: PASS 103 input ports, the heaviest 31.5 fF, at most 50 fF
   checks: the port load check failed the heavy sample port
   signoff: step 8 of 11, scan shift on the routed netlists, at 10:31:52
   scan: PASS all 8 chains
   scan: PASS all 8 chains
   checks: the scan shift failed all three faulty partitions
   signoff: step 9 of 11, four-state reset check on the routed netlists, at 10:32:16
   xcheck: PASS no control output unknown after reset
   signoff: step 10 of 11, flat timing, clock skew and crossing table, at 10:32:19
   flat: timing check passed
   flat: skew check passed
   flat: crossing table passed
   flat: every script failed its bad inputs with the expected message
   signoff: step 11 of 11, read-back of the top's views, at 10:36:59
   views: every one of 44 group slacks reads at most 20 ps better in the view
   views: the read-back failed both bad inputs
   antenna fsync_part: PASS, 0 failures
   antenna fsync_top: PASS, 0 failures
   antenna: the check failed the top without its partition diodes, 50 markers listed
   signoff: failed steps: 6

Before and after
----------------

Release 1.0 figures come from its release run at ``7442fee``, release 1.1
figures from this run. Slack is at the slow corner for setup and the fast
corner for hold. Loads are read on sign-off's slow-corner SPEF of the top.
Placed cells leave out fill and the SRAMs, as sign-off's ``placed_cells``
does. Power is at the slow corner on the bench workload.

============================================= ======================= =======================
figure                                        release 1.0             release 1.1
============================================= ======================= =======================
sample port wire, port to first cell          3,183 to 3,366 um       20.3 um
sample port load                              360.4 to 744.0 fF       4.7 to 5.1 fF
heaviest input port load                      744.0 fF                31.5 fF (``clk_core``)
                                              (``smp3_data[6]``)
``test_mode`` load                            249.7 fF, 5 pins        6.2 fF, 1 pin
``scan_en`` load                              65.9 fF                 20.5 fF
placed cells, partition                       31,275                  29,010
placed cells, top                             12,410                  12,227
placed cells, 4 partitions and top            137,510                 128,267
power, partition                              13.68 mW                10.23 mW
power, top's own cells                        4.34 mW                 3.81 mW
power, whole design (goal at most 53.2 mW)    59.08 mW                44.72 mW
partition setup, hold                         +1.328, +0.098 ns       +0.866, +0.010 ns
top setup, hold                               +1.082, +0.112 ns       +1.218, +0.108 ns
flat setup, hold, both modes                  +1.040, +0.071 ns       +0.473, +0.044 ns
flat hold from the sample inputs, fast        not reported alone      +0.160 ns (func),
corner                                                                +0.127 ns (shift)
clk_core skew, whole die                      0.258 ns                0.311 ns
insertion, root pin to any flop               3.960 ns                4.045 ns
crossing skew, partitions and top             0.118, 0.251 ns         0.247, 0.298 ns
static IR drop, partition and top             0.019%, 0.101%          0.016%, 0.095%
view read-back, worst group against flat      sample hold 43 to       17 ps better
                                              122 ps better (fail)    (``scan_in`` setup),
                                                                      samples within 9 ps
mutants caught at the top, all and control    27 of 30, 16 of 20      26 of 30, 14 of 20
bench run time, partition and top             108.0, 101.5 s          169.3, 190.6 s
============================================= ======================= =======================

Setup slack fell at the partition, where setup repair now touches failing
paths alone, and in flat timing, whose worst path (+0.473 ns) runs from the
top's retimed reset (``u_reset_retime.stages[3]``) to
``u_hypstore.pin_address[3]``. Skew and insertion grew a little.
Every figure stays inside its limit.

Power by cell group
-------------------

``make power-breakdown`` split sign-off's power of both levels by cell
group on the routed netlists of this run, and at both levels the groups add
up to sign-off's ``power_mw`` (:doc:`power_release_1_0` describes the
groups). The tables set them beside release 1.0, in cells and mW.

========================================= ======= ====== ======= ======
``fsync_part``                            1.0             1.1
group                                     cells   mW     cells   mW
========================================= ======= ====== ======= ======
Registers behind a clock gate, clk_core   5,711   1.569  6,653   2.275
Registers behind a clock gate, clk_d2     67      0.000  66      0.000
Registers behind a clock gate, clk_d4     768     0.444  768     0.444
Registers without a clock gate, clk_core  1,003   3.875  63      0.279
Registers without a clock gate, clk_d2    21      0.041  21      0.041
Registers without a clock gate, clk_d4    48      0.060  48      0.061
Clock buffers, clk_core tree              1,988   2.058  2,117   1.235
Clock buffers, clk_d2 tree                33      0.086  32      0.076
Clock buffers, clk_d4 tree                277     0.126  256     0.142
Clock gates                               123     0.115  195     0.228
SRAMs                                     3       4.572  3       4.566
Combinational logic                       13,424  0.321  17,579  0.743
Timing repair (rebuffer, split, remap)    5,560   0.317
Design repair (fanout, slew, capacitance) 721     0.033  606     0.085
Hold repair (delay cells and buffers)     913     0.064  383     0.051
Port buffers                              138     0.003  138     0.002
Tie cells                                 480     0.000  81      0.000
Antenna diodes                                           4       0.000
Sign-off power_mw                                 13.685         10.227
========================================= ======= ====== ======= ======

========================================= ======= ====== ======= ======
``fsync_top``                             1.0             1.1
group                                     cells   mW     cells   mW
========================================= ======= ====== ======= ======
``fsync_part`` partitions                 4       54.739 4       40.910
Registers behind a clock gate, clk_core   31      0.019  31      0.018
Registers behind a clock gate, clk_d2     1,298   0.352  1,427   0.351
Registers behind a clock gate, pclk       276     0.081  276     0.081
Registers without a clock gate, clk_core  50      0.219  50      0.218
Registers without a clock gate, clk_d2    344     0.675  215     0.428
Registers without a clock gate, pclk      85      0.148  85      0.148
Clock buffers, clk_core tree              76      0.502  72      0.483
Clock buffers, clk_d2 tree                395     0.696  423     0.551
Clock buffers, pclk tree                  72      0.132  79      0.134
Clock buffers, dsc_clk tree               1       0.005  1       0.005
Clock trunks to the partitions            39      0.311  39      0.366
Clock gates and divider gates             34      0.060  36      0.062
SRAMs                                     3       0.909  3       0.909
Combinational logic                       5,207   0.031  5,253   0.031
Timing repair (rebuffer, split, remap)    1,565   0.008  1,562   0.009
Design repair (fanout, slew, capacitance) 53      0.000  98      0.000
Hold repair (delay cells and buffers)     1,563   0.192  1,302   0.014
Port buffers, tie cells, antenna diodes   1,321   0.000  1,278   0.001
Sign-off power_mw                                 59.079         44.718
========================================= ======= ====== ======= ======

Note that the partition's 4,040 fanout tree buffers count as combinational
logic, because the script knows them by no name prefix (they are named
``tree_``), so that row grew and no timing repair row is left. Fill cells
are left out of both tables.

Sample inputs
-------------

In release 1.0 the top timed the sample ports against the clk_d4 edge at the
pin, because the top has no clk_d4 register of its own. Hold repair then put
four or five delay cells and a buffer on every sample net in the band above
the partitions, so each sample port drove 3.2 to 3.4 mm of wire. The top's
views could not carry that line, and the read-back read sample hold 43 to
122 ps better than flat timing (:doc:`view_readback`).

The top's constraints now count the sample budgets from the clk_d4 arrival
at the capture registers inside the partitions, in both modes. Where the
partitions are read as timing views, that arrival is the partition's clk_d4
pin plus the shortest latency that the view gives behind it. The 40 sample
nets are marked do-not-touch and wired straight from the port to the
partition pin, and each partition sample input meets its buffer 4 um from
the pin. The 5% derates on the top's unshared clock trunk take up to 0.1 ns
of hold from these inputs, so the partition keeps 0.15 ns of hold margin of
its own (minimum input delay -0.15 ns). Flat timing keeps +0.160 ns of hold
at the worst sample input in functional mode and +0.127 ns in shift, at the
fast corner, and the read-back of the views now agrees with flat timing at
the samples within 9 ps.

Sign-off reads the partitions as Liberty views and cannot see the registers
or buffers behind their pins. It reads the sample budget from the pins, and
the straight sample nets as ports without a buffer:

.. code-block:: text

   fail port_buffers: 40 ports meet logic with no buffer or pad between: smp0_data[0], smp0_data[1], smp0_data[2], smp0_data[3], smp0_data[4] and 35 more
   fail input_delay/func: smp0_data[0], smp0_data[1], smp0_data[2] and 37 more: [1.437, 15.44] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 14)
   fail input_delay/shift: smp0_data[0], smp0_data[1], smp0_data[2] and 7 more: [-0.1293, 9.871] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 10); ...

These are the three ``tool:`` rows in ``signoff/pending``. The project's
own checks stand in for them, and all passed in this run: flat timing,
which reports the sample inputs on their own, the floorplan check of the
routed layouts with ``make layout-check-case``, and ``make port-loads``
with ``port-loads-case``.

.. code-block:: text

   check: PASS pins: all 10 sample inputs meet one buffer or delay cell within 40.0 um of the pin
   check: PASS pins: all 40 sample ports are wired straight to their partition pins, with no cell on the nets
   check: FAIL pins: 39 sample nets straight, 1 carry cells or other pins: {u_part0/smp_data[0]}
   flat: func fast: worst hold slack from the sample inputs 0.160 ns over 40 endpoints
   flat: shift fast: worst hold slack from the sample inputs 0.127 ns over 40 endpoints

The third line is the bad case, a buffer put on one sample net of the
routed top, which the check must fail.

Input port loads
----------------

In release 1.0 ``test_mode`` reached five pins without a buffer, because it
is held by case analysis and the port buffering leaves such ports out.
``scan_en``'s buffer stood inside the band, and the sample ports carried the
hold cells' wire. Every input port is now buffered beside its pin, and
``test_mode`` gets a buffer inserted by the flow. ``make port-loads`` reads
every input port's load on sign-off's slow SPEF and fails above 50 fF:

.. code-block:: text

   loads: PASS 103 input ports, the heaviest 31.5 fF, at most 50 fF
   loads: FAIL smp0_data[0] loads the SoC with 180.1 fF, above 50 fF

The second line is the bad case, one sample net's capacitance raised a
hundredfold. The heaviest ports are ``clk_core`` (31.5 fF) and ``pclk``
(29.1 fF), whose port buffers drive the clock roots.

Power
-----

The power breakdown of release 1.0 (:doc:`power_release_1_0`) put 5.40 of
the partition's 13.68 mW in 1,003 clk_core registers without a clock gate
and the 175 leaf buffers that drove only them. The RTL now gates the
partition's correlator stages, peak picker stages and window counters,
history capture and SRAM address registers, hypothesis table entries and
record queue, and configuration copies, and at the top the record capture
of the hypothesis store and the descriptor capture of the egress. The
partition's layout keeps only the buffers that a limit or a path needs:
fanout trees built by location, one tie for up to 8 SRAM pins, setup repair
on failing paths only, hold repair to a 0.05 ns margin with a check on
extracted wires, and no crosstalk cures. The top's sign-off now has a goal
of at most 53.2 mW for the whole design, 10% below release 1.0.

The ungated clk_core registers of the partition fell from 1,003 to 63 and
their power from 3.875 to 0.279 mW, and the clk_core tree from 2.058 to
1.235 mW. The gated registers cost 0.71 mW more, since they now hold most
of the pipeline. The partition draws 10.23 mW (13.68 before) and the whole
design 44.72 mW, which meets the goal with 8.5 mW to spare:

.. code-block:: text

   fsync_top goals pass power_mw | 44.718 (at most 53.2)

Attempts
--------

These attempts decided something on the way to this run, the failed ones
included:

* The first top probe with the sample budget counted from the partition
  pins plus the view's latency. Sign-off's constraint check read the budget
  as [1.486, 15.49] ns instead of [0, 14], which became the ``tool:`` row
  for functional mode.
* Hold in shift mode at the fast corner missed by 0.025 ns until the shift
  budget of the samples also counted from the partitions.
* Flat timing in shift with the sample budget counted from the mean of all
  root registers read -0.046 ns of hold, and counted from each partition's
  sample valid capture register +0.008 ns, which flat timing now uses.
* The placer pulled ``scan_en``'s port buffer 300 um into the band, which
  left 75 fF on the port, until every port buffer was moved beside its port
  and kept there.
* The partition's repairs, fifteen attempts described in the commit message
  "Partition repairs keep only the buffers that a limit or a path needs":
  the placer's own buffers (4,994 kept on ideal clocks, none now),
  synthesis's buffer trees (taken out before placement), fanout trees built
  by location (reset 1,119 buffers against 1,103 at least, ``scan_en``
  1,106 against 1,104), an early SRAM clock branch (taken back, below), setup repair on failing
  paths alone, a track of global-route overflow at a strap column cleared by
  repairing slew and load before the last placement, the hold margin (0.1 ns
  took 860 hold buffers and 0.05 ns took 119 on one placement), hold checked
  again on extracted wires, the names of the tree buffers, and trees of
  ``sg13g2_buf_2``.
* With the gated RTL, one gcell edge at a TopMetal1 strap column of the
  partition came out one track over its adjusted capacity (9 on 8) until
  global routing kept a little less of Metal2 and Metal4 in hand (0.45 and
  0.10 in place of 0.5 and 0.15). A change of Metal2 alone left the edge as
  it was.
* The SRAMs clocked 0.8 ns early from a branch higher up the partition's
  tree saved about 300 delay cells, but flat timing measured 1.010 ns of
  clk_core skew in every partition against 0.6 ns, because it counts the
  SRAM clock pins. The branch was taken out.
* The gate on the register file's 29-bit configuration holding register was
  taken back, because the top's global route then left one gcell edge one
  track over (x 1,750 um, y 2,326 um).
* Flat timing of the gated partitions failed hold at four SRAM write inputs
  by 0.020 ns at the fast corner, where the partition's sign-off kept
  +0.011 ns. Flat timing reads the kit's copy of the SRAM Liberty and the
  flow and sign-off the platform's, which differ by 0.031 ns on that path.
  The SRAM clock pins now take 0.12 ns of hold uncertainty in place of
  0.05 ns.
* The first release 1.1 run, at commit ``e3952d5``, stopped at the
  floorplan targets, which were first checked on the gated layouts there.
  The placer had pulled the partition's ten sample input buffers 94 to
  206 um in towards the capture registers, so the straight wire from the
  top ran on inside the partition and the partition's sample pins read 15
  to 27 fF in its view (2 to 4 fF in release 1.0). The check printed:

  .. code-block:: text

     check: FAIL pins: 0 sample inputs buffered beside the pin, the rest meet more or other cells or a far buffer: {smp_data[0]} {smp_data[1]} {smp_data[2]} {smp_data[3]} {smp_data[4]} {smp_data[5]} {smp_data[6]} {smp_data[7]} smp_first smp_valid

  The partition's clock tree stage now moves each of the ten buffers beside
  its pin and keeps it there. The changed placement left one horizontal
  gcell edge one track over its adjusted capacity (14 on 13), so global
  routing takes Metal3 at 0.45 like Metal2. The run was stopped and started
  again at ``bdaf23f``.
* The mutation check at the top catches 26 of 30 mutants and 14 of 20 in
  control, exactly at the bars of 26 and 14, and the partition's own 28 of
  30 and 19 of 20. A new survivor in changed code, bit 7 of the threshold
  copy inverted in the partition's configuration compare, can't be caught
  by any test of the locked testbench (``tb/README.rst``).

Failed or not checked
---------------------

* The top's gate-level simulation failed all 20 items, every one from the
  third random start state. Each run stops at 4 ns, the first root edge, on
  the hypothesis table's assertion that every chunk is read before the next
  write of its entry, in ``u_part1`` (entry 3), where the top's bench
  simulates the partitions from their RTL. The assertion is disabled by the
  partition's retimed reset, which at that edge still holds its random
  start value. The start states of all ones and of seeds 1 and 2 pass, and
  the partition's own gate-level runs pass. It stands in ``signoff/pending``
  as ``fsync_top:gatesim``, and it made the top SIGNOFF FAIL, so ``make
  handoff`` refused the top. The assertions now hold from the first reset
  on, and the run at ``f5ad54f`` passed the gate-level runs
  (:doc:`release_1_1_final`).

  .. code-block:: text

     fail synth/test=workload: fails from seed3: %Error: fsync_peak_table.sv:413: Assertion failed in fsync_tb.dut.u_u_part1.u_peak.u_table.g_check[3]: 'assert' failed.

* Without that miss the top would still be SIGNOFF OPEN, not PASS, for the
  three ``tool:`` rows above.
* The bench runs took 169 s at the partition and 191 s at the top against
  40 s (``signoff/pending``).
* Not checked: DRC density rules and fill, the SRAMs inside (black boxes to
  DRC and LVS), glitch power, the SFD values against the standard's own
  vectors, timing views of the shift mode, and the four partition instances'
  power apart, since the top counts each at the partition's own figure.
