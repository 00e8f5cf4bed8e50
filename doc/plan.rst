Ratlam-FSYNC specification
==========================

Ratlam-FSYNC finds IEEE 802.15.4 SUN FSK frames with forward error correction
(Wi-SUN FSK, 50 kbaud, 2-FSK) in the discriminator output of a two-antenna
channelizer, and hands the SoC one 64-bit descriptor for every
frame whose PHY header (PHR) decodes cleanly. It is built in IHP SG13G2 as two
levels: the partition ``fsync_part``, placed four times as ``u_part0`` to
``u_part3``, and the top ``fsync_top``, which holds the clock generator, the
PHR decoder, the frame bookkeeping and the register file.

The number of streams per partition is the package constant
``fsync_pkg::STREAMS``, which both levels read, so that neither level takes a
parameter override. It is 48 in this release, the value in the supported
range of 48 to 64 that brought the first synthesis nearest the planned
partition size of about 17,500 cells (22,553 at 48 streams, and more at any
larger value), so the block serves ``4*STREAMS`` = 192 streams (96 channels
on each antenna). Partitions 0 and 1 carry antenna A, partitions 2 and 3
antenna B. Stream ``i`` of partition ``p`` has the global
number ``p*STREAMS + i``, is channel ``(p%2)*STREAMS + i`` of antenna ``p/2``,
and its partner on the other antenna is stream ``i`` of partition ``p^2``.

Normal operation follows a sample from the port to the descriptor. Every
number that verification needs is given once, in the section of the unit that
owns it. Ports and registers are in the interface description.

This is the specification of releases 1.4 and 1.5, which have the same
function. It differs from that of releases 1.0 to 1.3 only in the ID value
and STATUS bit 3, which both add to the routed top as a functional ECO
(section Functional ECO of release 1.4).

.. contents::
   :local:
   :depth: 1

Rates and units
---------------

========================== ============================== =====================
quantity                   value                          note
========================== ============================== =====================
core cycle                 8.68 ns (115.2 MHz)            unit of all timestamps
clk_d4 cycle (slot)        34.72 ns, 4 core cycles        one sample per partition
round                      72 slots, 288 core cycles      2.5 us, one sample per stream
symbol                     8 rounds, 2304 core cycles     20 us (50 kbaud)
timestamp                  28 bits of core cycles         wraps after 2.33 s
timestamp unit ``U``       256 core cycles (2.22 us)      timestamp bits 27:8
symbol in ``U``            9
========================== ============================== =====================

The longest frame (2047 octets with rate-1/2 coding) lasts 32,752 symbols,
655 ms. The timestamp therefore wraps no sooner than twice the longest frame.

Sample ingress
--------------

A partition receives one transfer per clk_d4 cycle on ``smp_data[7:0]``,
``smp_valid`` and ``smp_first``. The channelizer sends ``STREAMS`` valid
samples per round, streams in order, with ``smp_first`` set on the sample of
stream 0. ``smp_data`` is a two's-complement discriminator value. A round
lasts 72 slots. The ingress takes any round of at least ``STREAMS`` slots,
but the arbiter's frame times assume 72.

The ingress keeps a stream counter and a 9-bit round counter. A valid
transfer with ``smp_first`` set starts a new round as stream 0. Each further
valid transfer takes the next stream number. Valid transfers after stream
``STREAMS-1`` of a round, and all transfers before the first ``smp_first``
after reset, are ignored. The sample phase ``p`` of a round is its round count
modulo 8, where the first round after reset is round 0.

DC tracking
~~~~~~~~~~~

Each stream has a signed 16-bit DC estimate ``dc`` (8 fraction bits), reset
to 0. For a sample ``x`` of stream ``s``, with ``k`` the configuration field
``DC_SHIFT``:

.. code-block:: text

   y    = x - (dc >>> 8)                        10-bit signed, uses the old dc
   dc'  = dc + (((x <<< 8) - dc) >>> k)         17-bit intermediate, kept to 16 bits
   q    = y >>> 2                               floor division by 4
   sym  = min(max(q, -32), 31)                  6-bit signed soft symbol

``>>>`` is an arithmetic shift (rounding towards minus infinity). The
intermediate ``(x <<< 8) - dc`` is 17 bits, and the sum is saturated to the
16-bit range. ``DC_SHIFT`` values of 0 and 1 behave as 2. A positive soft
symbol means a transmitted 1.

Sample history
--------------

The history holds, for every stream ``s`` and phase ``p``, the last 24 soft
symbols of that stream taken at that phase, one symbol period apart. The
144-bit entry at address ``8*s + p`` is split over three single-port SRAMs:
SRAM A (bits 63:0, 512x64), SRAM B (bits 127:64, 512x64) and SRAM C (bits
143:128, 512x16). Symbol ``j`` (``j = 0`` the newest, 23 the oldest) lies in
bits ``6*j+5`` to ``6*j``.

When a sample of stream ``s`` arrives in round ``r``, the entry ``(s, r%8)``
is read, shifted by one symbol towards the old end, the new symbol is put in
bits 5:0, and the result is written back and passed to the correlator::

   new = {old[137:0], sym}

Slot schedule
~~~~~~~~~~~~~

Every clk_d4 period is a slot of four core cycles. Cycle c0 begins with the
clk_d4 edge. The SRAM inputs are driven from registers beside the SRAM pins,
so a command that the pin registers hold during a cycle is performed by the
SRAM at the edge that ends it.

======= =================================================== ==================
cycle   pin registers hold                                  read data
======= =================================================== ==================
c0      read of the entry of the sample captured one slot   
        earlier
c1      chunk read for the hypothesis table, or nothing     main word appears,
                                                            captured at the end
                                                            of c1
c2      nothing                                             chunk word appears,
                                                            captured at the end
                                                            of c2
c3      write of the shifted word                           
======= =================================================== ==================

Each SRAM therefore sees at most one access in a core cycle, and the entry
written in c3 is not read again for eight rounds. The read data of the SRAMs
comes 6.4 to 6.6 ns after the clock at the slow corner, so it is captured
with no logic in front of the capture registers.

Start after reset
~~~~~~~~~~~~~~~~~

The SRAMs start with unknown contents, and after ``rst_n`` alone they hold
old streams. The ingress keeps one flag per phase, set by reset. While the
flag of phase ``p`` is set, the write-back of every entry of that phase
treats the old word as zero. The flag clears when the round that used it
ends. Hit decisions are held off for the first 192 rounds after reset
(rounds 0 to 191), the time in which every entry of every phase has been
written 24 times. This dead time is 480 us after the first ``smp_first``.
The channelizer must deliver all ``STREAMS`` samples in every round, or the
entries of a missing stream keep old symbols for up to 24 symbol periods.

