// APB3 register file
module fsync_regs
  import fsync_pkg::*;
(
  input  logic        clk_regs,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk_core,
  input  logic        core_rst_n_local,
  input  logic        clk_d2,

  output logic        cfg_enable,
  output logic [7:0]  cfg_threshold,
  output logic [3:0]  cfg_dc_shift,
  output logic [4:0]  cfg_hamming_max,
  output logic [10:0] cfg_max_length,
  output logic [27:0] cfg_ts_preset,

  input  logic [3:0]  evt_hit,
  input  logic [3:0]  evt_drop,
  input  logic        evt_phr_fail,
  input  logic        evt_stale,
  input  logic        evt_duplicate,
  input  logic        evt_overlap,
  input  logic        evt_descriptor,

  input  logic        core_in_reset,
  input  logic        sync_error
);

  localparam int COUNTERS = 7;
  localparam int CONFIG_BITS = 29;
  localparam int SETTLE_CYCLES = 7;

  logic preset_sync_n;
  logic apb_rst_n;

  // synchronize presetn
  fsync_reset_sync u_reset_sync (
    .clk(clk_regs),
    .async_rst_n(presetn),
    .rst_n(preset_sync_n)
  );

  fsync_reset_bypass u_reset_bypass (
    .internal_n(preset_sync_n),
    .pin_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_rst_n)
  );

  // configuration bank
  logic        ctrl_enable;
  logic [7:0]  threshold;
  logic [3:0]  dc_shift;
  logic [4:0]  hamming_max;
  logic [10:0] max_length;
  logic [27:0] ts_preset;

  // status and snapshots in pclk
  logic                     status_sync_error;
  logic                     status_config_valid;
  logic                     status_core_reset;
  logic [COUNTERS-1:0][31:0] counter_copy;

  // decode the address
  logic [31:0] read_value;
  logic        known;

  always_comb begin
    read_value = '0;
    known = 1'b1;
    case (apb_paddr)
      12'h000: read_value = ID_VALUE;
      12'h004: read_value[0] = ctrl_enable;
      12'h008: read_value[7:0] = threshold;
      12'h00C: read_value[3:0] = dc_shift;
      12'h010: read_value = {5'd0, max_length, 11'd0, hamming_max};
      12'h014: read_value[27:0] = ts_preset;
      12'h018: read_value[2:0] = {status_core_reset, status_config_valid, status_sync_error};
      12'h020: read_value = counter_copy[0];
      12'h024: read_value = counter_copy[1];
      12'h028: read_value = counter_copy[2];
      12'h02C: read_value = counter_copy[3];
      12'h030: read_value = counter_copy[4];
      12'h034: read_value = counter_copy[5];
      12'h038: read_value = counter_copy[6];
      default: known = 1'b0;
    endcase
  end

  logic complete;
  logic pending;
  logic write_strobe;

  // Take pready straight from the synchronizer, so that it is high in the
  // first access phase that the register file can answer.
  assign apb_pready = preset_sync_n;

  assign complete = apb_psel && apb_penable && apb_pready;
  assign pending = apb_psel && !complete;
  assign write_strobe = complete && apb_pwrite;

  // The response registers take no reset. They load in the setup phase of an
  // access in the first cycle after presetn, while the bank still holds its
  // defaults under reset, and are known after one pclk edge.
  always_ff @(posedge clk_regs) begin
    apb_pslverr <= pending && !known;
    if (pending && !apb_pwrite) begin
      apb_prdata <= read_value;
    end else begin
      apb_prdata <= '0;
    end
  end

  // write the bank
  logic threshold_write;
  logic phr_check_write;
  logic ts_preset_write;
  logic threshold_clk;
  logic phr_check_clk;
  logic ts_preset_clk;

  assign threshold_write = write_strobe && apb_paddr == 12'h008;
  assign phr_check_write = write_strobe && apb_paddr == 12'h010;
  assign ts_preset_write = write_strobe && apb_paddr == 12'h014;

  always_ff @(posedge clk_regs or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b1;
      dc_shift <= DC_SHIFT_DEFAULT;
    end else if (write_strobe) begin
      case (apb_paddr)
        12'h004: ctrl_enable <= apb_pwdata[0];
        12'h00C: dc_shift <= apb_pwdata[3:0];
        default: ;
      endcase
    end
  end

  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  fsync_clock_gate u_threshold_gate (
    .clk(clk_regs),
    .enable(!preset_sync_n || threshold_write),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      threshold <= THRESHOLD_DEFAULT;
    end else begin
      threshold <= apb_pwdata[7:0];
    end
  end

  fsync_clock_gate u_phr_check_gate (
    .clk(clk_regs),
    .enable(!preset_sync_n || phr_check_write),
    .test_enable(scan_en),
    .gated_clk(phr_check_clk)
  );

  always_ff @(posedge phr_check_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      hamming_max <= HAMMING_MAX_DEFAULT;
      max_length <= MAX_LENGTH_DEFAULT;
    end else begin
      hamming_max <= apb_pwdata[4:0];
      max_length <= apb_pwdata[26:16];
    end
  end

  fsync_clock_gate u_ts_preset_gate (
    .clk(clk_regs),
    .enable(!preset_sync_n || ts_preset_write),
    .test_enable(scan_en),
    .gated_clk(ts_preset_clk)
  );

  always_ff @(posedge ts_preset_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ts_preset <= '0;
    end else begin
      ts_preset <= apb_pwdata[27:0];
    end
  end

  assign cfg_ts_preset = ts_preset;

  // After presetn the crossings are left alone for a few cycles, so that a
  // round trip that the reset cut short has settled on the other side before
  // either loop judges its acknowledge.
  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == 3'(SETTLE_CYCLES);

  always_ff @(posedge clk_regs or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // configuration copy, pclk side
  logic                   config_request;
  logic                   config_acknowledge;
  logic                   config_acknowledge_sync;
  logic                   config_start;
  logic [CONFIG_BITS-1:0] bank;
  logic [CONFIG_BITS-1:0] holding;

  assign bank = {ctrl_enable, threshold, dc_shift, hamming_max, max_length};
  assign config_start = settled && config_acknowledge_sync == config_request;

  fsync_sync2 u_config_acknowledge_sync (
    .clk(clk_regs),
    .rst_n(apb_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  always_ff @(posedge clk_regs or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= !config_request;
    end
  end

  // The holding register has no reset, because presetn in the middle of a
  // round trip would change it while clk_core samples it.
  always_ff @(posedge clk_regs) begin
    if (config_start) begin
      holding <= bank;
    end
  end

  // check the holding register across each round trip
  holding_stable: assert property (
    @(posedge clk_regs)
    config_request != config_acknowledge_sync |=> $stable(holding)
  );

  // configuration copy, clk_core side
  logic config_request_core;
  logic config_valid;

  fsync_sync2 u_config_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n_local),
    .d(config_request),
    .q(config_request_core)
  );

  logic shadow_clk;

  fsync_clock_gate u_shadow_gate (
    .clk(clk_core),
    .enable(!core_rst_n_local || (config_request_core != config_acknowledge)),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge core_rst_n_local) begin
    if (!core_rst_n_local) begin
      config_acknowledge <= 1'b0;
      config_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_threshold <= THRESHOLD_DEFAULT;
      cfg_dc_shift <= DC_SHIFT_DEFAULT;
      cfg_hamming_max <= HAMMING_MAX_DEFAULT;
      cfg_max_length <= MAX_LENGTH_DEFAULT;
    end else begin
      config_acknowledge <= config_request_core;
      config_valid <= 1'b1;
      {cfg_enable, cfg_threshold, cfg_dc_shift, cfg_hamming_max, cfg_max_length} <= holding;
    end
  end

  // register the events
  logic [3:0] event_hit;
  logic [3:0] event_drop;
  logic [4:0] event_single;

  always_ff @(posedge clk_d2 or negedge core_rst_n_local) begin
    if (!core_rst_n_local) begin
      event_hit <= '0;
      event_drop <= '0;
      event_single <= '0;
    end else begin
      event_hit <= evt_hit;
      event_drop <= evt_drop;
      event_single <= {evt_descriptor, evt_overlap, evt_duplicate, evt_stale, evt_phr_fail};
    end
  end

  // count in clk_d2, each counter clocked only by its own events
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  increment;

  assign increment[0] = 3'(event_hit[0]) + 3'(event_hit[1]) + 3'(event_hit[2]) + 3'(event_hit[3]);
  assign increment[1] = 3'(event_drop[0]) + 3'(event_drop[1]) + 3'(event_drop[2]) + 3'(event_drop[3]);

  for (genvar index = 2; index < COUNTERS; index++) begin : g_single
    assign increment[index] = 3'(event_single[index-2]);
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic count_clk;
    logic [31:0] count;

    fsync_clock_gate u_gate (
      .clk(clk_d2),
      .enable(!core_rst_n_local || (increment[index] != 3'd0)),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n_local) begin
      if (!core_rst_n_local) begin
        count <= '0;
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // snapshot loop, clk_d2 side
  logic                      snapshot_request;
  logic                      snapshot_request_d2;
  logic                      snapshot_acknowledge;
  logic [COUNTERS-1:0][31:0] snapshot;

  fsync_sync2 u_snapshot_request_sync (
    .clk(clk_d2),
    .rst_n(core_rst_n_local),
    .d(snapshot_request),
    .q(snapshot_request_d2)
  );

  always_ff @(posedge clk_d2 or negedge core_rst_n_local) begin
    if (!core_rst_n_local) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_d2;
    end
  end

  // Like the holding register, the snapshot has no reset, because rst_n could
  // otherwise change it while pclk copies it.
  logic snapshot_clk;

  fsync_clock_gate u_snapshot_gate (
    .clk(clk_d2),
    .enable(snapshot_request_d2 != snapshot_acknowledge),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter;
  end

  // snapshot loop, pclk side
  logic snapshot_acknowledge_sync;
  logic snapshot_primed;
  logic snapshot_start;

  fsync_sync2 u_snapshot_acknowledge_sync (
    .clk(clk_regs),
    .rst_n(apb_rst_n),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledge_sync)
  );

  // Update the copy only between transfers. The first round trip after
  // presetn copies nothing, because only a snapshot taken for this side's own
  // request is known to be complete.
  assign snapshot_start = settled && snapshot_acknowledge_sync == snapshot_request && !(apb_psel && !apb_penable);

  always_ff @(posedge clk_regs or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_primed <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= !snapshot_request;
      snapshot_primed <= 1'b1;
    end
  end

  logic copy_clk;

  fsync_clock_gate u_copy_gate (
    .clk(clk_regs),
    .enable(!preset_sync_n || (snapshot_start && snapshot_primed)),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= snapshot;
    end
  end

  // synchronize the status
  fsync_sync2 u_sync_error_sync (
    .clk(clk_regs),
    .rst_n(apb_rst_n),
    .d(sync_error),
    .q(status_sync_error)
  );

  fsync_sync2 u_config_valid_sync (
    .clk(clk_regs),
    .rst_n(apb_rst_n),
    .d(config_valid),
    .q(status_config_valid)
  );

  fsync_sync2 u_core_reset_sync (
    .clk(clk_regs),
    .rst_n(apb_rst_n),
    .d(core_in_reset),
    .q(status_core_reset)
  );

endmodule
