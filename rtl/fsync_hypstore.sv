// Collector and hypothesis store
module fsync_hypstore
  import fsync_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_d2,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   part_valid,
  output logic [3:0]   part_ready,
  input  logic [3:0]   part_last,
  input  logic [255:0] part_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic         rec_last,
  output logic [1:0]   rec_partition,
  output logic [63:0]  rec_data
);

  localparam int SLOT_BITS = 6;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam logic [2:0] LAST_WORD = 3'(RECORD_WORDS - 1);

  // slot pointers carry one wrap bit
  logic [SLOT_BITS:0] write_slot;
  logic [2:0]         write_word;
  logic [SLOT_BITS:0] read_slot;
  logic [2:0]         read_word;

  logic               receiving;
  logic [1:0]         serving;
  logic [1:0]         last_served;
  logic               read_in_flight;
  logic               last_in_flight;

  logic               pin_request;
  logic               pin_write;
  logic [8:0]         pin_address;
  logic [63:0]        pin_write_data;
  logic               late_half;
  logic [63:0]        read_data;
  logic               record_clk;

  // select the word of the partition being served
  logic               accepted;
  logic               incoming_last;
  logic [63:0]        incoming_data;

  assign accepted = |(part_valid & part_ready);
  assign incoming_last = part_last[serving];
  assign incoming_data = part_data[64 * serving +: 64];

  // pick the next partition after the one served last
  logic [1:0] grant;
  logic       grant_found;

  always_comb begin
    grant = last_served;
    grant_found = 1'b0;
    for (int offset = 1; offset <= PARTITIONS; offset++) begin
      if (!grant_found && part_valid[2'(last_served + 2'(offset))]) begin
        grant = 2'(last_served + 2'(offset));
        grant_found = 1'b1;
      end
    end
  end

  // track free and full slots
  logic slot_free;
  logic slot_full;
  logic start_record;

  assign slot_free = (write_slot - read_slot) != (SLOT_BITS + 1)'(SLOTS);
  assign slot_full = write_slot != read_slot;
  assign start_record = !receiving && grant_found && slot_free;

  // request reads
  logic read_wanted;
  logic read_issue;
  logic read_held;

  assign read_wanted = slot_full && !read_in_flight && (!rec_valid || rec_ready);
  assign read_issue = read_wanted && !accepted;
  // Drop the ready for one cycle when a write wins the SRAM, so that the read gets the next one.
  assign read_held = read_wanted && accepted;

  logic       receiving_next;
  logic [1:0] serving_next;

  assign receiving_next = receiving ? !(accepted && incoming_last) : start_record;
  assign serving_next = start_record ? grant : serving;

  // collect records
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      serving <= 2'd0;
      last_served <= 2'(PARTITIONS - 1);
      part_ready <= 4'b0000;
      write_slot <= '0;
      write_word <= 3'd0;
    end else begin
      receiving <= receiving_next;
      serving <= serving_next;
      part_ready <= 4'b0000;
      if (receiving_next && !read_held) begin
        part_ready[serving_next] <= 1'b1;
      end
      if (accepted) begin
        write_word <= write_word + 3'd1;
      end
      if (accepted && incoming_last) begin
        write_word <= 3'd0;
        write_slot <= write_slot + 1'b1;
        last_served <= serving;
      end
    end
  end

  // step the reader
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= 3'd0;
      read_in_flight <= 1'b0;
      last_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      if (read_issue) begin
        last_in_flight <= read_word == LAST_WORD;
        read_word <= read_word + 3'd1;
        if (read_word == LAST_WORD) begin
          read_word <= 3'd0;
          read_slot <= read_slot + 1'b1;
        end
      end
    end
  end

  // Load the SRAM pin registers. The partition number goes into the low bits of word 5,
  // which the partition leaves zero, so that the decoder gets it with the last word.
  logic command_clk;
  logic data_clk;

  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      pin_request <= 1'b0;
    end else begin
      pin_request <= accepted || read_issue;
    end
  end

  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  fsync_clock_gate u_command_gate (
    .clk(clk_d2),
    .enable(!rst_n || (accepted || read_issue)),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write <= 1'b0;
      pin_address <= '0;
    end else if (accepted) begin
      pin_write <= 1'b1;
      pin_address <= {write_slot[SLOT_BITS-1:0], write_word};
    end else begin
      pin_write <= 1'b0;
      pin_address <= {read_slot[SLOT_BITS-1:0], read_word};
    end
  end

  fsync_clock_gate u_data_gate (
    .clk(clk_d2),
    .enable(!rst_n || accepted),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write_data <= '0;
    end else begin
      pin_write_data <= {incoming_data[63:2], incoming_last ? serving : incoming_data[1:0]};
    end
  end

  // Enable the SRAM only in the first core cycle of each clk_d2 period, so that it acts
  // on the mid-period core edge and its read data has a full core cycle to the capture.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      late_half <= 1'b0;
    end else begin
      late_half <= !late_half;
    end
  end

  fsync_sram_512x64 u_store (
    .clk(clk_core),
    .enable(pin_request && !late_half),
    .write(pin_write),
    .address(pin_address),
    .write_data(pin_write_data),
    .read_data(read_data)
  );

  // Capture the SRAM output with nothing in front, clocked only at the clk_d2 edge that
  // ends a read, so that the word stays put while the decoder stalls.
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= read_in_flight || (rec_valid && !rec_ready);
    end
  end

  fsync_clock_gate u_record_gate (
    .clk(clk_d2),
    .enable(!rst_n || read_in_flight),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_last <= 1'b0;
    end else begin
      rec_data <= read_data;
      rec_last <= last_in_flight;
    end
  end

  // pass the partition number, valid with rec_last
  assign rec_partition = rec_data[1:0];

endmodule
