// AHB-Lite slave, fabric half of the bridge

module rre_ahb_slave
  import rre_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        fabric_reset,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        ready_sync,
  input  logic        acknowledge_sync,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_data,
  input  logic [31:0] response_data
);

  // Register words
  localparam logic [9:0] INFO_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] ERROR_WORD = 10'h002;
  localparam logic [9:0] EXPECT_WORD = 10'h004;
  localparam logic [9:0] CONTROL_WORD = 10'h00C;
  localparam logic [9:0] COUNT_WORD = 10'h014;
  localparam logic [9:0] SLOT_SPAN = 10'(SLOTS);
  localparam logic [31:0] EXPECT_MAXIMUM = 32'(RANKS);

  logic        capture_valid_q;
  logic [11:0] capture_address_q;
  logic        capture_write_q;
  logic [2:0]  capture_size_q;

  logic        request_q;
  logic        error_q;
  logic        last_q;
  logic        request_write_q;
  logic [9:0]  request_word_q;
  logic [31:0] request_data_q;
  logic [31:0] read_data_q;

  logic [9:0]  word;
  logic        expect_hit;
  logic        control_hit;
  logic        count_hit;
  logic        mapped;
  logic        read_only;
  logic        expect_illegal;
  logic        illegal;
  logic        decode;
  logic        refuse;
  logic        start;
  logic        finish;
  logic        abandon;

  // Capture the address phase without a reset, so that a transfer whose
  // address phase falls in the last cycles of the synchronized reset is kept
  // and performed afterwards. While hresetn is low the capture loads IDLE,
  // because hreadyout is then high.
  always_ff @(posedge hclk) begin
    if (hready) begin
      capture_valid_q <= hsel & htrans_active;
      capture_address_q <= haddr;
      capture_write_q <= hwrite;
      capture_size_q <= hsize;
    end
  end

  // Decode the register
  assign word = capture_address_q[11:2];
  assign expect_hit = (word >= EXPECT_WORD) & (word < EXPECT_WORD + SLOT_SPAN);
  assign control_hit = (word >= CONTROL_WORD) & (word < CONTROL_WORD + SLOT_SPAN);
  assign count_hit = (word >= COUNT_WORD) & (word < COUNT_WORD + SLOT_SPAN);
  assign mapped = (word == INFO_WORD)
                | (word == STATUS_WORD)
                | (word == ERROR_WORD)
                | expect_hit
                | control_hit
                | count_hit;
  assign read_only = (word == INFO_WORD) | (word == STATUS_WORD) | count_hit;

  // Check the write data
  assign expect_illegal = expect_hit & ((hwdata == 32'd0) | (hwdata > EXPECT_MAXIMUM));

  // Check the access
  assign illegal = (capture_size_q != 3'd2)
                 | (capture_address_q[1:0] != 2'd0)
                 | ~mapped
                 | (capture_write_q & (read_only | expect_illegal));

  // Drop a transfer that hresetn cuts in its first data cycle, because its
  // write data can no longer be trusted. Only then is hready high there.
  assign decode = capture_valid_q & ~request_q & ~error_q & ~last_q & ~hready;

  // Data phase steps
  assign refuse = decode & (illegal | ~ready_sync);
  assign start = decode & ~illegal & ready_sync & ~acknowledge_sync & ~fabric_reset;
  assign finish = request_q & acknowledge_sync;
  assign abandon = request_q & ~acknowledge_sync & ~ready_sync;

  // Step the data phase
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      request_q <= 1'b0;
      error_q <= 1'b0;
      last_q <= 1'b0;
    end else if (last_q) begin
      error_q <= 1'b0;
      last_q <= 1'b0;
    end else if (error_q) begin
      last_q <= 1'b1;
    end else if (finish) begin
      request_q <= 1'b0;
      last_q <= 1'b1;
    end else if (abandon) begin
      request_q <= 1'b0;
      error_q <= 1'b1;
    end else if (refuse) begin
      error_q <= 1'b1;
    end else if (start) begin
      request_q <= 1'b1;
    end
  end

  // Load the request without a reset. It changes only at a start, so that a
  // request that the compute side has already seen stays valid through a
  // fabric reset.
  always_ff @(posedge hclk) begin
    if (start) begin
      request_write_q <= capture_write_q;
      request_word_q <= word;
      request_data_q <= hwdata;
    end
  end

  // Take the response
  always_ff @(posedge hclk) begin
    if (finish) begin
      read_data_q <= response_data;
    end
  end

  // Force hreadyout high from the raw hresetn, because the synchronized reset
  // comes two cycles too late to end a transfer that the reset cuts.
  assign hreadyout = ~hresetn | ~capture_valid_q | last_q;
  assign hresp = error_q;
  assign hrdata = read_data_q;

  // Request outputs
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_word = request_word_q;
  assign request_data = request_data_q;

endmodule