Correlation and threshold
-------------------------

Every new word is scored against two 24-symbol templates. Each is the last 8
symbols of the preamble followed by one of the two coded SFD values of IEEE
Std 802.15.4-2020, subclause 19.2.1.2 (SFD field). Bits are listed in the
order of transmission, and a 1 maps to +1, a 0 to -1.

=========== ========================== ==================================
variant     preamble tail (8 symbols)  SFD b0 to b15 (16 symbols)
=========== ========================== ==================================
0           0 1 0 1 0 1 0 1            0110 1111 0100 1110 (0x6F4E)
1           0 1 0 1 0 1 0 1            0110 0011 0010 1101 (0x632D)
=========== ========================== ==================================

The last transmitted symbol (b15) lines up with the newest history symbol.
With ``t_v[j]`` the template value for history position ``j``, that is
template position ``23 - j``:

.. code-block:: text

   C_v = sum over j of t_v[j] * s[j]        11-bit signed, |C_v| <= 768
   E   = sum over j of s[j] * s[j]          15 bits, E <= 24576
   pass_v = (C_v > 0) and (8 * C_v * C_v > T * E)

``T`` is the 8-bit field ``THRESHOLD`` (the normalized score ``C*C/E`` in
units of 1/8; the score can't exceed 24, that is ``T`` = 192). When both
variants pass, the one with the larger ``C`` is taken, and variant 0 on a
tie. A sample that passes has the score pair ``(C, E)`` of its variant.

Peak picker
-----------

Each stream has its own peak state in registers: an active flag, a count of
samples in the window (1 to 8), and the best sample's ``C`` (10 bits,
positive), ``E``, phase, variant and decision timestamp.

For each sample with hit decisions enabled:

#. With no window open, a passing sample opens one. It becomes the best, and
   the count is 1.
#. With a window open, the sample joins it and the count rises by one. A
   passing sample replaces the best when ``C_new^2 * E_best > C_best^2 *
   E_new``; on equality the earlier sample stays.
#. The sample that brings the count to 8 closes the window, and the best
   becomes a hit for the hypothesis table.

Hit decisions are enabled when the configuration has been copied since the
last reset, ``CTRL.ENABLE`` is set and the 192-round dead time has passed.
Disabling stops new windows from opening. A window already open runs to its
end as if enabled, replacements included.

Latency and timestamp
~~~~~~~~~~~~~~~~~~~~~

A sample's hit decision, its threshold compare and peak update, is final
exactly ``L = 16`` core cycles after the clk_d4 edge that captured it at the
port. The budget is 4 cycles of ingress and DC tracking, 3 of history access,
3 of correlation trees, 3 of normalization and threshold and 2 of peak
update, 15 in all, rounded up to the next multiple of 4.

Each partition and the top keep a 28-bit timestamp that counts core cycles.
With ``ts(e)`` the count in the core cycle that begins with edge ``e``, and
``R`` the edge at which the core family leaves reset, ``ts(e) = TS_PRESET +
(e - R)`` modulo 2^28. All copies agree because all leave reset on the same
root edge. The peak state stores ``ts(e + L)`` for a best sample captured at
edge ``e``, and an RTL assertion checks it against the capture time. The top
subtracts ``L``, so a descriptor carries ``ts(e)``, the capture time of the
best sample.

Hypothesis table
----------------

Each partition has an 8-entry hypothesis table. A hit takes the free entry
with the lowest number, and a hit that finds no free entry is dropped and
reported on ``evt_drop``. A hit that enters the table is reported on
``evt_hit``.

An entry waits for the two 24-symbol chunks that follow the SFD at the hit's
phase. It counts the writes of its history entry ``(s, p)`` from the one after
the hit on. The word written by the 24th write holds the 24 coded symbols
after the SFD (the PHR), and the 48th the next 24. After the 24th and the
48th write, the entry reads its history word in a c1 cycle, before the next
write eight rounds later. When several entries wait, the lowest-numbered one
is requested, and the request stays on that entry until it is granted. An
entry that starts waiting while a request is pending therefore reads after
it, even with a lower number. Its ``(s, p)`` is written once every eight
rounds, so the read never meets the write of its own entry.

An entry with both chunks joins the output queue, in the order in which the
second chunks were read. The output sends the record of the oldest queued
entry and frees it when the last word has been taken. While the hypothesis
store has a free slot, an entry is freed within 322 clk_d2 cycles of its
second chunk read. Until its record is complete the collector takes at most
32 records (the seven that can be queued ahead of it, its own, and three
from other partitions before each of these eight), at most 10 clk_d2 cycles
each (a cycle to start, six words and up to three cycles lost to store
reads). One cycle is added for the entry to reach the output and one for
its release.

Partition record
~~~~~~~~~~~~~~~~

A record is six 64-bit words on the ``hyp_*`` port (valid/ready at clk_d2,
``hyp_last`` on word 5). Word 0 is the metadata. Words 1 to 5 hold the two
chunks as one 288-bit string, oldest symbol first: coded symbol ``n`` (n = 0
the first after the SFD) is bits ``287-6n`` to ``282-6n``.

====== ========== ===================================================
word   bits       content
====== ========== ===================================================
0      63:58      stream within the partition
0      57:55      phase of the best sample
0      54         SFD variant
0      53:26      decision timestamp ``ts(e + L)``
0      25:16      best ``C``
0      15:1       best ``E``
0      0          0
1      63:0       string bits 287:224
2      63:0       string bits 223:160
3      63:0       string bits 159:96
4      63:0       string bits 95:32
5      63:32      string bits 31:0
5      31:0       0
====== ========== ===================================================

Collector and hypothesis store
------------------------------

The collector takes whole records from the four partitions in round-robin
order, starting after the partition served last, and writes each into a free
slot of the hypothesis store (512x64 SRAM, 64 slots of 8 words, words 0 to 5
used). It adds the partition number to form the global stream number. With
no free slot, all ``hyp_ready`` are low. Full slots go to the decoder in the
order in which their last words were written, and a slot is free again once
the decoder has read it.

PHR decoder
-----------

The decoder reads a record and decodes the first 48 coded symbols with an
8-state soft Viterbi decoder for the rate-1/2, constraint length 4,
non-recursive code of IEEE Std 802.15.4-2020, subclause 19.3.3 (forward error
correction), with interleaving off. The encoder state is the last three input
bits ``{u[n-1], u[n-2], u[n-3]}`` (state number, ``u[n-1]`` the most
significant bit), starting at 0 at the first PHR bit. Each input bit gives
two coded symbols, sent in this order::

   c0 = u[n] ^ u[n-1] ^ u[n-2] ^ u[n-3]      generator 1111
   c1 = u[n] ^ u[n-2] ^ u[n-3]                generator 1011

