// Reset X-check testbench
`timescale 1ns / 1ps

module reset_xcheck_tb;

  import fsync_pkg::*;

  localparam realtime ROOT_PERIOD = 8.68ns;
  localparam realtime PCLK_PERIOD = 20.0ns;
  localparam realtime DRIVE_DELAY = 1.0ns;
  localparam int RESET_EDGES = 16;
  localparam int SYNC_WAIT_EDGES = 10;
  localparam int RUN_SLOTS = 3 * SLOTS_PER_ROUND;
  localparam int SIGNALS = 4 + PARTITIONS;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        div_sync = 1'b0;
  logic [7:0]  smp_data [PARTITIONS];
  logic        smp_valid [PARTITIONS];
  logic        smp_first [PARTITIONS];
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  wire         dsc_clk;
  wire  [63:0] dsc_data;
  wire         dsc_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  fsync_top dut (
    .clk_core(clk_core),
    .div_sync(div_sync),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .smp0_data(smp_data[0]),
    .smp0_valid(smp_valid[0]),
    .smp0_first(smp_first[0]),
    .smp1_data(smp_data[1]),
    .smp1_valid(smp_valid[1]),
    .smp1_first(smp_first[1]),
    .smp2_data(smp_data[2]),
    .smp2_valid(smp_valid[2]),
    .smp2_first(smp_first[2]),
    .smp3_data(smp_data[3]),
    .smp3_valid(smp_valid[3]),
    .smp3_first(smp_first[3]),
    .dsc_clk(dsc_clk),
    .dsc_data(dsc_data),
    .dsc_valid(dsc_valid),
    .dsc_ready(1'b1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  always #(ROOT_PERIOD / 2) clk_core = ~clk_core;

  // Start pclk off the root edges, as an asynchronous clock
  initial begin
    #3.1ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs and the partitions' record valids
  wire [SIGNALS-1:0] watched = {dut.u_part3.hyp_valid, dut.u_part2.hyp_valid, dut.u_part1.hyp_valid,
                                dut.u_part0.hyp_valid, apb_pslverr, apb_pready, dsc_clk, dsc_valid};
  string names [SIGNALS] = '{"dsc_valid", "dsc_clk", "apb_pready", "apb_pslverr", "u_part0.hyp_valid",
                             "u_part1.hyp_valid", "u_part2.hyp_valid", "u_part3.hyp_valid"};

  // Core family signals are judged after the rst_n release, the APB ones after presetn's
  bit core_armed;
  bit apb_armed;
  realtime known_at [SIGNALS];
  int unknown [SIGNALS];
  longint edge_count;

  initial begin
    foreach (known_at[index]) begin
      known_at[index] = -1;
    end
  end

  function automatic bit armed(int index);
    return (index == 2 || index == 3) ? apb_armed : core_armed;
  endfunction

  // Sample just after every edge of either clock
  always @(clk_core or pclk) begin
    #(DRIVE_DELAY / 2);
    for (int index = 0; index < SIGNALS; index++) begin
      if (watched[index] !== 1'bx && watched[index] !== 1'bz) begin
        if (known_at[index] < 0) begin
          known_at[index] = $realtime;
          $display("xcheck: %s first known (%b) at %0.2f ns", names[index], watched[index], $realtime / 1ns);
        end
      end else if (armed(index)) begin
        unknown[index]++;
        if (unknown[index] <= 3) begin
          $display("xcheck: FAIL %s is %b at %0.2f ns, after its reset", names[index], watched[index],
                   $realtime / 1ns);
        end
      end
    end
  end

  always @(posedge clk_core) begin
    edge_count++;
  end

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  // Send one sample a slot on every port, streams in order, after each
  // rising edge of the channelizer's own clk_d4
  task automatic drive_samples(int slots);
    for (int slot = 0; slot < slots; slot++) begin
      int stream;
      stream = slot % SLOTS_PER_ROUND;
      for (int port = 0; port < PARTITIONS; port++) begin
        smp_valid[port] = stream < STREAMS;
        smp_first[port] = stream == 0;
        smp_data[port] = 8'($urandom);
      end
      if (slot % SLOTS_PER_ROUND == 0) begin
        $display("xcheck: round %0d of samples at edge %0d", slot / SLOTS_PER_ROUND, edge_count);
      end
      wait_edges(4);
    end
  endtask

`ifdef XCHECK_READS
  // Register reads after the presetn release: STATUS back to back, then ID,
  // then STATUS every few pclk cycles while the traffic runs
  localparam int FIRST_READS = 4;
  localparam int READ_GAP_EDGES = 16;
  bit traffic_done;
  int reads;
  int read_unknown;
  int reads_with_unknown;
  logic [31:0] last_status;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_paddr = address;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    value = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Count every unknown bit of apb_prdata in a read
  task automatic judge_read(input string name, input logic [31:0] value);
    int unknown_bits;
    reads++;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
        unknown_bits++;
        if (reads_with_unknown < 3) begin
          $display("xcheck: FAIL %s bit %0d unknown in the read at %0.2f ns", name, bit_index, $realtime / 1ns);
        end
      end
    end
    if (unknown_bits > 0) begin
      reads_with_unknown++;
      read_unknown += unknown_bits;
    end
  endtask

  task automatic read_registers();
    logic [31:0] value;
    for (int count = 0; count < FIRST_READS; count++) begin
      apb_read(12'h018, value);
      judge_read("STATUS", value);
      $display("xcheck: read STATUS %h at %0.2f ns", value, $realtime / 1ns);
      last_status = value;
    end
    apb_read(12'h000, value);
    judge_read("ID", value);
    $display("xcheck: read ID %h at %0.2f ns", value, $realtime / 1ns);
    while (!traffic_done) begin
      repeat (READ_GAP_EDGES) @(negedge pclk);
      apb_read(12'h018, value);
      judge_read("STATUS", value);
      last_status = value;
    end
  endtask
`endif

  int failures;
  longint sync_edge;

  initial begin
    foreach (smp_valid[port]) begin
      smp_data[port] = '0;
      smp_valid[port] = 1'b0;
      smp_first[port] = 1'b0;
    end

    // Apply rst_n and presetn from power-up
    $display("xcheck: rst_n and presetn low from power-up, SRAMs and flops unknown");
    wait_edges(RESET_EDGES);
    rst_n = 1'b1;
    core_armed = 1'b1;
    $display("xcheck: rst_n released at edge %0d", edge_count);

    // Pulse div_sync for one root cycle
    wait_edges(SYNC_WAIT_EDGES - 1);
    div_sync = 1'b1;
    wait_edges(1);
    div_sync = 1'b0;
    sync_edge = edge_count;
    $display("xcheck: div_sync sampled at edge %0d, core release due at edge %0d", sync_edge, sync_edge + 9);

    // Release presetn between pclk edges
    @(negedge pclk);
    presetn = 1'b1;
    apb_armed = 1'b1;
    $display("xcheck: presetn released at %0.2f ns", $realtime / 1ns);
`ifdef XCHECK_READS
    fork
      read_registers();
    join_none
`endif

    // Run sample traffic with APB idle
    do begin
      wait_edges(1);
    end while ((edge_count - sync_edge) % 4 != 1);
    drive_samples(RUN_SLOTS);
    $display("xcheck: ran %0d clk_d4 cycles of traffic, up to edge %0d", RUN_SLOTS, edge_count);
`ifdef XCHECK_READS
    traffic_done = 1'b1;
    repeat (2 * READ_GAP_EDGES) @(negedge pclk);
`endif

    // Sum up
    failures = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] > 0) begin
        failures++;
        $display("xcheck: FAIL %s unknown in %0d samples after its reset", names[index], unknown[index]);
      end else if (known_at[index] < 0) begin
        failures++;
        $display("xcheck: FAIL %s never known", names[index]);
      end else begin
        $display("xcheck: PASS %s known from %0.2f ns on", names[index], known_at[index] / 1ns);
      end
    end
`ifdef XCHECK_READS
    if (read_unknown > 0) begin
      failures++;
      $display("xcheck: FAIL apb_prdata unknown in %0d bits of %0d of %0d reads", read_unknown, reads_with_unknown, reads);
    end else if (reads <= FIRST_READS + 1) begin
      failures++;
      $display("xcheck: FAIL only %0d register reads completed", reads);
    end else begin
      $display("xcheck: PASS apb_prdata known in all %0d reads, STATUS bit 3 last read %b", reads, last_status[3]);
    end
`endif
    if (failures > 0) begin
      $fatal(1, "xcheck: FAIL %0d signals unknown after reset", failures);
    end
    $display("xcheck: PASS no control output unknown after reset");
    $finish;
  end

endmodule
