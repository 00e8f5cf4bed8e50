// Hypothesis table and record output
module fsync_peak_table
  import fsync_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_d2,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   hit,
  input  logic [STREAM_BITS-1:0] hit_stream,
  input  logic [2:0]             hit_phase,
  input  logic                   hit_variant,
  input  logic [TS_BITS-1:0]     hit_ts,
  input  logic [PEAK_C_BITS-1:0] hit_c,
  input  logic [ENERGY_BITS-1:0] hit_e,
  input  logic                   score_valid,
  input  logic [STREAM_BITS-1:0] score_stream,
  input  logic [2:0]             score_phase,
  output logic                   chunk_request,
  output logic [8:0]             chunk_address,
  input  logic                   chunk_grant,
  input  logic                   chunk_valid,
  input  logic [WORD_BITS-1:0]   chunk_word,
  output logic                   hyp_valid,
  output logic                   hyp_last,
  output logic [63:0]            hyp_data,
  input  logic                   hyp_ready,
  output logic                   evt_hit,
  output logic                   evt_drop
);

  localparam int ENTRIES = TABLE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int WRITE_BITS = $clog2(2 * WINDOW_SYMBOLS + 1);
  localparam int WORD_COUNT_BITS = $clog2(RECORD_WORDS);
  localparam int HIT_BITS = STREAM_BITS + 3 + 1 + TS_BITS + PEAK_C_BITS + ENERGY_BITS;
  localparam logic [WRITE_BITS-1:0] FIRST_CHUNK_WRITES = WRITE_BITS'(WINDOW_SYMBOLS);
  localparam logic [WRITE_BITS-1:0] SECOND_CHUNK_WRITES = WRITE_BITS'(2 * WINDOW_SYMBOLS);

  typedef enum logic [1:0] {
    WAIT_FIRST,
    WAIT_SECOND,
    QUEUED
  } stage_t;

  logic [ENTRIES-1:0]     busy;
  stage_t                 stage [ENTRIES];
  logic [WRITE_BITS-1:0]  writes [ENTRIES];
  logic [STREAM_BITS-1:0] entry_stream [ENTRIES];
  logic [2:0]             entry_phase [ENTRIES];
  logic                   entry_variant [ENTRIES];
  logic [TS_BITS-1:0]     entry_ts [ENTRIES];
  logic [PEAK_C_BITS-1:0] entry_c [ENTRIES];
  logic [ENERGY_BITS-1:0] entry_e [ENTRIES];
  logic [WORD_BITS-1:0]   entry_first [ENTRIES];
  logic [WORD_BITS-1:0]   entry_second [ENTRIES];

  logic                  full;
  logic [INDEX_BITS-1:0] free_index;
  logic                  claim;
  logic                  first_chunk;
  logic                  second_chunk;
  logic                  hit_toggle;
  logic                  drop_toggle;

  logic [ENTRIES-1:0]    waiting;
  logic                  any_waiting;
  logic [INDEX_BITS-1:0] waiting_index;
  logic [INDEX_BITS-1:0] request_index;
  logic                  request;
  logic                  request_clk;
  logic                  pending;
  logic [INDEX_BITS-1:0] pending_index;

  logic [INDEX_BITS-1:0]   queue [ENTRIES];
  logic [POINTER_BITS-1:0] queue_tail;
  logic                    queue_clk;
  logic [POINTER_BITS-1:0] release_pointer;
  logic                    release_entry;
  logic [INDEX_BITS-1:0]   release_index;

  logic [POINTER_BITS-1:0]    send_pointer;
  logic [POINTER_BITS-1:0]    taken_pointer;
  logic [WORD_COUNT_BITS-1:0] word_count;
  logic                       record_ready;
  logic [INDEX_BITS-1:0]      send_index;
  logic [63:0]                send_word;
  logic                       advance;
  logic                       send_clk;
  logic                       hit_seen;
  logic                       drop_seen;

  // find the lowest free entry
  always_comb begin
    full = 1'b1;
    free_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        full = 1'b0;
        free_index = INDEX_BITS'(index);
      end
    end
  end

  // find the lowest entry that waits for a chunk
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      waiting[index] = busy[index]
                    && !(pending && pending_index == INDEX_BITS'(index))
                    && ((stage[index] == WAIT_FIRST && writes[index] == FIRST_CHUNK_WRITES)
                     || (stage[index] == WAIT_SECOND && writes[index] == SECOND_CHUNK_WRITES));
    end
    any_waiting = |waiting;
    waiting_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (waiting[index]) begin
        waiting_index = INDEX_BITS'(index);
      end
    end
  end

  // hand entries back after their last word
  assign release_entry = release_pointer != taken_pointer;
  assign release_index = queue[release_pointer[INDEX_BITS-1:0]];

  assign claim = hit && !full;
  assign first_chunk = chunk_valid && stage[pending_index] == WAIT_FIRST;
  assign second_chunk = chunk_valid && stage[pending_index] == WAIT_SECOND;

  // keep the entry states, each clocked only when it changes
  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_state
    logic state_clk;
    logic counted;
    logic claimed;
    logic chunk_taken;
    logic released;
    logic entry_busy;
    stage_t entry_stage;
    logic [WRITE_BITS-1:0] entry_writes;

    assign counted = busy[index] && score_valid && writes[index] != SECOND_CHUNK_WRITES
                  && score_stream == entry_stream[index] && score_phase == entry_phase[index];
    assign claimed = claim && free_index == INDEX_BITS'(index);
    assign chunk_taken = chunk_valid && pending_index == INDEX_BITS'(index);
    assign released = release_entry && release_index == INDEX_BITS'(index);

    fsync_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || counted || claimed || chunk_taken || released),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_busy <= 1'b0;
        entry_stage <= WAIT_FIRST;
        entry_writes <= '0;
      end else begin
        if (counted) begin
          entry_writes <= entry_writes + 1'b1;
        end

        if (claimed) begin
          entry_busy <= 1'b1;
          entry_stage <= WAIT_FIRST;
          entry_writes <= '0;
        end

        if (chunk_taken && entry_stage == WAIT_FIRST) begin
          entry_stage <= WAIT_SECOND;
        end
        if (chunk_taken && entry_stage == WAIT_SECOND) begin
          entry_stage <= QUEUED;
        end

        if (released) begin
          entry_busy <= 1'b0;
        end
      end
    end

    assign busy[index] = entry_busy;
    assign stage[index] = entry_stage;
    assign writes[index] = entry_writes;
  end

  // gate each entry's hit fields and chunks
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic hit_clk;
    logic first_clk;
    logic second_clk;
    logic [HIT_BITS-1:0] fields;
    logic [WORD_BITS-1:0] first;
    logic [WORD_BITS-1:0] second;

    fsync_clock_gate u_hit_gate (
      .clk(clk_core),
      .enable(!rst_n || (claim && free_index == INDEX_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(hit_clk)
    );

    fsync_clock_gate u_first_gate (
      .clk(clk_core),
      .enable(!rst_n || (first_chunk && pending_index == INDEX_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    fsync_clock_gate u_second_gate (
      .clk(clk_core),
      .enable(!rst_n || (second_chunk && pending_index == INDEX_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge hit_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {hit_stream, hit_phase, hit_variant, hit_ts, hit_c, hit_e};
      end
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= chunk_word;
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        second <= '0;
      end else begin
        second <= chunk_word;
      end
    end

    assign {entry_stream[index], entry_phase[index], entry_variant[index], entry_ts[index], entry_c[index],
            entry_e[index]} = fields;
    assign entry_first[index] = first;
    assign entry_second[index] = second;
  end

  // report every hit and drop as a toggle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hit_toggle <= 1'b0;
      drop_toggle <= 1'b0;
    end else if (hit) begin
      hit_toggle <= hit_toggle ^ !full;
      drop_toggle <= drop_toggle ^ full;
    end
  end

  // request chunk reads
  assign request = !chunk_request && any_waiting;

  fsync_clock_gate u_request_gate (
    .clk(clk_core),
    .enable(!rst_n || request),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_address <= '0;
      request_index <= '0;
    end else begin
      chunk_address <= {entry_stream[waiting_index], entry_phase[waiting_index]};
      request_index <= waiting_index;
    end
  end

  // A request stays on its entry until the grant, and the entry stays
  // pending until its word arrives. One read is outstanding at a time.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chunk_request <= 1'b0;
      pending <= 1'b0;
      pending_index <= '0;
    end else begin
      if (chunk_request && chunk_grant) begin
        chunk_request <= 1'b0;
      end else if (request) begin
        chunk_request <= 1'b1;
      end

      if (chunk_request && chunk_grant) begin
        pending <= 1'b1;
        pending_index <= request_index;
      end else if (chunk_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // queue entries in the order of their second chunks
  fsync_clock_gate u_queue_gate (
    .clk(clk_core),
    .enable(!rst_n || second_chunk),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      for (int index = 0; index < ENTRIES; index++) begin
        queue[index] <= '0;
      end
    end else begin
      queue[queue_tail[INDEX_BITS-1:0]] <= pending_index;
      queue_tail <= queue_tail + 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      release_pointer <= '0;
    end else if (release_entry) begin
      release_pointer <= release_pointer + 1'b1;
    end
  end

  // pick the word to send
  assign record_ready = send_pointer != queue_tail;
  assign send_index = queue[send_pointer[INDEX_BITS-1:0]];

  always_comb begin
    case (word_count)
      3'd0: send_word = {entry_stream[send_index], entry_phase[send_index], entry_variant[send_index],
                         entry_ts[send_index], entry_c[send_index], entry_e[send_index], 1'b0};
      3'd1: send_word = entry_first[send_index][143:80];
      3'd2: send_word = entry_first[send_index][79:16];
      3'd3: send_word = {entry_first[send_index][15:0], entry_second[send_index][143:96]};
      3'd4: send_word = entry_second[send_index][95:32];
      default: send_word = {entry_second[send_index][31:0], 32'd0};
    endcase
  end

  // send records on the clk_d2 port
  assign advance = !hyp_valid || hyp_ready;

  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid <= 1'b0;
      hyp_last <= 1'b0;
      word_count <= '0;
      send_pointer <= '0;
      taken_pointer <= '0;
    end else begin
      if (advance) begin
        hyp_valid <= record_ready;
        hyp_last <= record_ready && word_count == WORD_COUNT_BITS'(RECORD_WORDS - 1);
      end
      if (advance && record_ready) begin
        if (word_count == WORD_COUNT_BITS'(RECORD_WORDS - 1)) begin
          word_count <= '0;
          send_pointer <= send_pointer + 1'b1;
        end else begin
          word_count <= word_count + 1'b1;
        end
      end
      if (hyp_valid && hyp_ready && hyp_last) begin
        taken_pointer <= taken_pointer + 1'b1;
      end
    end
  end

  // load the port word
  // The enable takes queue_tail from clk_core, which the clk_d2 gate times
  // as a one core cycle path from the mid-period edge.
  fsync_clock_gate u_send_gate (
    .clk(clk_d2),
    .enable(!rst_n || (advance && record_ready)),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_data <= '0;
    end else begin
      hyp_data <= send_word;
    end
  end

  // turn the toggles into clk_d2 pulses
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      hit_seen <= 1'b0;
      drop_seen <= 1'b0;
      evt_hit <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      hit_seen <= hit_toggle;
      drop_seen <= drop_toggle;
      evt_hit <= hit_toggle != hit_seen;
      evt_drop <= drop_toggle != drop_seen;
    end
  end

`ifndef SYNTHESIS
  // The checks hold from the first reset on. Before it, the retimed reset
  // and the registers keep whatever state they started in, and a random
  // start state could break a check before the reset has reached them.
  logic checks_armed = 1'b0;
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // check that every chunk is read before the next write of its entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
      !(busy[index] && stage[index] == WAIT_FIRST && writes[index] > FIRST_CHUNK_WRITES));
  end
`endif

endmodule