Decoding, all integers:

* The cost of a soft symbol ``s`` against a code bit ``b`` is ``31 - s`` for
  ``b = 1`` and ``s + 32`` for ``b = 0`` (0 to 63). A branch costs the sum of
  its two symbols.
* Path metrics are 13 bits. State 0 starts at 0, the others at 4096.
* For each of 24 steps, the new metric of state ``{u, a, b}`` is the smaller
  of the sums from ``{a, b, 0}`` and ``{a, b, 1}``; on a tie, ``{a, b, 0}``.
* After step 24, the state with the smallest metric (the lowest number on a
  tie) starts the traceback, which gives ``u[0]`` to ``u[23]``.

``u[0]`` to ``u[15]`` are the PHR: ``u[0]`` mode switch, ``u[1]`` and
``u[2]`` reserved, ``u[3]`` FCS type, ``u[4]`` data whitening, ``u[5]`` to
``u[15]`` the frame length in octets, most significant bit first.

The decoder re-encodes the 16 PHR bits from state 0 and counts the Hamming
distance ``D`` between those 32 code bits and the hard decisions of the first
32 coded symbols (a symbol of 0 or more is a 1). The frame passes when ``D``
is at most ``PHR_CHECK.HAMMING_MAX``, the mode switch and both reserved bits
are 0, and the length lies from 1 to ``PHR_CHECK.MAX_LENGTH``. A frame that
fails is dropped and counted in ``PHR_FAILS``.

Collision arbiter
-----------------

For a frame that passes, the start time is the descriptor timestamp ``ts``,
and in units of ``U``:

.. code-block:: text

   start = ts[27:8]
   end   = start + 288 + 144 * length       modulo 2^20

that is, the SFD end plus two symbols per bit of PHR and payload. Times in
``U`` are compared modulo 2^20 as signed differences.

The scoreboard (256x64 SRAM) has one entry per global stream with two slots.
A slot is 32 bits: valid (bit 31), end (30:11) and length (10:0), slot 0 in
bits 31:0. Rules, in this order, for a frame ``F`` of stream ``g``, with
``now`` the top's timestamp in ``U`` when ``F`` is judged:

#. Stale: when ``now - start > 2^15`` (73 ms), ``F`` is dropped and counted in
   ``STALE_DROPS``. This bounds how long a frame can wait in the store, so
   that the later rules never meet a slot that was freed too early.
#. Duplicate: when a valid slot of the partner stream has the same length and
   an end within one symbol (``|end_slot - end| <= 9``), ``F`` is dropped and
   counted in ``DUPLICATE_DROPS``. Equal lengths are required because two
   different frames can end at the same time.
#. Overlap: a valid slot of stream ``g`` overlaps ``F`` when ``end_slot -
   start > 0``. When both slots overlap, ``F`` would be a third overlapping
   frame and is dropped and counted in ``OVERLAP_DROPS``. Overlap is judged
   against the start of ``F``, not against ``now``, so a late judgement gives
   the same result as a prompt one.
#. Otherwise ``F`` is written into the lowest-numbered slot that doesn't
   overlap it, and its descriptor goes to the queue.

A background sweep takes one scoreboard entry in every three idle clk_d2
cycles (a read and, where needed, a write back) and clears the valid bit of
every slot with ``now - end_slot > 2^15``. Such a slot
can't overlap or match any frame that the stale rule lets through, so the
sweep's timing changes no result. It visits every entry within 2 ms, far
inside the 1.16 s after which a difference would change sign. After each
``rst_n`` release the arbiter clears all 256 entries before it judges a
frame.

While the queue takes descriptors, the decoder and the arbiter take the
frames in store order and spend at most 49 clk_d2 cycles on each: up to 16
to receive the record, 26 to decode and check it, and 7 for the arbiter to
finish a sweep step, judge the frame and pass it on. A frame is therefore
judged within 50 clk_d2 cycles of the collector taking its last word, plus
49 for each frame ahead of it.

Descriptor queue
----------------

Accepted descriptors enter a 64-entry queue (64x64 SRAM) and leave on the
``dsc_*`` port (valid/ready, timed against ``dsc_clk``). The queue refuses
the next descriptor whenever its SRAM holds 64, which is 65 or 66
descriptors in all with the capture and port registers. It holds 66 when
``dsc_ready`` has been low for long enough, and 65 when a push refills the
SRAM in the cycle after a read at the start of a drain. This holds in every
release. A full queue stops the arbiter, which then stops the decoder, the
store and in the end the partitions, whose tables fill and drop hits.

====== ======= ======================================================
bits   width   field
====== ======= ======================================================
63:56  8       global stream number
55:28  28      timestamp ``ts(e)`` of the best sample (decision time - L)
27:17  11      frame length in octets
16     1       SFD variant
15:13  3       phase of the best sample
12:8   5       Hamming distance ``D``
7      1       FCS type (PHR ``u[3]``)
6      1       data whitening (PHR ``u[4]``)
5:0    6       0
====== ======= ======================================================

Register file and configuration copy
------------------------------------

The register file is an APB3 slave on ``pclk``. Its configuration is one bank
of pclk registers. A free-running loop copies the bank into clk_core shadow
registers: at the start of each round trip the bank is copied into a pclk
holding register, which stays unchanged until clk_core has acknowledged it,
so a write during the copy can't give a mixed value. The request and
acknowledge are toggles, each through a two-flop synchronizer, and the
holding register crosses under a maximum delay of one clk_core period that
ignores clock latency, with its hold check removed. The loop restarts after every ``rst_n`` release, and the
partitions' peak pickers stay idle until the first complete copy. A copy
starts only from a register file out of reset. When ``presetn`` is still low
at ``R``, the first copy therefore starts at the tenth pclk edge after
``presetn`` rises and carries the bank as it stands then, which is the
defaults unless a write has completed before that edge. APB writes
complete in pclk whatever the state of the core family.

``TS_PRESET`` is the exception. It is used only while the core family is in
reset and crosses as a static value, so it must be written while ``rst_n`` is
low, or before the ``rst_n`` pulse that is to load it.

The event counters live in clk_d2 and reach pclk as snapshots over a loop of
the same kind. All counters of one snapshot are taken in one clk_d2 cycle.
How old a snapshot can be when it is read is bounded in the interface
description, section Registers.

