Design review
=============

The plan of Ratlam-FSYNC was reviewed against the requirements alone, by
working concrete cases through it (area and pin counts, timing budgets across
boundaries and corners, the clock and power plans, resets and mode changes).
Only faults that could be shown with a failing case were kept. The revised
plan was reviewed again in the same way. Each fault is fixed in the
specification unless the table says otherwise.

Bench runs are named by their plusarg (``test=NAME``) in the top-level
testbench. Flow runs are recorded in ``runs/``. A row marked planned has no
covering test or run yet, and a row marked "fix written, run pending" waits
for its covering run to pass. A row marked passed names the commit at which
its covering run passed.

Any later change to the architecture is reviewed in the same way and added
here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 24 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The record carried the time at which the peak window closed. The best
       sample can fall anywhere in the eight-sample window, so after the top
       subtracted ``L`` a descriptor was up to 7 samples (17.5 us) late, by a
       different amount on each antenna, and the one-symbol duplicate rule
       failed.
     - high
     - The peak state latches the timestamp at the best sample's own
       decision stage, ``L = 16`` core cycles after its capture, with ``L`` a
       multiple of 4. An RTL assertion compares the decision time with the
       capture time.
     - ``test=peak_window`` (best sample at each window position 0 to 7),
       and the timestamp check on each descriptor in every bench run
     - passes (bench, commit ca82a41)
   * - 2
     - With SRAMs A and B unrotated, 784 um of the 850 um partition width is
       blocked on Metal1 to Metal4. Metal5 is horizontal, so about 260
       north-south nets had to share a 65 um gap.
     - high
     - SRAMs A and C are placed in R90 against the west edge and SRAM B in
       R270 against the east edge, pins facing inwards. This leaves a
       central column about 470 um wide over the full height. TopMetal1
       straps reach the rotated SRAMs' Metal4 supply pins.
     - Partition global route with no overflow, congestion map in its run
       record. Macro orientation in the floorplan check script in CI.
     - passes (routed with no overflow, "Partition global route")
   * - 3
     - A ``div_sync`` pulse after reset release gave one clk_d2 and clk_d4
       period of 8.68 ns. It corrupted d2 and d4 state without a timing
       violation and moved the slot sequencers by one edge, so each history
       entry took the next stream's symbol. With no pulse at all, the divider
       phase was arbitrary against the channelizer.
     - high
     - ``rst_n`` clears the phase counter, ``div_sync`` loads it only while
       the core family is in reset, and the core family leaves reset only
       after the first pulse. A later pulse that disagrees is ignored and
       sets ``STATUS.SYNC_ERROR``.
     - ``test=div_sync`` (late pulse after ``rst_n``, disagreeing pulse in
       mid-traffic, no pulse)
     - passes (bench, commit ca82a41)
   * - 4
     - Scoreboard end times compare modulo the timestamp width. On a quiet
       stream an old frame then reads as ending in the future, and the next
       real frame is dropped as a third overlap. Entries left by ``rst_n``
       alone, or unknown after power-up, were never cleared.
     - high
     - Each slot has a valid bit and is freed once its end has passed, on
       access and by a background sweep. The arbiter clears all 256 entries
       after each ``rst_n`` release. The timestamp wraps no sooner than twice
       the longest frame. ``TS_PRESET`` lets a test start the timebase near
       the wrap.
     - ``test=wrap`` (quiet streams across a wrap), ``test=resets`` (frames
       right after ``rst_n`` alone)
     - passes (bench, commit ca82a41)
   * - 5
     - Configuration written while ``rst_n`` was low was never acknowledged,
       so either APB stalled or the core ran on defaults. After ``rst_n``
       alone the partitions kept defaults until software wrote again. A
       burst of 56 drop events in 1.94 us met a 110 ns handshake, and only
       about 18 were counted.
     - high
     - The configuration is one pclk bank, copied whole into clk_core
       shadow registers by a free-running loop that restarts after each
       ``rst_n`` release. The peak pickers wait for the first complete copy.
       APB writes complete in pclk. The counters live in clk_d2 and reach
       pclk as snapshots.
     - ``test=resets`` (configuration written during ``rst_n``, ``rst_n``
       alone and ``presetn`` alone in mid-traffic, an access in the first
       cycle after each), ``test=table_full`` (a burst of drops counted to
       the last one)
     - passes (bench, commit ca82a41)
   * - 6
     - The reset synchronizers are scan flops. A 0 shifted into one asserts
       the reset behind it on the next shift cycle, and ``scan_out`` shows
       reset values instead of the pattern.
     - high
     - Reset bypass muxes under ``test_mode`` take each reset from its pin
       during shift.
     - Scan shift simulation script through every chain, with alternating
       and random patterns, on the routed netlists of both levels
     - passes (scan shift on the routed netlists of both levels, commit c813a2b)
   * - 7
     - The SRAMs power up unknown, so the first reads carried X into the
       scores, the window flags, ``hyp_valid`` and ``dsc_valid``. After
       ``rst_n`` alone the old entries gave windows with uneven symbol
       spacing.
     - medium
     - The first write-back of each entry after reset treats the old word as
       zero (one flag per phase). Hit decisions are held off for 192 rounds
       (480 us), a dead time that the specification states.
     - Four-state reset simulation script, gate-level runs of the sign-off
       command from random starts, ``test=dead_time`` (a frame just after
       the dead time)
     - passes (bench, reset X-check on the routed netlists, and the gate-level
       runs of both sign-offs from random starts and all ones)
   * - 8
     - The descriptor port had neither clk_d2 nor its phase at the boundary.
       A consumer on the 115.2 MHz root saw ``dsc_valid`` for two root cycles
       and took a descriptor twice, or missed a change of ready.
     - medium
     - ``dsc_clk``, a copy of clk_d2 forwarded through the same clock-gating
       cell type, is a generated clock on its port, and the descriptor port
       is timed against it. The sample ports take their phase from
       ``div_sync``, which also aligns the channelizer's divider.
     - Sign-off timing of the descriptor port against ``dsc_clk`` at both
       corners. The testbench samples descriptors on ``dsc_clk`` in every
       run, and ``test=backpressure`` moves ``dsc_ready``.
     - passes (top sign-off timing, and the crossing table's descriptor port
       rows from flat timing)
   * - 9
     - An 850 x 1,600 um outline at 52% left 20.7 um2 a cell once the SRAMs
       were placed, while the per-stream state alone needs thousands of scan
       flops at 63.5 um2 each.
     - medium
     - The outline is sized from the first synthesis's cell area, with scan
       flops and 15 to 20% for the tree and repair (Floorplan section of the
       specification). The top SRAMs stand in one row along the north edge.
     - Utilization of the first placement, measured by the floorplan check
       script and recorded in ``runs/``
     - passes (floorplan check, "First whole sign-off of the partition")
   * - 10
     - The partition row filled the die width, so each south sample port lay
       inside a partition's obstruction and no top wire could reach the
       partition pins.
     - medium
     - A 20 um margin surrounds the partition row, and each partition's
       sample pins are aligned with its top ports, giving a die of about
       3,500 x 2,330 um.
     - Top floorplan check script in CI (partitions inside the core, pin
       sides), top routing with no open at the sample pins in its run record
     - passes (top routed with no opens, "Top clock trunks and routing")
   * - 11
     - A top SRAM on clk_core with inputs from clk_d2 logic reads on both
       core edges of the clk_d2 period. The read captured at the next clk_d2
       edge then has 8.68 ns, about 0.6 ns to spare at the slow corner,
       although the plan's wording suggested 17.36 ns.
     - medium
     - The SRAM enable is qualified by a clk_core phase flop, so it acts only
       on the core edge in the middle of the clk_d2 period. Both halves are
       single-cycle paths with capture registers at the pins, timed with no
       multicycle exception.
     - Placed and routed timing of the top SRAM paths in the run record,
       setup at the slow corner and hold at the fast corner
     - passes (crossing table, top SRAM rows: setup at least 1.1 ns slow,
       hold at least 0.17 ns fast)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 24 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - The duplicate rule compared end times only. A different frame on the
       partner stream that ended within one symbol of the first was dropped
       as its duplicate.
     - medium
     - A duplicate must also have the same length.
     - ``test=duplicates``
     - passes (bench, commit ca82a41)
   * - 13
     - Resetting and realigning the divider put short cycles on ``dsc_clk``,
       and the assertion of ``rst_n`` could cut a runt pulse.
     - high
     - The phase counter is cleared synchronously after the ``dsc_clk`` gate
       has closed. ``dsc_clk`` reopens only at a common rising edge at least
       one full clk_d2 period after the release and after the last aligning
       pulse.
     - ``test=resets``, which measures each ``dsc_clk`` period
     - passes (bench, commit ca82a41)
   * - 14
     - An APB write could change the configuration while clk_core was
       copying it, and the shadow registers could take a mix of old and new
       fields.
     - medium
     - The pclk holding register stays unchanged for the whole round trip
       of each copy.
     - RTL assertion in the register file, and the clock-domain crossing
       check of the sign-off command
     - passes (RTL assertion, and the top's crossing check with the holding
       register listed as qualified data)
   * - 15
     - Scoreboard slots were expired against the current time. A frame that
       waited in the store could find the slot of a frame it overlaps
       already freed, and was accepted as if it overlapped nothing.
     - high
     - Overlap is judged against the new frame's start. The stale rule
       drops a frame judged more than 2^15 U after its start, which bounds
       the age of a judgement so that the sweep can't free a slot early.
     - ``test=overlap``, ``test=wrap``
     - passes (bench, commit ca82a41)

