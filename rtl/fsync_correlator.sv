// Preamble and SFD correlator
module fsync_correlator
  import fsync_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   word_valid,
  input  logic [WORD_BITS-1:0]   word,
  input  logic [STREAM_BITS-1:0] word_stream,
  input  logic [2:0]             word_phase,
  input  logic                   word_warm,

  input  logic [7:0]             cfg_threshold,

  output logic                   score_valid,
  output logic [STREAM_BITS-1:0] score_stream,
  output logic [2:0]             score_phase,
  output logic                   score_warm,
  output logic                   score_pass,
  output logic                   score_variant,
  output logic [PEAK_C_BITS-1:0] score_c,
  output logic [ENERGY_BITS-1:0] score_energy
);

  localparam int TAG_BITS = STREAM_BITS + 3 + 1;
  localparam int LAST_STAGE = 5;
  localparam int SCORE_STAGE = LAST_STAGE + 1;

  // Both templates agree on 18 positions and are opposite on the other six,
  // so C0 = S + D and C1 = S - D. The larger of the two is S + |D|, and
  // variant 1 wins exactly when D is negative. Only the larger C needs the
  // threshold compare, because E is common and C*C grows with C above 0.
  localparam logic [WINDOW_SYMBOLS-1:0] SHARED = ~(TEMPLATE_0 ^ TEMPLATE_1);
  localparam logic [WINDOW_SYMBOLS-1:0] DIFFER = TEMPLATE_0 ^ TEMPLATE_1;

  localparam int DIFFER_BITS = 9;
  localparam int SQUARE_BITS = 11;
  localparam int HALF_SYMBOLS = WINDOW_SYMBOLS / 2;
  localparam int HALF_ENERGY_BITS = ENERGY_BITS - 1;
  localparam int SQUARE_C_BITS = 2 * PEAK_C_BITS;
  localparam int WEIGHTED_BITS = 8 + ENERGY_BITS;

  typedef logic signed [CORR_BITS-1:0] sum_t;

  // Count the positions that template 0 negates
  function automatic int count_negated(logic [WINDOW_SYMBOLS-1:0] mask);
    int count;
    count = 0;
    for (int j = 0; j < WINDOW_SYMBOLS; j++) begin
      if (mask[j] && !TEMPLATE_0[j]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sum the template 0 terms of the masked positions
  // A negated symbol is added inverted, and the missing ones are added back
  // once as a constant.
  function automatic sum_t correlate(logic [WINDOW_SYMBOLS-1:0] mask, logic [WORD_BITS-1:0] symbols);
    sum_t sum;
    sum_t term;
    sum = sum_t'(count_negated(mask));
    for (int j = 0; j < WINDOW_SYMBOLS; j++) begin
      if (mask[j]) begin
        term = sum_t'(signed'(symbols[SYMBOL_BITS*j +: SYMBOL_BITS]));
        if (!TEMPLATE_0[j]) begin
          term = ~term;
        end
        sum = sum + term;
      end
    end
    return sum;
  endfunction

  // Square one soft symbol
  function automatic logic [SQUARE_BITS-1:0] square(logic signed [SYMBOL_BITS-1:0] symbol);
    return SQUARE_BITS'(symbol * symbol);
  endfunction

  // Sum the squares of half the window
  function automatic logic [HALF_ENERGY_BITS-1:0] half_energy(int half, logic [WORD_BITS-1:0] symbols);
    logic [HALF_ENERGY_BITS-1:0] sum;
    sum = '0;
    for (int j = half * HALF_SYMBOLS; j < (half + 1) * HALF_SYMBOLS; j++) begin
      sum = sum + HALF_ENERGY_BITS'(square(symbols[SYMBOL_BITS*j +: SYMBOL_BITS]));
    end
    return sum;
  endfunction

  // stage 1
  sum_t                          shared_sum;
  logic signed [DIFFER_BITS-1:0] differ_sum;
  logic [HALF_ENERGY_BITS-1:0]   energy_half [2];

  // stage 2
  logic [DIFFER_BITS-2:0]        differ_magnitude;
  sum_t                          best_sum;
  logic                          positive;
  logic [PEAK_C_BITS-1:0]        correlation;
  logic                          variant;
  logic [ENERGY_BITS-1:0]        energy;

  // stage 3
  logic [7:0]                    threshold;
  logic [SQUARE_C_BITS-1:0]      square_c;
  logic [WEIGHTED_BITS-1:0]      weighted_energy;
  logic                          pass;

  // results and tags, by stage
  logic                          result_pass [3:LAST_STAGE];
  logic                          result_variant [3:LAST_STAGE];
  logic [PEAK_C_BITS-1:0]        result_c [3:LAST_STAGE];
  logic [ENERGY_BITS-1:0]        result_energy [3:LAST_STAGE];
  logic [LAST_STAGE:1]           valid;
  logic [TAG_BITS-1:0]           tag [1:LAST_STAGE];

  // gated clocks, by stage
  logic [LAST_STAGE:0]           occupied;
  logic [SCORE_STAGE:1]          stage_clk;
  logic                          threshold_clk;

  // Clock each stage only when the stage before holds a word
  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  assign occupied = {valid, word_valid};

  for (genvar k = 1; k <= SCORE_STAGE; k++) begin : g_stage_gate
    fsync_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || occupied[k-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // Carry valid
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], word_valid};
    end
  end

  // Sum the terms and the squares
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      shared_sum <= '0;
      differ_sum <= '0;
      energy_half[0] <= '0;
      energy_half[1] <= '0;
      tag[1] <= '0;
    end else begin
      shared_sum <= correlate(SHARED, word);
      differ_sum <= DIFFER_BITS'(correlate(DIFFER, word));
      energy_half[0] <= half_energy(0, word);
      energy_half[1] <= half_energy(1, word);
      tag[1] <= {word_warm, word_phase, word_stream};
    end
  end

  // Take the larger correlation
  assign differ_magnitude = (DIFFER_BITS-1)'(differ_sum[DIFFER_BITS-1] ? -differ_sum : differ_sum);
  assign best_sum = shared_sum + CORR_BITS'({1'b0, differ_magnitude});

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      positive <= 1'b0;
      correlation <= '0;
      variant <= 1'b0;
      energy <= '0;
      tag[2] <= '0;
    end else begin
      positive <= best_sum > 0;
      correlation <= best_sum[PEAK_C_BITS-1:0];
      variant <= differ_sum[DIFFER_BITS-1];
      energy <= ENERGY_BITS'(energy_half[0]) + ENERGY_BITS'(energy_half[1]);
      tag[2] <= tag[1];
    end
  end

  // Compare with the threshold
  // The threshold is registered here, next to its multiplier, so that the
  // wire from the partition edge stays out of the compare path. It is
  // quasi-static, and its gate opens only when the copy differs.
  assign square_c = correlation * correlation;
  assign weighted_energy = threshold * energy;
  assign pass = positive && {square_c, 3'b000} > weighted_energy;

  fsync_clock_gate u_threshold_gate (
    .clk(clk_core),
    .enable(!rst_n || cfg_threshold != threshold),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= cfg_threshold;
    end
  end

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      result_pass[3] <= 1'b0;
      result_variant[3] <= 1'b0;
      result_c[3] <= '0;
      result_energy[3] <= '0;
      tag[3] <= '0;
    end else begin
      result_pass[3] <= pass;
      result_variant[3] <= pass && variant;
      result_c[3] <= pass ? correlation : '0;
      result_energy[3] <= energy;
      tag[3] <= tag[2];
    end
  end

  // Delay the result
  // The score is ready three cycles before its fixed latency ends. The wait
  // is placed here, where the pipeline is narrowest.
  for (genvar k = 4; k <= LAST_STAGE; k++) begin : g_delay
    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        result_pass[k] <= 1'b0;
        result_variant[k] <= 1'b0;
        result_c[k] <= '0;
        result_energy[k] <= '0;
        tag[k] <= '0;
      end else begin
        result_pass[k] <= result_pass[k-1];
        result_variant[k] <= result_variant[k-1];
        result_c[k] <= result_c[k-1];
        result_energy[k] <= result_energy[k-1];
        tag[k] <= tag[k-1];
      end
    end
  end

  // Register the score
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= valid[LAST_STAGE];
    end
  end

  always_ff @(posedge stage_clk[SCORE_STAGE] or negedge rst_n) begin
    if (!rst_n) begin
      score_stream <= '0;
      score_phase <= '0;
      score_warm <= 1'b0;
      score_pass <= 1'b0;
      score_variant <= 1'b0;
      score_c <= '0;
      score_energy <= '0;
    end else begin
      {score_warm, score_phase, score_stream} <= tag[LAST_STAGE];
      score_pass <= result_pass[LAST_STAGE];
      score_variant <= result_variant[LAST_STAGE];
      score_c <= result_c[LAST_STAGE];
      score_energy <= result_energy[LAST_STAGE];
    end
  end

endmodule