Identification and status
~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x4653_0002 from release 1.4 and 0x4653_0001 in releases 1.0
to 1.3. Bits 15:0 are the revision.

Each STATUS bit is a level of the core family, taken into pclk by a
two-flop synchronizer (``fsync_sync2``) that is clocked by the register
file's clock and reset with the register file.

=== ============ =========================================== ======== ============
bit field        source                                      clock    releases
=== ============ =========================================== ======== ============
0   SYNC_ERROR   sticky flag of the divider                  clk_core all
1   CONFIG_VALID valid flag of the clk_core shadow registers clk_core all
2   CORE_RESET   reset state of the core family              clk_core all
3   QUEUE_FULL   ``queue_full`` in the egress                clk_d2   1.4
=== ============ =========================================== ======== ============

``queue_full`` is a clk_d2 register in the egress, cleared by ``rst_n``,
that loads the inverse of the queue's ready at every clk_d2 edge, so it is 1
while the queue's SRAM holds 64 descriptors. QUEUE_FULL is a level, not a
sticky bit, and lags the queue by one clk_d2 period and two pclk cycles. It
reads 0 while the core family is in reset, because the queue is then empty.
In releases 1.0 to 1.3 STATUS bit 3 reads 0.

The synchronizer ``u_queue_full_sync`` in the register file is the
crossing from clk_d2 to pclk that release 1.4 adds. The constraints already
bound every path from clk_d2 to pclk to one pclk period without a hold
check, so they cover it unchanged.

Because every STATUS synchronizer is reset with the register file, each
bit reads 0 after ``presetn`` alone in the reads whose data is loaded at
the second to fourth pclk edge after ``presetn`` rises (the first two
back-to-back reads), and its source in later reads. The first read that
can complete has its data loaded at the second edge, because
``apb_pready`` rises there.

Clocks
------

========= ========================= ========= ==============================
clock     source                    period    drives
========= ========================= ========= ==============================
clk_core  port ``clk_core``         8.68 ns   correlators, history, all SRAMs
clk_d2    divider at the top, 2:1   17.36 ns  partition outputs, decoder,
                                              arbiter, egress
clk_d4    divider at the top, 4:1   34.72 ns  sample ingress
dsc_clk   clk_d2, forwarded         17.36 ns  descriptor port (at the SoC)
pclk      port ``pclk``             20.0 ns   register file, asynchronous
========= ========================= ========= ==============================

The divided clocks are gated copies of the root. One clock-gating cell type
(``sg13g2_slgcp_1``, behind the clock gate wrapper) passes ``clk_core``
(always enabled), ``clk_d2``, ``clk_d4`` and ``dsc_clk``, with enables from a
2-bit phase counter, so all leave the divider with equal delay and rise
together on every fourth root edge (a common rising edge).
Each divided clock passes whole high phases of the root, so clk_d2 and
``dsc_clk`` are high for 25% of their period and clk_d4 for 12.5%.
Every path among clk_core, clk_d2 and clk_d4 is timed as synchronous.

Divider and div_sync
~~~~~~~~~~~~~~~~~~~~

``div_sync`` is synchronous to ``clk_core`` and high for exactly one root
cycle. A pulse sampled at root edge ``E`` means that ``E + 1`` is a common
rising edge, as for the channelizer's own divider. A pulse held high for two
or more cycles marks a different edge in each of them, so after release it
sets ``STATUS.SYNC_ERROR``. A pulse sampled before the top releases the core
reset (section Resets, step 3) loads the phase counter so. From that release
on, four root edges before the core family leaves reset, a pulse that
agrees with the counter changes nothing, and one that disagrees is ignored
and sets the sticky bit ``STATUS.SYNC_ERROR``, which only ``rst_n`` clears.

Resets
~~~~~~

``rst_n`` resets the core family (clk_core, clk_d2 and clk_d4 logic).
``presetn`` resets the register file alone. Both are asynchronous inputs.

#. ``rst_n`` is synchronized by two clk_core flops (asynchronous assertion).
#. The core family's reset asserts at once, but the divider takes it through
   two more root flops, so that no gate enable can go metastable in its
   latch. The ``dsc_clk`` gate therefore closes only at the second root edge
   after ``rst_n`` falls, and ``dsc_clk`` can still give one full pulse at the
   first or the second of these edges, with ``dsc_valid`` already low. One
   root cycle later the phase counter is cleared by a synchronous load and
   held at 0 until the divider's own reset ends, four root edges after
   ``rst_n`` rises. clk_d2, clk_d4 and ``dsc_clk`` therefore stop in that
   time, and no clock carries a runt pulse, because every gate enable changes
   only on a root edge.
#. The first ``div_sync`` sampled at the fifth root edge after ``rst_n``
   rises or later sets a flag and aligns the counter. Earlier pulses are
   ignored. The top releases the core reset at the
   first common rising edge at which the flag was already set, 4 root edges
   after the aligning edge ``E + 1``. A later pulse sampled at ``E'`` before
   that release realigns the counter, and the top then releases at
   ``E' + 1``.
#. Each partition and the top's own core logic retime that reset through four
   clk_core flops, so the core family leaves reset in every instance at once,
   at the common rising edge ``R = E + 9``, or ``R = E' + 5`` after a
   realigning pulse. The first sample port transfer captured out of reset is
   the one at ``R + 4``.
#. ``dsc_clk`` reopens at ``R``, also after a realigning pulse. That is four
   root edges after the top's release, so the SoC never sees a clk_d2 period
   shorter than 17.36 ns.

============================= ====================================== ==========================
unit, register or port        ``rst_n`` alone                        ``presetn`` alone
============================= ====================================== ==========================
ingress, DC estimates         cleared, wait for ``smp_first``        keep running
history SRAMs                 old words, overwritten by zeros        keep running
peak state, hypothesis tables cleared, dead time of 192 rounds       keep running
timestamps                    load ``TS_PRESET`` at ``R``            keep running
hyp ports, store, decoder     emptied, records in flight are lost    keep running
scoreboard                    cleared in 256 clk_d2 cycles           keep running
descriptor queue, dsc port    emptied, ``dsc_valid`` low             keep running
``dsc_clk``                   one pulse at most, then stopped until  keeps running
                              ``R``
event counters (clk_d2)       cleared                                keep counting
configuration shadow          reset values (the register defaults    takes the defaults at the next copy
                              with ``ENABLE`` clear) until the next
                              copy, so DC tracking uses
                              ``DC_SHIFT`` 6
