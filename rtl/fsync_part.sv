// Frame synchronizer partition
module fsync_part
  import fsync_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_d2,
  input  logic               clk_d4,
  input  logic               rst_core_n,
  input  logic               cfg_enable,
  input  logic [7:0]         cfg_threshold,
  input  logic [3:0]         cfg_dc_shift,
  input  logic [TS_BITS-1:0] cfg_ts_preset,
  output logic               hyp_valid,
  input  logic               hyp_ready,
  output logic               hyp_last,
  output logic [63:0]        hyp_data,
  output logic               evt_hit,
  output logic               evt_drop,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out,
  input  logic [7:0]         smp_data,
  input  logic               smp_valid,
  input  logic               smp_first
);

  logic retimed_rst_n;
  logic rst_n;

  logic               enable;
  logic [7:0]         threshold;
  logic [3:0]         dc_shift;
  logic [TS_BITS-1:0] ts_preset;
  logic               config_change;
  logic               config_clk;
  logic               preset_clk;

  logic                   rd_valid;
  logic [8:0]             rd_address;
  logic                   sample_valid;
  logic [STREAM_BITS-1:0] sample_stream;
  logic [2:0]             sample_phase;
  logic [SYMBOL_BITS-1:0] sample_symbol;
  logic                   sample_fresh;
  logic                   sample_warm;

  logic                   chunk_request;
  logic [8:0]             chunk_address;
  logic                   chunk_grant;
  logic                   chunk_valid;
  logic [WORD_BITS-1:0]   chunk_word;

  logic                   word_valid;
  logic [WORD_BITS-1:0]   word;
  logic [STREAM_BITS-1:0] word_stream;
  logic [2:0]             word_phase;
  logic                   word_warm;

  logic                   score_valid;
  logic [STREAM_BITS-1:0] score_stream;
  logic [2:0]             score_phase;
  logic                   score_warm;
  logic                   score_pass;
  logic                   score_variant;
  logic [PEAK_C_BITS-1:0] score_c;
  logic [ENERGY_BITS-1:0] score_energy;

  logic                   decision_valid;
  logic [STREAM_BITS-1:0] decision_stream;

  // retime the core reset
  fsync_reset_retime u_reset_retime (
    .clk(clk_core),
    .timed_rst_n(rst_core_n),
    .rst_n(retimed_rst_n)
  );

  fsync_reset_bypass u_reset_bypass (
    .internal_n(retimed_rst_n),
    .pin_n(rst_core_n),
    .test_mode(test_mode),
    .reset_n(rst_n)
  );

  // register the configuration
  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  assign config_change = {cfg_enable, cfg_threshold, cfg_dc_shift} != {enable, threshold, dc_shift};

  fsync_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(!rst_n || config_change),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= THRESHOLD_DEFAULT;
      dc_shift <= DC_SHIFT_DEFAULT;
    end else begin
      enable <= cfg_enable;
      threshold <= cfg_threshold;
      dc_shift <= cfg_dc_shift;
    end
  end

  // The preset register has no reset, because the timestamp loads it
  // throughout the reset. It is clocked only in reset, the one time it is read.
  fsync_clock_gate u_preset_gate (
    .clk(clk_core),
    .enable(!rst_n),
    .test_enable(scan_en),
    .gated_clk(preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    ts_preset <= cfg_ts_preset;
  end

  fsync_ingress u_ingress (
    .clk_d4(clk_d4),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .cfg_dc_shift(dc_shift),
    .rd_valid(rd_valid),
    .rd_address(rd_address),
    .sample_valid(sample_valid),
    .sample_stream(sample_stream),
    .sample_phase(sample_phase),
    .sample_symbol(sample_symbol),
    .sample_fresh(sample_fresh),
    .sample_warm(sample_warm)
  );

  fsync_history u_history (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_address(rd_address),
    .sample_valid(sample_valid),
    .sample_stream(sample_stream),
    .sample_phase(sample_phase),
    .sample_symbol(sample_symbol),
    .sample_fresh(sample_fresh),
    .sample_warm(sample_warm),
    .chunk_request(chunk_request),
    .chunk_address(chunk_address),
    .chunk_grant(chunk_grant),
    .chunk_valid(chunk_valid),
    .chunk_word(chunk_word),
    .word_valid(word_valid),
    .word(word),
    .word_stream(word_stream),
    .word_phase(word_phase),
    .word_warm(word_warm)
  );

  fsync_correlator u_correlator (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word(word),
    .word_stream(word_stream),
    .word_phase(word_phase),
    .word_warm(word_warm),
    .cfg_threshold(threshold),
    .score_valid(score_valid),
    .score_stream(score_stream),
    .score_phase(score_phase),
    .score_warm(score_warm),
    .score_pass(score_pass),
    .score_variant(score_variant),
    .score_c(score_c),
    .score_energy(score_energy)
  );

  fsync_peak u_peak (
    .clk_core(clk_core),
    .clk_d2(clk_d2),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_stream(score_stream),
    .score_phase(score_phase),
    .score_warm(score_warm),
    .score_pass(score_pass),
    .score_variant(score_variant),
    .score_c(score_c),
    .score_energy(score_energy),
    .cfg_enable(enable),
    .cfg_ts_preset(ts_preset),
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
    .evt_drop(evt_drop),
    .decision_valid(decision_valid),
    .decision_stream(decision_stream)
  );

  // tie the scan outputs until the chains are stitched
  assign scan_out = '0;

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

  // check the decision latency
  // A clk_d4 sample of rd_valid belongs to the transfer captured one clk_d4
  // cycle earlier. The capture therefore lies LATENCY / 4 - 1 samples back.
  assert property (@(posedge clk_d4) disable iff (!rst_n || !checks_armed)
    decision_valid == $past(rd_valid, LATENCY / 4 - 1));

  assert property (@(posedge clk_d4) disable iff (!rst_n || !checks_armed)
    decision_valid |-> decision_stream == $past(rd_address[8:3], LATENCY / 4 - 1));

`endif

endmodule
