// Descriptor queue and egress
module fsync_egress
  import fsync_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_d2,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic [63:0] queue_descriptor,

  output logic        dsc_valid,
  output logic [63:0] dsc_data,
  input  logic        dsc_ready,

  output logic        evt_descriptor
);

  localparam int ADDRESS_BITS = 6;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  // queue pointers carry one wrap bit
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic                  read_in_flight;
  logic                  staged;

  logic [63:0] read_data;
  logic [63:0] captured;
  logic        capture_clk;

  logic push;
  logic stored;
  logic move;
  logic read_issue;

  assign queue_ready = (write_pointer - read_pointer) != (ADDRESS_BITS + 1)'(DEPTH);
  assign push = queue_valid && queue_ready;
  assign stored = write_pointer != read_pointer;
  assign move = staged && (!dsc_valid || dsc_ready);

  // Read ahead only when the capture register will be free as the word lands.
  assign read_issue = stored && !push && !read_in_flight && !(staged && !move);

  // move the pointers
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_in_flight <= 1'b0;
      staged <= 1'b0;
      evt_descriptor <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      staged <= read_in_flight || (staged && !move);
      evt_descriptor <= push;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // load the SRAM pin registers
  logic                    pin_request;
  logic                    pin_write;
  logic [ADDRESS_BITS-1:0] pin_address;
  logic [63:0]             pin_write_data;

  logic                    data_clk;

  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      pin_request <= 1'b0;
      pin_write <= 1'b0;
      pin_address <= '0;
    end else begin
      pin_request <= push || read_issue;
      if (push) begin
        pin_write <= 1'b1;
        pin_address <= write_pointer[ADDRESS_BITS-1:0];
      end else if (read_issue) begin
        pin_write <= 1'b0;
        pin_address <= read_pointer[ADDRESS_BITS-1:0];
      end
    end
  end

  // Every gate also opens during reset, because a simulator applies an
  // asynchronous reset only at its edge, and a reset low from the start has none.
  fsync_clock_gate u_data_gate (
    .clk(clk_d2),
    .enable(!rst_n || push),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_write_data <= '0;
    end else begin
      pin_write_data <= queue_descriptor;
    end
  end

  // Enable the SRAM only in the first core cycle of each clk_d2 period, so that it acts
  // on the mid-period core edge and its read data has a full core cycle to the capture.
  logic late_half;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      late_half <= 1'b0;
    end else begin
      late_half <= !late_half;
    end
  end

  fsync_sram_64x64 u_queue (
    .clk(clk_core),
    .enable(pin_request && !late_half),
    .write(pin_write),
    .address(pin_address),
    .write_data(pin_write_data),
    .read_data(read_data)
  );

  // capture the SRAM output with nothing in front, at the clk_d2 edge that ends a read
  fsync_clock_gate u_capture_gate (
    .clk(clk_d2),
    .enable(!rst_n || read_in_flight),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

  // load the port registers
  logic port_clk;

  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
    end else begin
      dsc_valid <= move || (dsc_valid && !dsc_ready);
    end
  end

  fsync_clock_gate u_port_gate (
    .clk(clk_d2),
    .enable(!rst_n || move),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_data <= '0;
    end else begin
      dsc_data <= captured;
    end
  end

endmodule
