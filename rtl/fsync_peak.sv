// Peak picker
module fsync_peak
  import fsync_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_d2,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   score_valid,
  input  logic [STREAM_BITS-1:0] score_stream,
  input  logic [2:0]             score_phase,
  input  logic                   score_warm,
  input  logic                   score_pass,
  input  logic                   score_variant,
  input  logic [PEAK_C_BITS-1:0] score_c,
  input  logic [ENERGY_BITS-1:0] score_energy,
  input  logic                   cfg_enable,
  input  logic [TS_BITS-1:0]     cfg_ts_preset,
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
  output logic                   evt_drop,
  output logic                   decision_valid,
  output logic [STREAM_BITS-1:0] decision_stream
);

  localparam int COUNT_BITS = $clog2(WINDOW_SAMPLES);
  localparam int SQUARE_BITS = 2 * PEAK_C_BITS;
  localparam int PRODUCT_BITS = SQUARE_BITS + ENERGY_BITS;
  localparam int BEST_BITS = PEAK_C_BITS + ENERGY_BITS + 3 + 1 + TS_BITS;
  localparam int INDEXES = 1 << STREAM_BITS;

  logic [TS_BITS-1:0] ts;
  logic [TS_BITS-1:0] ts_next;

  logic [COUNT_BITS-1:0]  window_count [INDEXES];
  logic [PEAK_C_BITS-1:0] best_c [INDEXES];
  logic [ENERGY_BITS-1:0] best_e [INDEXES];
  logic [2:0]             best_phase [INDEXES];
  logic                   best_variant [INDEXES];
  logic [TS_BITS-1:0]     best_ts [INDEXES];
  logic [STREAMS-1:0]     best_write;
  logic [STREAMS-1:0]     count_write;

  logic                   first_valid;
  logic [STREAM_BITS-1:0] first_stream;
  logic [2:0]             first_phase;
  logic                   first_variant;
  logic                   first_pass;
  logic                   first_may_open;
  logic [PEAK_C_BITS-1:0] first_c;
  logic [ENERGY_BITS-1:0] first_e;
  logic [SQUARE_BITS-1:0] first_square;
  logic [PEAK_C_BITS-1:0] first_best_c;
  logic [ENERGY_BITS-1:0] first_best_e;
  logic [SQUARE_BITS-1:0] first_best_square;

  logic                    second_valid;
  logic [STREAM_BITS-1:0]  second_stream;
  logic [2:0]              second_phase;
  logic                    second_variant;
  logic                    second_pass;
  logic                    second_may_open;
  logic [PEAK_C_BITS-1:0]  second_c;
  logic [ENERGY_BITS-1:0]  second_e;
  logic [PEAK_C_BITS-1:0]  second_best_c;
  logic [ENERGY_BITS-1:0]  second_best_e;
  logic [PRODUCT_BITS-1:0] second_new_product;
  logic [PRODUCT_BITS-1:0] second_best_product;

  logic first_clk;
  logic second_clk;

  logic [COUNT_BITS-1:0] count;
  logic active;
  logic better;
  logic open_window;
  logic join_window;
  logic close_window;
  logic take_new;

  logic                   hit;
  logic [2:0]             hit_phase;
  logic                   hit_variant;
  logic [TS_BITS-1:0]     hit_ts;
  logic [PEAK_C_BITS-1:0] hit_c;
  logic [ENERGY_BITS-1:0] hit_e;

  // count the timestamp
  // The counter has no asynchronous reset and loads the preset while the
  // partition is in reset, so that it holds the preset in the cycle of release.
  assign ts_next = ts + 1'b1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ts <= cfg_ts_preset;
    end else begin
      ts <= ts_next;
    end
  end

  // carry the valid flags
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= score_valid;
      second_valid <= first_valid;
    end
  end

  // clock each stage only when the stage before holds a score
  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  fsync_clock_gate u_first_gate (
    .clk(clk_core),
    .enable(!rst_n || score_valid),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  fsync_clock_gate u_second_gate (
    .clk(clk_core),
    .enable(!rst_n || first_valid),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  // read the best score and square both
  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stream <= '0;
      first_phase <= '0;
      first_variant <= 1'b0;
      first_pass <= 1'b0;
      first_may_open <= 1'b0;
      first_c <= '0;
      first_e <= '0;
      first_square <= '0;
      first_best_c <= '0;
      first_best_e <= '0;
      first_best_square <= '0;
    end else begin
      first_stream <= score_stream;
      first_phase <= score_phase;
      first_variant <= score_variant;
      first_pass <= score_pass;
      first_may_open <= score_pass && score_warm && cfg_enable;
      first_c <= score_c;
      first_e <= score_energy;
      first_square <= score_c * score_c;
      first_best_c <= best_c[score_stream];
      first_best_e <= best_e[score_stream];
      first_best_square <= best_c[score_stream] * best_c[score_stream];
    end
  end

  // cross-multiply the scores
  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_stream <= '0;
      second_phase <= '0;
      second_variant <= 1'b0;
      second_pass <= 1'b0;
      second_may_open <= 1'b0;
      second_c <= '0;
      second_e <= '0;
      second_best_c <= '0;
      second_best_e <= '0;
      second_new_product <= '0;
      second_best_product <= '0;
    end else begin
      second_stream <= first_stream;
      second_phase <= first_phase;
      second_variant <= first_variant;
      second_pass <= first_pass;
      second_may_open <= first_may_open;
      second_c <= first_c;
      second_e <= first_e;
      second_best_c <= first_best_c;
      second_best_e <= first_best_e;
      second_new_product <= first_square * first_best_e;
      second_best_product <= first_best_square * first_e;
    end
  end

  // decide on the sample
  assign count = window_count[second_stream];
  assign active = count != '0;
  assign better = second_new_product > second_best_product;
  assign open_window = second_valid && !active && second_may_open;
  assign join_window = second_valid && active;
  assign close_window = join_window && count == COUNT_BITS'(WINDOW_SAMPLES - 1);
  assign take_new = open_window || (join_window && second_pass && better);

  assign decision_valid = second_valid;
  assign decision_stream = second_stream;

  // update the window counts, each on its own stream's decisions
  for (genvar index = 0; index < STREAMS; index++) begin : g_count
    logic count_clk;
    logic [COUNT_BITS-1:0] samples;

    assign count_write[index] = (open_window || join_window) && second_stream == STREAM_BITS'(index);

    fsync_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || count_write[index]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples <= '0;
      end else begin
        samples <= close_window ? '0 : count + 1'b1;
      end
    end

    assign window_count[index] = samples;
  end

  // Give the stream numbers past the last stream an idle state, so that no
  // read leaves the arrays.
  for (genvar index = STREAMS; index < INDEXES; index++) begin : g_idle
    assign window_count[index] = '0;
    assign {best_c[index], best_e[index], best_phase[index], best_variant[index], best_ts[index]} = '0;
  end

  // clock each stream's best sample only when it is replaced
  for (genvar index = 0; index < STREAMS; index++) begin : g_best
    logic best_clk;
    logic [BEST_BITS-1:0] kept;

    assign best_write[index] = take_new && second_stream == STREAM_BITS'(index);

    fsync_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || best_write[index]),
      .test_enable(scan_en),
      .gated_clk(best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept <= '0;
      end else begin
        kept <= {second_c, second_e, second_phase, second_variant, ts_next};
      end
    end

    assign {best_c[index], best_e[index], best_phase[index], best_variant[index], best_ts[index]} = kept;
  end

  // pass the closed window on as a hit
  assign hit = close_window;
  assign hit_phase = take_new ? second_phase : best_phase[second_stream];
  assign hit_variant = take_new ? second_variant : best_variant[second_stream];
  assign hit_ts = take_new ? ts_next : best_ts[second_stream];
  assign hit_c = take_new ? second_c : second_best_c;
  assign hit_e = take_new ? second_e : second_best_e;

  fsync_peak_table u_table (
    .clk_core(clk_core),
    .clk_d2(clk_d2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hit(hit),
    .hit_stream(second_stream),
    .hit_phase(hit_phase),
    .hit_variant(hit_variant),
    .hit_ts(hit_ts),
    .hit_c(hit_c),
    .hit_e(hit_e),
    .score_valid(score_valid),
    .score_stream(score_stream),
    .score_phase(score_phase),
    .chunk_request(chunk_request),
    .chunk_address(chunk_address),
    .chunk_grant(chunk_grant),
    .chunk_valid(chunk_valid),
    .chunk_word(chunk_word),
    .hyp_valid(hyp_valid),
    .hyp_last(hyp_last),
    .hyp_data(hyp_data),
    .hyp_ready(hyp_ready),
    .evt_hit(evt_hit),
    .evt_drop(evt_drop)
  );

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

  // check the stored timestamp against the counter at the decision edge
  assert property (@(posedge clk_core) disable iff (!rst_n || !checks_armed)
    $past(take_new) |-> best_ts[$past(second_stream)] == ts);
`endif

endmodule
