// Sample history
module fsync_history
  import fsync_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         rd_valid,
  input  logic [HISTORY_ADDR_BITS-1:0] rd_address,
  input  logic                         sample_valid,
  input  logic [STREAM_BITS-1:0]       sample_stream,
  input  logic [2:0]                   sample_phase,
  input  logic [SYMBOL_BITS-1:0]       sample_symbol,
  input  logic                         sample_fresh,
  input  logic                         sample_warm,

  input  logic                         chunk_request,
  input  logic [HISTORY_ADDR_BITS-1:0] chunk_address,
  output logic                         chunk_grant,
  output logic                         chunk_valid,
  output logic [WORD_BITS-1:0]         chunk_word,

  output logic                         word_valid,
  output logic [WORD_BITS-1:0]         word,
  output logic [STREAM_BITS-1:0]       word_stream,
  output logic [2:0]                   word_phase,
  output logic                         word_warm
);

  localparam int SRAMS = 3;
  localparam int KEPT_BITS = WORD_BITS - SYMBOL_BITS;

  // Slot cycles that load each command
  localparam logic [1:0] LOAD_READ = 2'd3;
  localparam logic [1:0] LOAD_CHUNK = 2'd0;
  localparam logic [1:0] LOAD_WRITE = 2'd2;

  // Slot cycle with the chunk command at the pins
  localparam logic [1:0] CHUNK_ACCESS = 2'd1;

  logic [1:0] slot_cycle;

  logic                         next_enable;
  logic                         next_write;
  logic [HISTORY_ADDR_BITS-1:0] next_address;
  logic                         load_word;
  logic [WORD_BITS-1:0]         new_word;

  logic [SRAMS-1:0]             pin_enable;
  logic [SRAMS-1:0]             pin_write;
  logic [HISTORY_ADDR_BITS-1:0] pin_address [SRAMS];
  logic [WORD_BITS-1:0]         pin_write_data;

  logic [WORD_BITS-1:0]         read_data;
  logic [WORD_BITS-1:0]         capture;
  logic                         read_valid;
  logic                         capture_clk;
  logic                         chunk_read;
  logic                         word_clk;

  // Count cycles within the slot
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 2'd1;
    end
  end

  // Choose the next command
  assign chunk_grant = chunk_request && slot_cycle == LOAD_CHUNK;

  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = {sample_stream, sample_phase};
    case (slot_cycle)
      LOAD_READ: begin
        next_enable = rd_valid;
        next_address = rd_address;
      end
      LOAD_CHUNK: begin
        next_enable = chunk_request;
        next_address = chunk_address;
      end
      LOAD_WRITE: begin
        next_enable = sample_valid;
        next_write = 1'b1;
      end
      default: begin
        next_enable = 1'b0;
      end
    endcase
  end

  // Load the pin registers
  // Each SRAM has its own command registers so that they can be placed at its
  // pins. Synthesis must keep them apart rather than merge them.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= '0;
      pin_write <= '0;
    end else begin
      pin_enable <= {SRAMS{next_enable}};
      pin_write <= {SRAMS{next_write}};
    end
  end

  // Hold each address between commands, with a gate beside its SRAM
  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  for (genvar i = 0; i < SRAMS; i++) begin : g_address
    logic address_clk;

    fsync_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || next_enable),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_address[i] <= '0;
      end else begin
        pin_address[i] <= next_address;
      end
    end
  end

  // Shift in the new symbol
  // While the phase is fresh the old word is unwritten or left from before the
  // reset, and zeros are shifted instead.
  assign load_word = slot_cycle == LOAD_WRITE && sample_valid;
  assign new_word = {capture[KEPT_BITS-1:0] & {KEPT_BITS{!sample_fresh}}, sample_symbol};

  // Load the word and its tags
  fsync_clock_gate u_word_gate (
    .clk(clk_core),
    .enable(!rst_n || load_word),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write_data <= '0;
      word_stream <= '0;
      word_phase <= '0;
      word_warm <= 1'b0;
    end else begin
      pin_write_data <= new_word;
      word_stream <= sample_stream;
      word_phase <= sample_phase;
      word_warm <= sample_warm;
    end
  end

  // Connect the SRAMs
  fsync_sram_512x64 u_sram_a (
    .clk(clk_core),
    .enable(pin_enable[0]),
    .write(pin_write[0]),
    .address(pin_address[0]),
    .write_data(pin_write_data[63:0]),
    .read_data(read_data[63:0])
  );

  fsync_sram_512x64 u_sram_b (
    .clk(clk_core),
    .enable(pin_enable[1]),
    .write(pin_write[1]),
    .address(pin_address[1]),
    .write_data(pin_write_data[127:64]),
    .read_data(read_data[127:64])
  );

  fsync_sram_512x16 u_sram_c (
    .clk(clk_core),
    .enable(pin_enable[2]),
    .write(pin_write[2]),
    .address(pin_address[2]),
    .write_data(pin_write_data[143:128]),
    .read_data(read_data[143:128])
  );

  // Capture the read data in the cycle after each read
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pin_enable[0] && !pin_write[0];
    end
  end

  fsync_clock_gate u_capture_gate (
    .clk(clk_core),
    .enable(!rst_n || read_valid),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  // Mark the chunk word
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chunk_read <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      chunk_read <= slot_cycle == CHUNK_ACCESS && pin_enable[0];
      chunk_valid <= chunk_read;
    end
  end

  assign chunk_word = capture;

  // Mark the new word
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= load_word;
    end
  end

  // The correlator takes the word from the write data registers, which hold
  // it until the next sample.
  assign word = pin_write_data;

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

  // Check the schedule
  write_after_read : assert property (
    @(posedge clk_core) disable iff (!checks_armed)
    slot_cycle == LOAD_WRITE |-> sample_valid == $past(pin_enable[0], 2)
  );

  write_to_read_entry : assert property (
    @(posedge clk_core) disable iff (!checks_armed)
    load_word |-> $past(pin_address[0], 2) == {sample_stream, sample_phase}
  );

  chunk_apart_from_write : assert property (
    @(posedge clk_core) disable iff (!checks_armed)
    chunk_grant && pin_enable[0] |-> chunk_address != pin_address[0]
  );

`endif

endmodule
