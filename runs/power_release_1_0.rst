Power breakdown of release 1.0
==============================

Release 1.0 draws 59.08 mW at the slow corner (1.08 V, 125 C) on the bench
workload, of which the four partitions take 54.74 mW. This record splits
that figure by cell group at both levels, so that you can see which
registers, trees and repair cells the power goes to. It reads the release
run at commit ``7442fee`` (:doc:`release_signoff`), namely the per-instance
power table and the report of sign-off's power check at each level, the
routed netlists of both levels and the functional constraints of that
commit. The lines of the power check in the two reports were:

.. code-block:: text

   fsync_part  total: 13.68 mW on the run test=workload, mode func, corner slow_1p08V_125C
   fsync_top   total: 59.08 mW on the run test=workload, mode func, corner slow_1p08V_125C
   fsync_top   each fsync_part counts with the 13.68 mW of its own run
   both        activity comes from a run without cell delays, so glitch power is left out

How the cells are grouped
-------------------------

``scripts/power/breakdown.py`` follows every clock from its port, and at the
top from the divider's gates, through buffers, inverters, clock gates and
clock muxes to the register, SRAM and partition pins. A register is behind a
gate when a functional clock gate (``sg13g2_slgcp_1``, the ``u_cell`` of a
clock gate wrapper) lies on its clock path. A clock mux passes only the
input that the functional mode's case value selects, so the register file
counts under pclk. Every buffer on a clock path counts with that clock's
tree, also where it stands behind a gate, and the top's buffers whose only
loads are partition clock pins are its trunks. The eight scan lockup
latches of the partition count as clk_d2 registers. Repair cells are sorted
by the name prefix that the router gives them, tie cells and diodes by
their cell, and every other cell counts as combinational logic.

The register rows add up exactly to sign-off's own ``sequential_power_mw``
(5.989 and 1.494 mW), and the clock buffers, trunks and gates to its
``clock_power_mw`` (2.386 and 1.705 mW), at both levels. The tables below
are the output of ``make power-breakdown`` on the release run's sign-off
folders and routed netlists. A figure of 0.000 mW is below 0.5 uW.

Power of ``fsync_part``
-----------------------

=========================================  =======  ======  =====
group                                      cells    mW      %
=========================================  =======  ======  =====
Registers behind a clock gate, clk_core    5,711    1.569   11.5
Registers behind a clock gate, clk_d2      67       0.000   0.0
Registers behind a clock gate, clk_d4      768      0.444   3.2
Registers without a clock gate, clk_core   1,003    3.875   28.3
Registers without a clock gate, clk_d2     21       0.041   0.3
Registers without a clock gate, clk_d4     48       0.060   0.4
Clock buffers, clk_core tree               1,988    2.058   15.0
Clock buffers, clk_d2 tree                 33       0.086   0.6
Clock buffers, clk_d4 tree                 277      0.126   0.9
Clock gates                                123      0.115   0.8
SRAMs                                      3        4.572   33.4
Combinational logic                        13,424   0.321   2.3
Timing repair (rebuffer, split, remap)     5,560    0.317   2.3
Design repair (fanout, slew, capacitance)  721      0.033   0.2
Hold repair (delay cells and buffers)      913      0.064   0.5
Port buffers                               138      0.003   0.0
Tie cells                                  480      0.000   0.0
Fill and decap cells                       87,862   0.000   0.0
Sum of the groups                          119,140  13.685  100.0
Sign-off power_mw                                   13.685  100.0
=========================================  =======  ======  =====

The groups add up to 13.685 mW against sign-off's 13.685 mW, a difference of +0.000% (limit 0.5%).

Registers of ``fsync_part`` by RTL unit:

==================  ========  =====  ========  =======  ==========
unit                clock     gated  gated mW  ungated  ungated mW
==================  ========  =====  ========  =======  ==========
``u_peak``          clk_core  5,556  1.387     519      1.977
``u_correlator``    clk_core  0      0.000     257      0.975
``u_history``       clk_core  154    0.181     182      0.745
``u_ingress``       clk_d4    768    0.444     48       0.060
``fsync_part``      clk_core  1      0.000     41       0.163
``u_peak``          clk_d2    64     0.000     17       0.033
``u_reset_retime``  clk_core  0      0.000     4        0.016
``fsync_part``      clk_d2    3      0.000     4        0.008
all                           6,546  2.013     1,072    3.976
==================  ========  =====  ========  =======  ==========