Review of the release 1.4 change
--------------------------------

The functional ECO of release 1.4 (STATUS.QUEUE_FULL and the ID revision,
section Functional ECO of release 1.4 of the specification) was reviewed in
the same way, against the requirements and the plan, by working cases
through it. The release 1.4 bench is the committed bench with the ECO's
patch applied, and the gate-level runs of ``fsync_top_eco`` run it on the
edited netlist.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 24 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the queue full, ``presetn`` is pulsed alone. Every STATUS
       synchronizer is reset with the register file, so the first read,
       whose data is loaded at the second pclk edge after the release,
       returns 0 in QUEUE_FULL while its synchronizer is still cleared, and
       a second read back to back returns 0 too. A test that expects 1 in
       the first access would fail, and the reset table gave SYNC_ERROR as kept
       on ``presetn`` alone.
     - medium
     - The specification states that every STATUS bit reads 0 in reads
       whose data is loaded at the second to fourth pclk edge after the
       release, and its source in later reads. The reset table gives this
       for all four bits.
     - ``test=backpressure`` of the release 1.4 bench, ``presetn`` alone
       with the queue full (reads 0, 0, then 1)
     - passed at ``bd995a4``
   * - R2
     - A leaf of the TS_PRESET bank gate had fanout to spare, but that gate
       opens only in reset and on TS_PRESET writes, so a synchronizer
       there would never follow the queue. A leaf behind the egress data
       gate would load ``queue_full`` only on pushes, and no push comes
       while the queue is full.
     - medium
     - The new flops hang only on ungated branches, the synchronizer flops
       on that of the existing STATUS synchronizers and ``queue_full`` on
       that of the egress pointers.
     - The sign-off command's equivalence check of ``fsync_top_eco``
       against the resynthesized patched RTL, and the STATUS reads of the
       release 1.4 bench on the ECO netlist (gate-level runs of
       ``fsync_top_eco``)
     - passed at ``bd995a4``
   * - R3
     - Fanout was counted in flops, and only on clock nets. A pclk leaf
       with seven flops and one clock gate pin already drives eight loads,
       and a new flop would make nine. Each new flop also joins a reset net and
       the ``scan_en`` tree, either of which may already drive eight.
     - medium
     - At most eight loads of any kind on a net after each new connection,
       and repair of fanout, slew and capacitance on every net that the
       ECO joins.
     - The sign-off command's electrical checks (fanout, slew,
       capacitance) of ``fsync_top_eco``
     - passed at ``bd995a4``
   * - R4
     - The frozen table kept the clock tree except the new sinks, although
       a new leaf buffer was allowed. The ECO's own targets had no counts,
       and no removed cell was listed, while moving the ID's address term
       from read-data bit 0 to bit 1 removes a gate.
     - medium
     - The specification counts the change: 3 flops, at most 12 gates, 2
       leaf buffers, 8 fanout buffers and 10 hold cells, at most 35 cells
       added, at most 6 removed and each named, none moved, and rerouted
       nets at most five times the touched nets. The leaf buffer, the
       removed gates and the fillers stand under ``except`` in the frozen
       table, each with its reason.
     - The frozen check of ``fsync_top_eco`` and its goals
     - passed at ``bd995a4``
   * - R5
     - When ``dsc_ready`` rises after a long stall, a read empties the
       capture register and the next push refills the SRAM to 64 while the
       port register drains. The queue then refuses with 65 held, and
       QUEUE_FULL is 1 for one clk_d2 cycle with ``dsc_ready`` high. A
       check that allows 1 only with 66 held and ``dsc_ready`` low would
       fail, and the specification's "holds 66 descriptors before it refuses the
       next" was wrong in the same case.
     - medium
     - QUEUE_FULL means that the SRAM holds 64. The specification says that
       the queue refuses whenever it does, with 65 or 66 held in all, and
       the bench allows the pulse at the start of a drain.
     - The STATUS reads of ``test=backpressure`` in the release 1.4 bench,
       on the RTL and on the ECO netlist
     - passed at ``bd995a4``