configuration bank (pclk)     kept                                   defaults
counter snapshots (pclk)      show 0 after the next loop             0, then refreshed
``STATUS.SYNC_ERROR``         cleared                                0 at first, then the flag
``STATUS.CONFIG_VALID``       0 until the first copy after the       0 at first, then the flag
                              release
``STATUS.CORE_RESET``         1 until the core family leaves reset   0 at first, then the state
``STATUS.QUEUE_FULL`` (1.4)   0, the queue is emptied                0 at first, then the queue
APB port                      answers normally                       ``pready`` low, no transfer
sample ports                  ignored until ``R + 4`` and then the   accepted
                              next ``smp_first``
============================= ====================================== ==========================

"0 at first" means the reads whose data is loaded at the second to fourth
pclk edge after ``presetn`` rises, as the section Identification and status
gives it. The STATUS rows hold with the synchronizers' lag of two pclk
cycles. The QUEUE_FULL row belongs to release 1.4, and in releases 1.0 to
1.3 bit 3 reads 0 throughout.

Test modes
----------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` opens the
divider's gates, selects ``clk_core`` for the register file through a clock
mux, and selects the ``rst_n`` and ``presetn`` pins in place of every reset
synchronizer's output through reset bypass muxes, so that shifting through a
synchronizer never resets the chains. ``scan_en`` opens every functional clock
gate, and every register shifts at 25 MHz from the ``clk_core`` pin. The
tester holds both reset pins inactive during shift.

Every flop is a mux-D scan flop with reset. Eight chains run in each
partition, stitched by location after the first global placement. Top chain
``i`` runs through chain ``i`` of ``u_part0`` to ``u_part3`` and then the top's
own segment. Each partition chain ends on a lockup latch at the partition's
exit, clocked like the chain's last flop, so the top joins the partitions'
scan pins directly, as its RTL does. No chain ends on a synchronizer's first
stage. The scan ports are in the RTL of both levels,
with ``scan_out`` tied low until stitching.

Floorplan
---------

The four partitions stand in a row along the south edge of the die,
``u_part0`` in the west, all in orientation R0, and the top band lies above
them. Samples enter each partition at its south edge, move north through a
central column and leave as records at the north edge, where the top
collects them. The floorplan stage of each level computes its sizes from the
netlist it reads. The figures in this section come from the synthesis of
commit 309754c (48 streams, with clock gates) and the floorplan built from
it at commit 19ba2aa. Coordinates are in um from the south-west corner of
the die, or of the partition where the text says so.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze. The RTL froze at its content of commit
309754c, after the sign-off runs of both levels on it, with the outline
below. Utilization counts standard cells and
macros over the partition core, as the sign-off placement figure does, and
is 52%. The cell area ``A_cells`` is summed from the cells' LEF sizes, with
every flop counted at the size of the scan flop that replaces it
(``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um). The allowance ``m`` for the clock
trees and timing repair must lie from 15 to 20% and is 17.5%. ``A_sram`` is
the area of the three history SRAMs.

.. code-block:: text

   A_cells = 148,179 + 7,610 flops x 63.504          = 631,444 um2
   A_sram  = 2 x 784.48 x 191.34 + 236.8 x 191.34    = 345,514 um2
   A_core  = (A_cells x (1 + m) + A_sram) / 0.52
           = (741,947 + 345,514) / 0.52              = 2,091,270 um2

The first term is the area of every cell but the flops. The synthesis
reports 520,837 um2 of standard cells, in which the 7,610 flops take
372,819 um2 at their size without scan. Note that the other cells sum to
160 um2 more from the LEF views than from the Liberty areas, because the LEF
size of ``sg13g2_a22oi_1`` (4,243 instances) is slightly larger than its
Liberty area.

The outline's shape follows from the die. The die is four outlines wide and
one outline tall, plus fixed channels, margins and band (see Die), and it
must keep 1.5:1. The partition core is inset by 4.80 um at the sides and by
one 3.78 um row at the south and north edges. The floorplan stage finds the
smallest height ``h`` for which

.. code-block:: text

   w = (1.5 x (h + 430.32) - 100.80) / 4
   (w - 9.60) x (h - 7.56) >= A_core

which gives ``h`` = 2,202.83 um and ``w`` = 962.23 um. The core width is
then rounded up to the 0.48 um site and the height up to whole rows.

==================================== ================================
figure                               value
==================================== ================================
core                                 952.80 x 2,196.18 um (581 rows)
core area                            2,092,520 um2
outline                              962.40 x 2,203.74 um
utilization with the margin          52.0%
utilization at placement             48.2%
utilization routed                   51.2%
==================================== ================================

The last two figures come from the floorplan check on the placed and the
routed partition of commit 0e081b1, the layout of the record "Partition
sign-off that passed". The sign-off run there gives 725,892 um2 of cells.

Most of ``A_cells`` is state that this specification fixes in registers:

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - registers
     - flops
   * - DC estimates, 48 streams x 16 bits
     - 768
   * - peak state, 48 streams x 61 bits (active 1, count 3, ``C`` 10, ``E``
       15, phase 3, variant 1, timestamp 28)
     - 2,928
   * - hypothesis table, 8 entries x (288 chunk bits + 63 bits of record
       word 0)
     - 2,808
   * - history pin registers of the three SRAMs (177), capture registers
       (144), slot count, word tags and flags (15)
     - 336
   * - total
     - 6,840

These are 6,840 of the 7,610 flops of the synthesis, and at 63.504 um2 they
take 434,367 um2, 69% of ``A_cells``. The other 770 flops are pipeline and
control registers. The first synthesis, at 64 streams and without clock
gates, is described in the run record "First synthesis and the stream
count". It set the stream count and is not used for the outline.

Die
~~~

The partitions are 20.16 um apart (the channel limit is 25 um) and 20.16 um
from the die edge, both on the site and track grid, so that top wires reach
their south pins from the sample ports. Above the partition row, a band of
390 um holds the top. It takes the tallest top SRAM (191.34 um), a strip of
about 176 um under it for the top's logic, the divider and the clock trunks,
and the north margin.

.. code-block:: text

   W    = 4 x 962.40 + 3 x 20.16 + 2 x 20.16         = 3,950.40 um
   H    = 3,950.40 / 1.5 = 2,633.60, up to the
          0.42 um track grid                         = 2,633.82 um
   band = 2,633.82 - 20.16 - 2,203.74 - 20.16       = 389.76 um
   area = 3,950.40 x 2,633.82 = 10,404,643 um2      = 10.40 mm2

The top's rows end on the row grid at 2,611.98 um, which leaves the band
367.92 um of rows. Until RTL freeze, a new netlist makes the floorplan stage
recompute the outline and the die with these formulas, while the channels,
the margins and the band stay as they are. A larger partition is therefore
also wider, and its central column grows with it.

========== ============ ============ ===========
instance   x (um)       y (um)       orientation
========== ============ ============ ===========
u_part0    20.16        20.16        R0
u_part1    1,002.72     20.16        R0
u_part2    1,985.28     20.16        R0
u_part3    2,967.84     20.16        R0
========== ============ ============ ===========

The partition row ends at x = 3,930.24 and its north edge lies at
y = 2,223.90. The keep-out of 250 x 250 um takes the north-east corner of
the die (x from 3,700.40 and y from 2,383.82) as a placement blockage and an
obstruction on every routing layer. It lies inside the band, 159.92 um north
of ``u_part3``, so no partition is cut by it.

Partition macros
~~~~~~~~~~~~~~~~

The sizes are those of the kit's LEF views. In R0 each SRAM has its signal
pins on its long south edge and its supply pins upright on Metal4. The SRAMs
block Metal1 to Metal4, and the partition routes only up to Metal5, which is
horizontal, so no signal can cross an SRAM northwards. They are therefore
rotated and placed against the side edges with their pins facing inwards.
The positions below are in partition coordinates.

======= =================================== ================= ============ ================= =================
SRAM    macro                               size in R0 (um)   orientation  footprint (um)    position (um)
======= =================================== ================= ============ ================= =================
A       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 784.48 x 191.34   R90          191.34 x 784.48   4.80, 173.88
C       ``RM_IHPSG13_1P_512x16_c2_bm_bist`` 236.8 x 191.34    R90          191.34 x 236.8    4.80, 965.58
B       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 784.48 x 191.34   R270         191.34 x 784.48   766.08, 173.88
======= =================================== ================= ============ ================= =================

The SRAMs stand just above the d4 band, with a halo of 4.80 um at their
sides and 3.78 um above and below. SRAM C sits 7.22 um above SRAM A, and
SRAM B stands opposite SRAM A, so that bits 63:0 and 127:64 of a word meet
at the same height. The central column between the pin edges is
766.08 - 196.14 = 569.94 um wide (560.34 um between the halos). It is closed
on both sides up to the top of SRAM B (y = 958.36) and on the west up to the
top of SRAM C (y = 1,202.38). Above that the whole core width of 952.80 um
is open up to the north edge.

Ingress and DC tracking sit in the d4 band along the south edge, beside the
sample pins. The history band lies in the column between the pin edges,
with the capture registers along each pin edge and the write-back path and
both correlation trees between them, so that the 144-bit word never crosses
an SRAM. The peak picker, the hypothesis table and the record output sit to
the north, where the partition has 132 pins on Metal4. The three clock pins
stand at the middle of the north edge, 9.60 um apart (``clk_core`` at
x = 471.60, ``clk_d2`` at 481.20, ``clk_d4`` at 490.80). The reset,
configuration and scan inputs lie west of them, and the record, event and
scan outputs east. The 10 sample pins are placed at the middle of the south
edge at a pitch of 2.88 um, each with its top port directly below it.

Clock regions
~~~~~~~~~~~~~

Flops are clustered by clock domain into three regions, following the
floorplan-based clock assignment of "Design Methodology and Tools for NEC
Electronics Structured ASIC ISSP" (Sections 3.2 and 3.3). In that method each
cluster holds flops of one clock, and the clusters are given regions while
the floorplan is made, so that placement does not have to move many flops
afterwards. A flop belongs to the region of its clock rather than of its
module, and logic joins a domain only when its loads and the registers that
feed it are all of that domain. The flops where two domains meet stand on
the border between their regions. The d4 and d2 bands are fenced, and each
is sized for 40% density with at least 6 rows.

=========== ============ ========= ============ ==================== ===================
region      clock        cells     area (um2)   rows                 y (um)
=========== ============ ========= ============ ==================== ===================
d4 ingress  clk_d4       1,873     62,234       44 (166.32 um)       3.78 to 170.10
core band   clk_core     17,732                 the rest             170.10 to 2,177.28
d2 output   clk_d2       107       5,369        6, the least         2,177.28 to 2,199.96
=========== ============ ========= ============ ==================== ===================

The other 2,844 cells of the netlist serve more than one domain or a port
and belong to no region.

The nets that cross a border run north to south, on the vertical layers
Metal2 and Metal4 (Metal1, Metal3 and Metal5 are horizontal), with a track
pitch of 0.48 um in x. Half of the tracks are counted as free, because pin
access and the via stacks of the power grid take the rest. The ingress
border lies just below the SRAMs, and its nets rise into the column between
them, which sets the capacity there. The output border lies above the SRAMs
and spans the whole core width.

========= =========== ================ ================ ============
border    width (um)  tracks a layer   on two layers    counted free
========= =========== ================ ================ ============
ingress   569.94      1,187            2,374            1,187
output    952.80      1,985            3,970            1,985
========= =========== ================ ================ ============

The pins of the configuration, reset, clocks and scan are on the north edge,
so their nets are counted at both borders on their way south. At 48 streams
the stream numbers are still 6 bits and the history addresses 9 bits, and
the counts are those of 64 streams.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - d4 ingress to core band
     - nets
   * - history read (``rd_address`` 9, ``rd_valid`` 1)
     - 10
   * - sample (valid 1, stream 6, phase 3, symbol 6, fresh 1, warm 1)
     - 18
   * - ``cfg_dc_shift``
     - 4
   * - core reset, clk_d4, ``scan_en``, ``test_mode``
     - 4
   * - scan chains, two crossings each
     - 16
   * - total
     - 52

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - core band to d2 output
     - nets
   * - ``hyp_data`` 64, ``hyp_valid``, ``hyp_ready``, ``hyp_last``
     - 67
   * - ``evt_hit``, ``evt_drop``
     - 2
   * - configuration (``cfg_enable`` 1, ``cfg_threshold`` 8,
       ``cfg_dc_shift`` 4, ``cfg_ts_preset`` 28)
     - 41
   * - core reset, clk_core, clk_d4, ``scan_en``, ``test_mode``
     - 5
   * - scan chains, two crossings each
     - 16
   * - total
     - 131
   * - with the hypothesis table in the d2 region, the chunk interface
       (``chunk_request`` 1, ``chunk_address`` 9, ``chunk_grant`` 1,
       ``chunk_valid`` 1, ``chunk_word`` 144)
     - 156
   * - and the hits into the table (63 bits of record word 0, valid 1)
     - 64
   * - total with the table
     - 351

The ingress border uses 4.4% of its free tracks and the output border 6.6%,
or 17.7% if the table stood in the d2 region. Neither border limits the
floorplan. The table runs on clk_core and under the region rule belongs to
the core band, where its 220 nets stay inside one region.

Top band
~~~~~~~~

The divider and the clock split are held in a region of 120 x 60 um on the
centre line of the partition row (x = 1,975.20), at the south edge of the
band (y from 2,244.06). The three top SRAMs stand in one row along the north
edge, west of the keep-out, in R0 with their pins facing south towards the
decoder and the arbiter. From west to east they are the descriptor queue,
the scoreboard and the hypothesis store, so that the queue is nearest the
descriptor pins. Their north edges meet the top of the band's rows.

================== =================================== ================= =========== ===================
SRAM               macro                               size (um)         orientation position (um)
================== =================================== ================= =========== ===================
descriptor queue   ``RM_IHPSG13_1P_64x64_c2_bm_bist``  784.48 x 64.36    R0          1,286.88, 2,547.30
scoreboard         ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 784.48 x 118.78   R0          2,091.36, 2,493.12
hypothesis store   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 784.48 x 191.34   R0          2,895.84, 2,420.46
================== =================================== ================= =========== ===================

The SRAMs are 20 um apart and 20 um from the keep-out, so the row runs from
x = 1,286.88 to 3,680.32 (3 x 784.48 + 2 x 20 = 2,393.44 um). The remaining
1,266.72 um of the north edge, west of the row, carries the descriptor and
APB pins beside the egress and the register file, at least 20 um from the
row and from the west margin. Below the hypothesis store, a strip 176.40 um
high holds the collector, the decoder, the arbiter and the divider. The
top's cells (154,746 um2 in synthesis) and its SRAMs (293,772 um2) fill
about a third of the band's rows. The band's height is set by the SRAM row
and the strip beneath it rather than by the top's logic.

Clock trees
-----------

The root runs from the ``clk_core`` pin on the west edge along the band to
the divider. From the divider, three matched trunks carry clk_core, clk_d2
and clk_d4 to the clock pins at the middle of each partition's north edge.
Each trunk is a two-level H-tree of seven buffers (``sg13g2_buf_16`` at the
root and the first split, ``sg13g2_buf_8`` at the leaves) with a rule of
double width and spacing on Metal5 and TopMetal1. The trunks run along the
band's lowest rows, two rows apart, and the clock tree builder leaves them
as they are.

The partition centres lie at x = 501.36, 1,483.92, 2,466.48 and 3,449.04.
The clk_d2 trunk starts at x = 1,975.20, its first level splits at
x = 992.64 and 2,957.76 (982.56 um either side), and the second level runs
491.28 um either side to the pins, so each of the four leaves has the same
1,473.84 um of horizontal run. The clk_core and clk_d4 trunks are the same
tree, shifted 9.60 um west and east like the partition pins they feed. Six buffers in
front of each trunk delay all three alike by 0.53 ns. They are there
because the top's own clk_d2 registers would otherwise see the edge 0.35 ns
after the partitions' registers, and a branch can be delayed but not made
earlier.

The top's own flops and the three top SRAMs hang on branches of their own
from the same gate outputs, behind one small buffer for each gate, and load
no trunk. The SRAMs stand off centre because of the keep-out.
``dsc_clk`` runs from its gate to the north port on a route of its own, with
a buffer at the port.

The divider and the synchronizers beside the root take the root itself, and
would see the edge about 0.4 ns before the core registers of the partitions.
Their clock pins are therefore moved onto branches of their own, delayed
towards the mean latency of the core family. The register file's branch is
delayed too, so that in shift, when its clock mux passes the root, its
registers see the edge with the core family.

Inside a partition the three trees start from the north-edge pins. The
earlier trees get buffers at their pins until their mean latency reaches
that of the latest, which gives the three trees equal insertion delay. The
partition's timing views carry that delay, and the top balances its own
sinks against it.

The measured figures are at the slow corner after extraction. Figures marked
(P) come from the run record "Partition clock trees and routing" and those
marked (T) from "Top clock trunks and routing".

============================================== ========== ==========================================
segment or figure                              budget     measured
============================================== ========== ==========================================
root pin to divider                            1.2 ns     not measured apart
divider to partition clock pin                 1.3 ns     not measured apart
root pin to partition clock pin                2.5 ns     1.923 to 1.967 ns (T)
partition clock pin to flop                    2.0 ns     1.432 to 1.604 ns (P)
root pin to flop (limit 5.1 ns)                4.5 ns     3.56 ns at most in a partition, the pin
                                                          latency plus the latest register of
                                                          that clock (P and T), and 3.045 to
                                                          3.550 ns at the top's own flops (T)
skew within a domain                           0.6 ns     partition 0.091 ns clk_core, 0.014 ns
                                                          clk_d2, 0.162 ns clk_d4 (P), top
                                                          0.178 ns clk_core, 0.187 ns clk_d2 (T)
skew between clk_core and a divided clock at   0.6 ns     partition 0.115 ns (P), top 0.236 ns (T)
crossing flops
============================================== ========== ==========================================

The four instances see each trunk within 0.019 ns of each other, and all
three trunks arrive within 0.044 ns. At the fast corner the worst crossing
skew is 0.071 ns in the partition and 0.106 ns at the top. The sign-off
clock checks of both levels passed on these layouts.

The three trees share the path from the root pin to the gate inputs. From
the gates on, the launch and capture clocks of a crossing path run on
different trees, for 3.3 ns in the budget and at most 3.56 ns on the routed
layout. The 5% derate, early on one and late on the other, therefore costs
up to 0.36 ns of slack on such a path in addition to the skew. The
partition's functional constraints give the six crossings between its
clocks a hold uncertainty of 0.40 ns in place of 0.05 ns, so that the
partition keeps this margin when it is timed alone. The figures above are
those of each level on its own.

Insertion and skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither level sees a whole clock path when it is timed alone, so insertion
delay and both skews are judged on flat timing of the routed top, in which
each of ``u_part0`` to ``u_part3`` carries the partition's own parasitics.
``make signoff`` runs it in functional mode at the slow and the fast corner,
with sign-off's extraction at both levels. A flop belongs to the clk_core,
clk_d2 or clk_d4 domain by the period of its clock against the root (1, 2 or
4 times), so the divider's registers on the root count as clk_core. The
register file's flops on ``pclk`` form a domain of their own. The
flops are grouped by the partition instance that holds them, by the top,
and over the whole die.

==================== ======================================================= =======
figure               definition                                              limit
==================== ======================================================= =======
latency              midway between the early and the late arrival of the
                     rising edge at the flop's clock pin, from the root pin,
                     dividers included
insertion delay      the latest late arrival in the group, 5% derate         5.1 ns
                     included
skew within a domain the largest minus the smallest latency in the group     0.6 ns
crossing skew        capture flop latency minus launch flop latency, the     0.6 ns
                     largest in size over every pair joined by a path
                     between clk_core and a divided clock, counted in the
                     instance of the capture flop
==================== ======================================================= =======

Latency is taken midway so that the derates count once, in the slack. The
"Crossing table", section Crossings, gives the worst setup and hold slack of
every crossing beside its skew, for each instance at both corners, and the
note "Clock structure", section Measured figures, gives insertion and skew
for each group. The shift mode is timed for slack alone and has no skew
figure.

Power grid
----------

Each partition has its own grid, and the top joins the four grids and
covers the band.

========== =============== ============ ================== ==========================================
level      layer           direction    width, pitch (um)  role
========== =============== ============ ================== ==========================================
partition  Metal1          horizontal   0.44, row pitch    standard-cell rails
partition  Metal5          horizontal   2.0, 37.8          straps, joined to the rails by via stacks
partition  TopMetal1       vertical     4.0, 40.32         straps that carry the supply pins, joined
                                                           to Metal5 and to the SRAMs
top        Metal1, Metal5, as in a      as in a            grid over the band
           TopMetal1       partition    partition
top        Metal5          horizontal   2.0, 20.0          straps over each top SRAM, joined to its
                                                           Metal4 pins and to TopMetal1
top        TopMetal2       horizontal   8.0, 60.0          straps over the whole die except the
                                                           keep-out, joined to the TopMetal1 straps
                                                           of the partitions and the band
========== =============== ============ ================== ==========================================

In a partition the rotated SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) run horizontally, parallel to the Metal5 straps, so
only the vertical TopMetal1 straps cross them, and each crossing reaches the
pin through a via stack. The top SRAMs stand in R0 with their Metal4 supply
pins upright, and Metal5 straps of their own, at a finer pitch than the
band's, cross every pin.

The SoC feeds the TopMetal2 straps at their west and east ends, and sign-off
takes those points as its sources. The straps in the rows of the keep-out
(y from 2,383.82 to 2,633.82) end at its west edge and are fed from the west
alone. The band's TopMetal1 straps tie them to the full-length straps below.

The static drop is limited to 3% of each rail at the slow corner (1.08 V,
125 C). A cell in a partition sees the top's drop from the strap ends to the
partition's TopMetal1 pins plus the partition's own drop from those pins to
the cell. The two drops add, so the limit is shared between the levels, and
each level is signed off against its own share. The release run gives the
drop that each level reaches, and the integration notes give the block's
total.

========== ======= ==========
level      share   at 1.08 V
========== ======= ==========
partition  2.0%    21.6 mV
top        1.0%    10.8 mV
total      3.0%    32.4 mV
========== ======= ==========

Functional ECO of release 1.4
-----------------------------

The shipped top is the routed frozen top, which has the function of
release 1.3, with ``queue_full``, ``u_queue_full_sync``, STATUS bit 3 and
the ID revision 2 added by a functional ECO. The committed RTL keeps the
function of release 1.3, so make rebuilds the frozen top of both levels
from the committed files and then edits it. Release 1.4 edits the top of
release 1.3, and release 1.5 the top laid out against the release 1.5
partition, whose constraints no longer replace the clocks' uncertainty at
the SRAM clock pins. The edited top is signed off as the level
``fsync_top_eco``.

The changes of the RTL, the testbench and the model are patches in
``eco/queue_full/``. ``make eco`` applies them to a copy under
``build/eco/queue_full/`` and synthesizes the patched RTL with the frozen
synthesis script. That netlist is not laid out. It is the reference against
which the edited top is proved equivalent.

The script ``flow/fsync_top/eco.tcl`` edits the routed frozen top database
and finds every object by query:

#. Add three scan flops: ``queue_full`` in the egress and the two stages of
   ``u_queue_full_sync`` in the register file.
#. Add the address decode and read-data gates of STATUS bit 3 and ID bits
   1:0 in front of the ``apb_prdata`` flops, reusing the decode nets that
   the netlist already has, and remove the read-data gates whose function
   changes.
#. Place the new cells in free sites beside the register file and the
   egress. Filler cells are taken out only where a new cell stands, and no
   existing logic cell is moved.
#. Stitch the new flops into the top's own scan segment, next to flops of
   the same clock.
#. Connect each new flop to a clock leaf, as described below.
#. Repair fanout, slew and capacitance on every net that the ECO joins,
   and repair hold on the new paths only.
#. Route the touched nets incrementally, global and detailed, then put
   filler cells in the gaps, extract, and write the views and the GDS.

Each new flop takes its clock from a leaf of an ungated branch. The
synchronizer flops use a leaf of the pclk branch that clocks the existing
STATUS synchronizers, and ``queue_full`` a leaf of the clk_d2 branch of the
egress pointers. A leaf that clocks those flops is taken first, and the
nearest leaf of the same branch with room when all of those are full. A leaf behind one of the design's own clock gates (the
TS_PRESET and threshold bank gates, or the egress data gate) is never used,
because it would stop the new flop between enables. A leaf is used only if
it drives at most eight loads of any kind after the new connection, clock
gates and macros counted. Where no such leaf is near, one leaf buffer is
added on that branch, at most one a clock.

The ECO is held to the counts below, which are the goals of
``fsync_top_eco``.

============================================== ===========================
change                                         limit
============================================== ===========================
scan flops added                               3
gates of the address decode and bits 3, 1, 0   at most 12
leaf clock buffers added                       at most 2
buffers added by fanout repair                 at most 8, on the reset and ``scan_en``
                                               nets that the new flops join
hold cells added                               at most 10
cells added in all                             at most 35
read-data gates removed, each named            at most 6, fillers aside
existing cells moved                           0
nets rerouted                                  at most 5 times the nets
                                               that the ECO touches
============================================== ===========================

The router may also reroute neighbours of a touched net, which the limit on
rerouted nets allows for. The sign-off configuration of ``fsync_top_eco``
includes the top's locked limits and the same partition macro, reads the
patched RTL, bench and netlist, and lists the new crossing. Its frozen table
starts from the routed frozen top and keeps the ports, pins, pin
order, outline, placement and clock tree. The new sinks, a new leaf buffer
and the removed read-data gates are its only exceptions, each with its
reason. The frozen check counts no filler cell, so the fillers taken out
under new cells are named in the ECO stage's edit list instead.
