Ratlam-FSYNC interface
======================

This is what the SoC sees at the ports and registers of ``fsync_top``, and
what a partition ``fsync_part`` sees at its own ports. Function and numbers
are defined in the specification; this page gives the signals, the
handshakes and the outcome wherever two requests can meet on one address or
resource. It describes releases 1.4 and 1.5, which have the same function.
Releases 1.0 to 1.3 differ only in the ID value and STATUS bit 3, as the
register tables show.

Top-level ports
---------------

Inputs are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Minimum input
and output delays are 0 ns.

================== ===== ===== ========== ============ ===========================================
port               dir   width clock      edge         description
================== ===== ===== ========== ============ ===========================================
``clk_core``       in    1                west         root clock, 115.2 MHz (40 ns in shift)
``div_sync``       in    1     clk_core   west         divider alignment pulse, input 3.5 ns
``rst_n``          in    1                west         core family reset, active low, asynchronous
``test_mode``      in    1                west         1 in shift mode
``scan_en``        in    1                west         scan shift enable
``scan_in``        in    8                west         scan chain inputs
``scan_out``       out   8                west         scan chain outputs
``smpN_data``      in    8     clk_d4     south        sample of partition N (N = 0 to 3), input 14 ns
``smpN_valid``     in    1     clk_d4     south        sample valid
``smpN_first``     in    1     clk_d4     south        sample is stream 0 of a round
``dsc_clk``        out   1                north        forwarded clk_d2
``dsc_data``       out   64    dsc_clk    north        descriptor, output 7.8 ns
``dsc_valid``      out   1     dsc_clk    north        descriptor valid, output 7.8 ns
``dsc_ready``      in    1     dsc_clk    north        SoC takes the descriptor, input 7.8 ns
``pclk``           in    1                north        APB clock, 50 MHz, asynchronous
``presetn``        in    1                north        register file reset, active low
``apb_paddr``      in    12    pclk       north        byte address, input 10 ns
``apb_psel``       in    1     pclk       north        select
``apb_penable``    in    1     pclk       north        access phase
``apb_pwrite``     in    1     pclk       north        write
``apb_pwdata``     in    32    pclk       north        write data
``apb_prdata``     out   32    pclk       north        read data, from a flop, output 10 ns
``apb_pready``     out   1     pclk       north        ready, from a flop
``apb_pslverr``    out   1     pclk       north        error, from a flop
================== ===== ===== ========== ============ ===========================================

Samples
~~~~~~~

A sample port takes one transfer per clk_d4 cycle, launched by the
channelizer after a clk_d4 rising edge (common rising edges of the root are
those that ``div_sync`` marks). There is no ready. A transfer is accepted when
``smpN_valid`` is high at the capture edge and the partition is out of
reset; the stream number follows from ``smpN_first`` as the specification
states. Ports of different partitions are independent.

Descriptors
~~~~~~~~~~~

The descriptor port is a valid/ready interface on ``dsc_clk``. A descriptor
moves at a rising edge of ``dsc_clk`` at which ``dsc_valid`` and ``dsc_ready``
are both high. While ``dsc_valid`` is high and ``dsc_ready`` low,
``dsc_valid`` stays high and ``dsc_data`` unchanged. ``dsc_valid`` is low
while the core family is in reset and stays low until a descriptor is
accepted after reset. ``dsc_clk`` gives its last rising edge at most two root
edges after ``rst_n`` falls and restarts with full periods.
Descriptors leave in the order in which the arbiter accepted them.

APB
~~~

The register file is an APB3 slave with zero wait states: ``apb_pready``
rises at the second pclk edge after ``presetn`` rises and is then high in
every access phase. ``apb_prdata``,
``apb_pready`` and ``apb_pslverr`` come straight from flops. An access to an
address not listed below reads 0, ignores the write and gives
``apb_pslverr`` high. Writes to read-only registers are ignored with no
error. While ``presetn`` is low, ``apb_pready`` is low and no transfer
completes.

Registers
---------

Addresses are byte offsets; every register is 32 bits wide, and bits not
listed read 0.

======= =============== ====== ================ ==================================================
offset  register        access reset            fields
======= =============== ====== ================ ==================================================
0x000   ID              RO     0x4653_0002      block identifier, [15:0] the revision: 2 from
                                                release 1.4, 1 in releases 1.0 to 1.3
                                                (0x4653_0001)
0x004   CTRL            RW     0x0000_0001      [0] ENABLE: hit decisions allowed
0x008   THRESHOLD       RW     0x0000_0060      [7:0] threshold ``T`` of the normalized score, in 1/8
0x00C   DC_SHIFT        RW     0x0000_0006      [3:0] DC tracking shift ``k``
0x010   PHR_CHECK       RW     0x07FF_0004      [4:0] HAMMING_MAX, [26:16] MAX_LENGTH
0x014   TS_PRESET       RW     0x0000_0000      [27:0] timestamp loaded when the core family leaves reset
0x018   STATUS          RO     0x0000_0000      [0] SYNC_ERROR, [1] CONFIG_VALID, [2] CORE_RESET,
                                                [3] QUEUE_FULL from release 1.4 (0 before)
0x020   HITS            RO     0                hits entered into the hypothesis tables
0x024   TABLE_DROPS     RO     0                hits dropped on a full hypothesis table
0x028   PHR_FAILS       RO     0                frames failing the PHR checks
0x02C   STALE_DROPS     RO     0                frames dropped by the stale rule
0x030   DUPLICATE_DROPS RO     0                frames dropped as cross-antenna duplicates
0x034   OVERLAP_DROPS   RO     0                frames dropped as a third overlap
0x038   DESCRIPTORS     RO     0                descriptors written into the queue
======= =============== ====== ================ ==================================================

