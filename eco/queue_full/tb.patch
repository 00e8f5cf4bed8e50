--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,16 +32,22 @@
                  stays on its entry while a lower entry starts waiting
 ``duplicates``   cross-antenna copies, and the collector's round-robin order
 ``table_full``   hits into full hypothesis tables
-``backpressure`` ``dsc_ready`` held low while five waves of frames arrive,
-                 then low again until the queue is full and high in 70% of
-                 the clk_d2 cycles while it drains
+``backpressure`` ``dsc_ready`` held low while five waves of frames arrive
+                 with DC_SHIFT 7, QUEUE_FULL with the queue full and a drain
+                 at full rate, low again through three more waves until the
+                 queue is full, ``rst_n`` alone with STATUS read across its
+                 fall and in the first access after it, then three more
+                 waves at the default DC_SHIFT, ``presetn`` alone with the
+                 queue full and STATUS read back to back from the first
+                 access, and a drain with ``dsc_ready`` high in 70% of the
+                 clk_d2 cycles
 ================ ==============================================================
 
 These plusargs are also read:
 
 * ``+seed=N`` changes the noise, offsets and ``dsc_ready`` pattern (default 1).
 * ``+verbose`` prints every hit and judgement of the model.
-* ``+watchdog_us=N`` sets the watchdog (default 8000 us, 11000 us in
+* ``+watchdog_us=N`` sets the watchdog (default 8000 us, 16000 us in
   ``backpressure``).
 * ``+waves=N`` sets the number of waves in ``backpressure`` (default 5).
 
@@ -214,15 +220,16 @@
    HITS reads 7, model 0``.
 
 ``rtl/fsync_egress.sv`` line 45, ``!push`` stuck at 1 in ``read_issue`` (survivor 109)
-   Caught by ``backpressure``. After the five waves, ``dsc_ready`` is held low
-   through three more waves until the DESCRIPTORS counter shows 66 descriptors
-   in the queue with 30 more owed, and is then driven high in 70% of the clk_d2
-   cycles. The run fails when the queue is not full or when no push is seen
-   while other descriptors wait. The bench sees the pushes only through the
-   counter, so the cycle in which a push meets no read in flight is not
-   checked at the ports. With the mutant the run failed at 8712.85 us on
-   ``unexpected descriptor 2d06a15202b3a000`` (stream 45 sent twice),
-   followed by ``overtook stream 93`` for the descriptor that never left.
+   Caught by ``backpressure``. After the restart that follows ``rst_n``
+   alone, ``dsc_ready`` is held low through three more waves until the
+   DESCRIPTORS counter shows 66 descriptors in the queue with 30 more owed,
+   and is then driven high in 70% of the clk_d2 cycles. The run fails when the
+   queue is not full or when no push is seen while other descriptors wait. The
+   bench sees the pushes only through the counter, so the cycle in which a push
+   meets no read in flight is not checked at the ports. With the mutant the
+   run failed at 12234.53 us on ``unexpected descriptor 32062a188385c000``
+   (stream 50), followed by ``overtook stream 99`` for a descriptor that had
+   not left.
 
 The release 1.4 bench
 ---------------------
--- a/tb/fsync_tb.sv
+++ b/tb/fsync_tb.sv
@@ -24,6 +24,9 @@
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real DRIVE_DELAY_NS = 1.0;
 
+  // clk_d2 periods after dsc_ready rises in which a push may refill the queue's SRAM
+  localparam int REFILL_PERIODS = 8;
+
   // The copy loop takes about 20 pclk cycles. Allow 2.2 us before a new value is certain.
   localparam longint COPY_EDGES = 256;
 
@@ -164,6 +167,11 @@
     return $sformatf("%9.2f us", $realtime / 1000.0);
   endfunction
 
+  // QUEUE_FULL lags the queue by one clk_d2 period and two pclk cycles
+  function automatic real queue_full_lag_ns();
+    return 2.0 * period_ns + 2.0 * PCLK_PERIOD_NS;
+  endfunction
+
   function automatic void note(string text);
     $display("[%s] %s", now_text(), text);
   endfunction
@@ -496,8 +504,45 @@
     apb_expect(REG_TS_PRESET, {4'd0, 28'(c.ts_preset)}, "TS_PRESET");
   endtask
 
-  task automatic check_status(bit sync_error, bit config_valid, bit core_reset);
-    apb_expect(REG_STATUS, {29'd0, core_reset, config_valid, sync_error}, "STATUS");
+  task automatic check_status(bit sync_error, bit config_valid, bit core_reset, bit queue_full);
+    apb_expect(REG_STATUS, {28'd0, queue_full, core_reset, config_valid, sync_error}, "STATUS");
+  endtask
+
+  // Read one register in back-to-back transfers, with no idle cycle between them, and note the pclk edge at which
+  // each read loads its data.
+  task automatic apb_read_burst(logic [11:0] address, int count, output logic [31:0] values[$],
+                                output realtime load_times[$]);
+    int waits;
+    values.delete();
+    load_times.delete();
+    @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    apb_psel = 1;
+    apb_pwrite = 0;
+    apb_paddr = address;
+    for (int i = 0; i < count; i++) begin
+      apb_penable = 0;
+      @(posedge pclk);
+      load_times.push_back($realtime);
+      #(DRIVE_DELAY_NS);
+      apb_penable = 1;
+      waits = 0;
+      forever begin
+        @(posedge pclk);
+        if (apb_ready_seen === 1'b1) break;
+        waits++;
+        if (waits == 50) begin
+          fail($sformatf("APB access to %03h never completes", address));
+          break;
+        end
+      end
+      if (waits > 0) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
+      if (apb_error_seen !== 1'b0) fail($sformatf("APB read of %03h gave pslverr %b", address, apb_error_seen));
+      values.push_back(apb_data_seen);
+      #(DRIVE_DELAY_NS);
+    end
+    apb_psel = 0;
+    apb_penable = 0;
   endtask
 
   // compare the counters once the snapshots have refreshed
@@ -656,7 +701,7 @@
     #(4.0 * PCLK_PERIOD_NS);
     apb_expect(REG_ID, ID_VALUE, "ID");
     write_config(c);
-    check_status(0, 0, 1);
+    check_status(0, 0, 1, 0);
 
     // release just after a root edge, so that a run can count root edges from the release
     wait_edge(core_edge + 7);
@@ -907,7 +952,7 @@
     // keep the core family in reset without a pulse
     note("rst_n high, no div_sync yet");
     #(25000.0);
-    check_status(0, 0, 1);
+    check_status(0, 0, 1, 0);
 
     e = aligned_pulse_edge(core_edge + 8, 0);
     plan_rounds(e + 9);
@@ -925,25 +970,25 @@
 
     // pulses in phase change nothing
     wait_round(20);
-    check_status(0, 1, 0);
+    check_status(0, 1, 0, 0);
     for (int i = 0; i < 3; i++) begin
       pulse_div_sync(aligned_pulse_edge(core_edge + 40 + 97 * i, 0));
     end
     #(500.0);
-    check_status(0, 1, 0);
+    check_status(0, 1, 0, 0);
     note("three div_sync pulses in phase, no effect");
 
     // a pulse out of phase is ignored and flagged
     wait_round(100);
     pulse_div_sync(aligned_pulse_edge(core_edge + 8, 0) + 1);
     #(500.0);
-    check_status(1, 1, 0);
+    check_status(1, 1, 0, 0);
     note("div_sync out of phase in mid-traffic, SYNC_ERROR set");
 
     wait_round(last_record_round());
     drain(8);
     check_counters("end");
-    check_status(1, 1, 0);
+    check_status(1, 1, 0, 0);
   endtask
 
   task automatic run_wrap();
@@ -1081,7 +1126,7 @@
     wait_round(300);
     pulse_div_sync(aligned_pulse_edge(core_edge + 8, 0) + 2);
     #(400.0);
-    check_status(1, 1, 0);
+    check_status(1, 1, 0, 0);
 
     // hold the port so that the last records wait in the queue
     wait_round(600);
@@ -1101,7 +1146,7 @@
     #(0.55 * PCLK_PERIOD_NS);
     rst_n = 1;
     note("rst_n released alone, status read in the first pclk cycle");
-    apb_expect(REG_STATUS, 32'h0000_0004, "STATUS just after rst_n");
+    apb_expect(REG_STATUS, {28'd0, 1'b0, 1'b1, 1'b0, 1'b0}, "STATUS just after rst_n");
     e = aligned_pulse_edge(core_edge + 8, 13);
     plan_rounds(e + 9);
     note($sformatf("stream 0 of every port is the first transfer after the release (edge %0d)", e + 13));
@@ -1124,7 +1169,7 @@
     intent(round0[0] * SLOTS_PER_ROUND - port_offset[0] == (e + 13 - 1) / 4 - 1, "send stream 0 first after the release");
     wait_round(30);
     check_counters("after rst_n");
-    check_status(0, 1, 0);
+    check_status(0, 1, 0, 0);
     second.ts_preset = 28'h0ABCDEF;
     write_config(second);
 
@@ -1132,11 +1177,11 @@
     wait_round(150);
     pulse_div_sync(aligned_pulse_edge(core_edge + 8, 0) + 3);
     #(400.0);
-    check_status(1, 1, 0);
+    check_status(1, 1, 0, 0);
     wait_round(300);
     presetn_alone(second);
     read_config_back(second);
-    check_status(1, 1, 0);
+    check_status(1, 1, 0, 0);
     check_counters("after presetn");
 
     wait_round(last_record_round());
@@ -1254,7 +1299,7 @@
     defaults = fsync_reference::default_config();
     apb_expect(REG_ID, ID_VALUE, "ID");
     read_config_back(defaults);
-    check_status(0, 0, 1);
+    check_status(0, 0, 1, 0);
     for (int i = 0; i < 7; i++) apb_expect(REG_HITS + 12'(4 * i), 0, COUNTER_NAMES[i]);
 
     // fields outside the register read as zero
@@ -1275,7 +1320,7 @@
     apb_write(REG_HITS, 32'h0000_0042);
     apb_expect(REG_HITS, 0, "HITS after a write");
     apb_write(REG_STATUS, 32'hFFFF_FFFF);
-    check_status(0, 0, 1);
+    check_status(0, 0, 1, 0);
 
     // unlisted addresses read 0 and give an error
     for (int i = 0; i < 4; i++) begin
@@ -1565,7 +1610,9 @@
   task automatic run_backpressure();
     int waves;
     int release_round;
+    int seen_before;
     longint e;
+    fsync_config_t restart;
 
     if (!$value$plusargs("waves=%d", waves)) waves = 5;
 
@@ -1593,65 +1640,198 @@
     release_core(e);
 
     release_round = last_record_round() + 12;
+    add_three_waves(release_round + 50);
+    release_core(e);
+
+    note($sformatf("dsc_ready held low through %0d waves of 32 frames", waves));
+    wait_round(release_round);
+    check_full_queue(0);
+    note($sformatf("%0d descriptors owed, releasing dsc_ready", pending_descriptors()));
+    ready_hold = 0;
+    drain(60);
+    check_counters("end");
+    check_status(0, 1, 0, 0);
+    intent(model.descriptors == 32 * waves, "accept every frame of every wave");
+
+    // fill the queue again for rst_n alone
+    ready_hold = 1;
+    hold_from_edge = core_edge;
+    note("dsc_ready held low through three more waves");
+    wait_round(last_record_round() + 12);
+    check_full_queue(0);
+
+    // Restart with DC_SHIFT at its default, so that presetn alone later leaves the DC estimates as they are. The first
+    // eight waves keep DC_SHIFT at 7.
+    restart = cfg;
+    restart.dc_shift = DC_SHIFT_DEFAULT;
+    rst_n_with_queue_full(restart);
+    hold_from_edge = 0;
+
+    // fill the queue once more, for presetn alone and the drain at 70%
+    e = aligned_pulse_edge(core_edge + 8, 0);
+    plan_rounds(e + 9);
+    add_three_waves(194);
+    seen_before = descriptors_seen;
+    release_core(e);
+    note("dsc_ready held low through three more waves after rst_n");
+    wait_round(last_record_round() + 12);
+    check_full_queue(seen_before);
+    presetn_with_queue_full(restart);
+    drain_at_70_percent(seen_before);
+    check_counters("end of the drain at 70%");
+    intent(model.descriptors == 96, "accept every frame of the three more waves");
+  endtask
 
-    // three more waves after the first release, which fill the queue
+  // add three waves of 32 frames from the given round on
+  function automatic void add_three_waves(int first_round);
     for (int w = 0; w < 3; w++) begin
       for (int p = 0; p < PARTITIONS; p++) begin
         for (int k = 0; k < 8; k++) begin
           int g;
           g = p * STREAMS + ((5 + w) * 8 + k) % STREAMS;
-          void'(frame(g, (k + w) % 2, 300 + g + 100 * w, release_round + 50 + 392 * w + 3 * k + p));
+          void'(frame(g, (k + w) % 2, 300 + g + 100 * w, first_round + 392 * w + 3 * k + p));
         end
       end
     end
-    release_core(e);
+  endfunction
 
-    note($sformatf("dsc_ready held low through %0d waves of 32 frames", waves));
-    wait_round(release_round);
-    note($sformatf("%0d descriptors owed, releasing dsc_ready", pending_descriptors()));
-    ready_hold = 0;
-    drain(60);
-    check_counters("end");
-    intent(model.descriptors == 32 * waves, "accept every frame of every wave");
+  // Check that the queue holds 66 with more owed, and that QUEUE_FULL reads 1. DESCRIPTORS counts from the last rst_n,
+  // so the descriptors taken before it are passed in.
+  task automatic check_full_queue(int seen_before);
+    logic [31:0] pushed;
+    int held;
+    apb_read(REG_DESCRIPTORS, pushed);
+    held = int'(pushed) - (descriptors_seen - seen_before);
+    note($sformatf("%0d descriptors in the queue, %0d owed, dsc_ready low", held, pending_descriptors()));
+    intent(held == QUEUE_DESCRIPTORS && pending_descriptors() > QUEUE_DESCRIPTORS && dsc_ready === 1'b0,
+           "fill the descriptor queue with more descriptors waiting");
+    check_status(0, 1, 0, 1);
+  endtask
+
+  // The STATUS synchronizers restart with the register file, so reads that load at the second to fourth pclk edge
+  // after the release return 0 in bits 3:0, and later reads return the source.
+  task automatic presetn_with_queue_full(fsync_config_t keep);
+    fsync_config_t defaults;
+    realtime release_time;
+    logic [31:0] values[$];
+    realtime load_times[$];
+    int load_edges[$];
+
+    // reset the register file alone
+    @(posedge pclk);
+    #(0.4 * PCLK_PERIOD_NS);
+    presetn = 0;
+    defaults = fsync_reference::default_config();
+    model.write_config(defaults, core_edge, COPY_EDGES + 64);
+    note("presetn asserted alone with the queue full");
+    repeat (2) @(posedge pclk);
+    #(0.5 * PCLK_PERIOD_NS);
+    presetn = 1;
+    release_time = $realtime;
+    model.write_config(keep, core_edge, COPY_EDGES + 64);
 
-    drain_at_70_percent(waves);
+    // read STATUS back to back from the first access
+    apb_read_burst(REG_STATUS, 3, values, load_times);
+    foreach (values[i]) begin
+      logic [31:0] expected;
+      load_edges.push_back($rtoi((load_times[i] - release_time) / PCLK_PERIOD_NS) + 1);
+      expected = (load_edges[i] <= 4) ? 32'd0 : {28'd0, 1'b1, 1'b0, 1'b1, 1'b0};
+      if (values[i] !== expected)
+        fail($sformatf("STATUS read %0d after presetn (loaded at pclk edge %0d) reads %08h, expected %08h", i + 1,
+                       load_edges[i], values[i], expected));
+    end
+    intent(load_edges[0] == 2 && load_edges[1] <= 4 && load_edges[2] >= 5,
+           "read STATUS on both sides of the synchronizers' restart after presetn");
+    note($sformatf("presetn released, STATUS reads %0h, %0h, %0h back to back", values[0], values[1], values[2]));
+    write_registers(keep);
   endtask
 
-  // Hold dsc_ready low until the queue is full, then drain it at 70% while the store still pushes descriptors.
-  // A push then meets a waiting descriptor in a cycle without a queue read.
-  task automatic drain_at_70_percent(int waves);
+  // Drain the full queue at 70% while the store still pushes descriptors, so that a push meets a waiting descriptor
+  // in a cycle without a queue read. After dsc_ready rises a push can refill the SRAM to 64 with 65 held, so QUEUE_FULL
+  // may read 1 in the first reads and while 65 or more are held, and must read 0 after the drain.
+  task automatic drain_at_70_percent(int seen_before);
     logic [31:0] pushed;
     logic [31:0] pushed_at_release;
+    logic [31:0] values[$];
+    realtime load_times[$];
+    realtime rise_time;
+    realtime pulse_limit;
     bit pushed_while_queued;
+    int pulses;
+    longint limit;
 
-    ready_hold = 1;
-    note("dsc_ready held low through three more waves");
-    wait_round(last_record_round() + 12);
+    // wait for the counter copies to refresh after presetn
+    #(3000.0);
     apb_read(REG_DESCRIPTORS, pushed_at_release);
-    note($sformatf("%0d descriptors in the queue, %0d owed, dsc_ready high in 70%% of the cycles",
-                   pushed_at_release - descriptors_seen, pending_descriptors()));
-    intent(pushed_at_release - descriptors_seen == QUEUE_DESCRIPTORS && pending_descriptors() > QUEUE_DESCRIPTORS,
-           "fill the descriptor queue with more descriptors waiting");
+    note($sformatf("%0d descriptors owed, dsc_ready high in 70%% of the cycles", pending_descriptors()));
     ready_percent = 70;
     ready_hold = 0;
+    wait (dsc_ready === 1'b1);
+    rise_time = $realtime;
+    pulse_limit = rise_time + REFILL_PERIODS * 2.0 * period_ns + queue_full_lag_ns();
 
-    // follow the pushes while the queue drains
+    // follow the pushes and QUEUE_FULL while the queue drains
+    pushed = pushed_at_release;
     pushed_while_queued = 0;
-    while (pending_descriptors() > 0 && !pushed_while_queued) begin
+    pulses = 0;
+    limit = core_edge + 60 * 4 * SLOTS_PER_ROUND;
+    while (pending_descriptors() > 0 && core_edge < limit) begin
+      apb_read_burst(REG_STATUS, 1, values, load_times);
+      if (values[0][3] === 1'b1) begin
+        pulses++;
+        if (load_times[0] > pulse_limit && int'(pushed) - (descriptors_seen - seen_before) < QUEUE_DESCRIPTORS - 1)
+          fail($sformatf("QUEUE_FULL reads 1 %0.1f ns after dsc_ready rose, with at most %0d descriptors held",
+                         load_times[0] - rise_time, int'(pushed) - (descriptors_seen - seen_before)));
+      end
       apb_read(REG_DESCRIPTORS, pushed);
-      if (pushed > pushed_at_release && pushed - descriptors_seen >= 2) pushed_while_queued = 1;
+      if (pushed > pushed_at_release && int'(pushed) - (descriptors_seen - seen_before) >= 2) pushed_while_queued = 1;
     end
     drain(60);
-    check_counters("end of the drain at 70%");
+    check_status(0, 1, 0, 0);
+    note($sformatf("queue drained at 70%%, QUEUE_FULL read 1 in %0d reads at its start", pulses));
     intent(pushed_while_queued, "push a descriptor while others wait in the queue at 70% dsc_ready");
-    intent(model.descriptors == 32 * waves + 96, "accept every frame of the three more waves");
+  endtask
+
+  // QUEUE_FULL follows the queue within one clk_d2 period and two pclk cycles, so every read that loads later than
+  // that after the fall of rst_n must return 0 in bit 3.
+  task automatic rst_n_with_queue_full(fsync_config_t next);
+    logic [31:0] values[$];
+    realtime load_times[$];
+    realtime fall_time;
+    int late;
+
+    assert_rst_n();
+    fall_time = $realtime;
+    apb_read_burst(REG_STATUS, 4, values, load_times);
+    late = 0;
+    foreach (values[i]) begin
+      if (load_times[i] > fall_time + queue_full_lag_ns()) begin
+        late++;
+        if (values[i][3] !== 1'b0)
+          fail($sformatf("QUEUE_FULL reads %b %0.1f ns after rst_n fell with the queue full", values[i][3],
+                         load_times[i] - fall_time));
+      end
+    end
+    note($sformatf("rst_n asserted with the queue full, STATUS reads %0h, %0h, %0h, %0h back to back", values[0],
+                   values[1], values[2], values[3]));
+    intent(late >= 2, "read STATUS after the synchronizer's delay");
+    check_status(0, 0, 1, 0);
+
+    // write the next configuration in reset
+    write_config(next);
+
+    // release between pclk edges and read STATUS in the first access
+    #(0.55 * PCLK_PERIOD_NS);
+    rst_n = 1;
+    note("rst_n released alone after the queue was full, status read in the first pclk cycle");
+    apb_expect(REG_STATUS, {28'd0, 1'b0, 1'b1, 1'b0, 1'b0}, "STATUS just after rst_n with the queue full");
   endtask
 
   // watchdog
 
   initial begin
     real limit_us;
-    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = $test$plusargs("test=backpressure") ? 11000.0 : 8000.0;
+    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = $test$plusargs("test=backpressure") ? 16000.0 : 8000.0;
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
     finish_run();