Clock buffers of ``fsync_part`` by their loads:

========  ==================================  =====  =====
clock     loads                               cells  mW
========  ==================================  =====  =====
clk_core  mixed loads, gates, SRAMs or ports  31     0.463
clk_core  registers behind a gate only        1,782  0.073
clk_core  ungated registers only              175    1.522
clk_d2    mixed loads, gates, SRAMs or ports  7      0.016
clk_d2    registers behind a gate only        14     0.000
clk_d2    ungated registers only              12     0.070
clk_d4    mixed loads, gates, SRAMs or ports  20     0.072
clk_d4    registers behind a gate only        230    0.011
clk_d4    ungated registers only              27     0.043
========  ==================================  =====  =====


Power of ``fsync_top``
----------------------

=========================================  ======  ======  =====
group                                      cells   mW      %
=========================================  ======  ======  =====
fsync_part partitions, at 13.685 mW each   4       54.739  92.7
Registers behind a clock gate, clk_core    31      0.019   0.0
Registers behind a clock gate, clk_d2      1,298   0.352   0.6
Registers behind a clock gate, pclk        276     0.081   0.1
Registers without a clock gate, clk_core   50      0.219   0.4
Registers without a clock gate, clk_d2     344     0.675   1.1
Registers without a clock gate, pclk       85      0.148   0.3
Clock buffers, clk_core tree               76      0.502   0.8
Clock buffers, clk_d2 tree                 395     0.696   1.2
Clock buffers, pclk tree                   72      0.132   0.2
Clock buffers, dsc_clk tree                1       0.005   0.0
Clock trunks to the partitions, clk_core   13      0.185   0.3
Clock trunks to the partitions, clk_d2     13      0.085   0.1
Clock trunks to the partitions, clk_d4     13      0.041   0.1
Clock gates                                30      0.029   0.0
Clock divider gates                        4       0.031   0.1
SRAMs                                      3       0.909   1.5
Combinational logic                        5,207   0.031   0.1
Timing repair (rebuffer, split, remap)     1,565   0.008   0.0
Design repair (fanout, slew, capacitance)  53      0.000   0.0
Hold repair (delay cells and buffers)      1,563   0.192   0.3
Port buffers                               161     0.000   0.0
Tie cells                                  619     0.000   0.0
Antenna diodes                             541     0.000   0.0
Fill and decap cells                       61,596  0.000   0.0
Sum of the groups                          74,013  59.079  100.0
Sign-off power_mw                                  59.079  100.0
=========================================  ======  ======  =====

The groups add up to 59.079 mW against sign-off's 59.079 mW, a difference of +0.000% (limit 0.5%).

Registers of ``fsync_top`` by RTL unit:

==================  ========  =====  ========  =======  ==========
unit                clock     gated  gated mW  ungated  ungated mW
==================  ========  =====  ========  =======  ==========
``u_arbiter``       clk_d2    72     0.052     123      0.247
``u_viterbi``       clk_d2    576    0.214     17       0.033
``u_regs``          pclk      276    0.081     85       0.148
``u_hypstore``      clk_d2    74     0.003     98       0.188
``u_egress``        clk_d2    128    0.001     90       0.175
``u_arbiter``       clk_core  0      0.000     29       0.118
``u_regs``          clk_d2    448    0.082     16       0.032
``u_clkgen``        clk_core  0      0.000     13       0.061
``u_regs``          clk_core  31     0.019     2        0.008
``u_reset_retime``  clk_core  0      0.000     4        0.016
``u_egress``        clk_core  0      0.000     1        0.008
``u_hypstore``      clk_core  0      0.000     1        0.008
all                           1,605  0.453     479      1.041
==================  ========  =====  ========  =======  ==========

Clock buffers of ``fsync_top`` by their loads:

========  ==================================  =====  =====
clock     loads                               cells  mW
========  ==================================  =====  =====
clk_core  mixed loads, gates, SRAMs or ports  44     0.328
clk_core  partition pins only                 13     0.185
clk_core  registers behind a gate only        7      0.008
clk_core  ungated registers only              25     0.166
clk_d2    mixed loads, gates, SRAMs or ports  32     0.187
clk_d2    partition pins only                 13     0.085
clk_d2    registers behind a gate only        267    0.151
clk_d2    ungated registers only              96     0.357
clk_d4    partition pins only                 13     0.041
pclk      mixed loads, gates, SRAMs or ports  10     0.047
pclk      registers behind a gate only        48     0.032
pclk      ungated registers only              14     0.053
dsc_clk   mixed loads, gates, SRAMs or ports  1      0.005
========  ==================================  =====  =====


Where the power goes
--------------------

In the partition, the three history SRAMs take a third of the power (4.572
of 13.685 mW), which the four-cycle slot of read, write-back and chunk read
sets. Registers take 5.989 mW, and 3.875 mW of that is in the 1,003 clk_core
registers that have no clock gate, against 1.569 mW in the 5,711 that have
one. The clk_core tree takes 2.058 mW, and 1.522 mW of it is in the 175
buffers whose only loads are those ungated registers. The buffers behind
the gates, 1,782 of them, take 0.073 mW. Logic and every repair cell
together take 0.738 mW, about 5%.

At the top, the partitions take 54.739 mW and the top's own cells 4.340 mW.
Of the top's own power, the three SRAMs take 0.909 mW (the arbiter's
scoreboard alone 0.793 mW), the clock buffers, trunks and gates 1.705 mW and
the registers 1.494 mW. As in the partition, the ungated registers cost more
than the gated ones, 344 of them at clk_d2 taking 0.675 mW.

What could be recovered
-----------------------

The largest item that the RTL can change is the ungated clk_core registers
of the partition. All 257 registers of ``u_correlator``, 519 of ``u_peak``
and 182 of ``u_history`` are among them. Together with the 175 leaf buffers
that drive nothing else, they take 5.40 mW a partition and 21.6 mW over the
four, 37% of the block. An ungated clk_core register averages 3.86 uW and a
gated one 0.27 uW, but the gated ones are mostly hypothesis table and peak
state that loads rarely. The correlator takes one new word per clk_d4 period
(four core cycles), so a gate that opens only in the cycle that loads each
stage would pass about one edge in four. How much that saves depends on how
often each register really loads, which this table can't tell, so the 5.40
mW is a bound and not an estimate of the gain. At the top the same holds for
the 344 ungated clk_d2 registers, 311 of them in ``u_arbiter``,
``u_hypstore`` and ``u_egress``, and for the 96 buffers (0.357 mW) whose
only loads are ungated clk_d2 registers.

Repair cells take 0.417 mW a partition (3.0%) and 0.200 mW at the top, so
little can be recovered there. In the partition, 5,560 timing repair cells
take 0.317 mW, and a repair with less margin could drop part of them, since
the partition signs off with 1.328 ns of setup slack. At the top, 40 hold
buffers (``sg13g2_buf_4``) on the sample data and control nets take 0.140
mW of the 0.192 mW of hold repair. They pad hold on the long sample wires
(:doc:`closure`), and stay while the sample ports are timed as they are.

Checks
------

At both levels the groups add up to sign-off's ``power_mw`` within 0.001%,
against the script's limit of 0.5%. The script stops with a message and a
non-zero exit status when a file or column is missing, when the power table
and the netlist list different cells, and when the groups miss ``power_mw``
by more than 0.5%. It was run once on a copy of the partition's power table
cut off after 3,000,000 bytes, and stopped as it must:

.. code-block:: text

   breakdown: reading /tmp/power_bad/instances.tsv
   breakdown: FAIL /tmp/power_bad/instances.tsv line 66158 has 4 fields, not 6
   exit 1

In a build folder without a sign-off run, ``make power-breakdown`` stops on
the partition's missing power table in the same way.

Not checked
-----------

* Glitch power, which sign-off leaves out because its activity comes from a
  run without cell delays.
* The four partition instances separately. The top counts each at the
  power of the partition's own run, so differences in activity between
  ``u_part0`` and ``u_part3`` are not seen.
* The typical and fast corners.
* The gain of gating the ungated registers, which needs the RTL change and
  a new sign-off run.
* The clock buffers with mixed loads (gates, SRAMs, ports and registers of
  both kinds), which are not split further.
* The repair kinds rest on the router's name prefixes, so a repair cell
  that a later flow names otherwise is counted as combinational logic.