The counters are 32 bits, wrap, count in clk_d2, and are cleared by
``rst_n``. They read as snapshots, refreshed by a free-running loop; all seven
are taken in one clk_d2 cycle, so they agree with each other. A read
includes every event reported 16 pclk cycles or more before its access
phase.

Status bits
~~~~~~~~~~~

=== ============ ================================================ ==================
bit field        reads 1                                          releases
=== ============ ================================================ ==================
0   SYNC_ERROR   after a ``div_sync`` that disagrees with the     all
                 divider, until the next ``rst_n``
1   CONFIG_VALID once the configuration copy has completed        all
                 since the last ``rst_n`` release
2   CORE_RESET   while the core family is in reset                all
3   QUEUE_FULL   while the queue's SRAM holds 64 descriptors      1.4 (0 in 1.0 to 1.3)
=== ============ ================================================ ==================

Every STATUS bit is a level that crosses into pclk through a two-flop
synchronizer, clocked by pclk and reset with the register file. QUEUE_FULL
is taken from a clk_d2 register behind the queue, so it lags the queue by
one clk_d2 period and two pclk cycles. It is not sticky, and it reads 0
while the core family is in reset, because the queue is then empty.

While ``dsc_ready`` is held low, QUEUE_FULL reads 1 once the queue has
filled and until the SoC drains it. Note that it can also pulse at the start
of a drain. When ``dsc_ready`` rises after a long stall, a push can refill
the SRAM to 64 in the cycle after a read, with 65 descriptors held, and
QUEUE_FULL is then 1 for a single clk_d2 cycle with ``dsc_ready`` high. The
synchronizer may or may not catch that pulse, so a read at the start of a
drain can return either value.

After ``presetn`` alone every STATUS bit reads 0 in the reads whose data is
loaded at the second to fourth pclk edge after ``presetn`` rises, because
the synchronizers restart from 0 with the register file. These are the
first two reads when you make them back to back. Later reads return the
source. Bits 2:0 behave so in every release, and bit 3 from release 1.4.

Partition ports
---------------

================== ===== ===== ========== ============ ===========================================
port               dir   width clock      edge         description
================== ===== ===== ========== ============ ===========================================
``clk_core``       in    1                north        root clock from the top's tree
``clk_d2``         in    1                north        divided clock from the top
``clk_d4``         in    1                north        divided clock from the top
``rst_core_n``     in    1     clk_core   north        timed core reset, retimed inside
``cfg_enable``     in    1     clk_core   north        hit decisions allowed (shadow valid and ENABLE)
``cfg_threshold``  in    8     clk_core   north        threshold ``T``
``cfg_dc_shift``   in    4     clk_core   north        DC tracking shift
``cfg_ts_preset``  in    28    static     north        timestamp preset, constant in reset
``hyp_valid``      out   1     clk_d2     north        record word valid
``hyp_ready``      in    1     clk_d2     north        top takes the word
``hyp_last``       out   1     clk_d2     north        word 5 of a record
``hyp_data``       out   64    clk_d2     north        record word
``evt_hit``        out   1     clk_d2     north        one clk_d2 cycle per hit entered
``evt_drop``       out   1     clk_d2     north        one clk_d2 cycle per hit dropped
``scan_en``        in    1                north        scan shift enable
``test_mode``      in    1                north        shift mode
``scan_in``        in    8                north        scan chain inputs
``scan_out``       out   8                north        scan chain outputs
``smp_data``       in    8     clk_d4     south        sample
``smp_valid``      in    1     clk_d4     south        sample valid
``smp_first``      in    1     clk_d4     south        stream 0 of a round
================== ===== ===== ========== ============ ===========================================

The ``cfg_*`` inputs are registered at the partition edge. ``hyp_*`` is a
valid/ready port: a word moves at a clk_d2 edge with ``hyp_valid`` and
``hyp_ready`` high, and a record's six words are sent back to back as the top
allows. At most one event of each kind occurs per clk_d4 cycle, and every
event is counted exactly.

Where requests meet
-------------------

======================================= =====================================================
case                                    outcome
======================================= =====================================================
APB read of a counter while the         the read returns the last complete snapshot; the
snapshot loop updates it                pclk copy changes only between APB transfers
APB write to a counter                  ignored, ``apb_pslverr`` low
Configuration written during a copy     the holding register keeps the value taken at the
                                        start of the round trip; the new value goes with the
                                        next one and is used within 8 pclk cycles of the
                                        write, in the same core cycle in all four partitions
Configuration written while ``rst_n``   completes in pclk and is copied after the release,
is low                                  before the first hit decision
Two partitions with a record ready in   round-robin from the partition after the one last
one clk_d2 cycle                        served; the other waits with ``hyp_valid`` high
Partner copies of a frame in one cycle  the store orders them by their last words, and the
                                        round-robin decides equal cycles; the first judged
                                        is reported, the second dropped as a duplicate
Hit with the hypothesis table full      dropped, ``evt_drop`` pulses, counted in TABLE_DROPS
Record with the store full              ``hyp_ready`` stays low, the partition holds it
Two table entries waiting for a chunk   the lower entry reads in this slot, the other in a
in one slot                             later slot of the same eight rounds
Queue full with ``dsc_ready`` low       the arbiter holds the frame it accepted last and
                                        pushes it without judging it again once the queue
                                        takes it. The other frames stay in the store and
                                        are judged after that, the stale rule (2^15 U
                                        after their start) included. From release 1.4
                                        ``STATUS.QUEUE_FULL`` reads 1
``div_sync`` after release, agreeing    no effect
``div_sync`` after release, disagreeing ignored, ``STATUS.SYNC_ERROR`` set
No ``div_sync`` after ``rst_n`` rises   the core family stays in reset
======================================= =====================================================
