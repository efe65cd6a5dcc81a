// Register file

module rre_registers
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  reg_request,
  input  logic                  reg_write,
  input  logic [9:0]            reg_word,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]           reg_read_data,
  output logic                  error_summary,
  input  logic [LINKS-1:0]      overrun,
  input  logic                  illegal_slot,
  input  logic                  disarmed_slot,
  input  logic                  completion_error,
  input  logic                  stall,
  input  logic [SLOTS-1:0]      slot_busy,
  input  logic [SLOTS-1:0]      slot_disarmed,
  input  logic [COUNT_BITS-1:0] slot_count [SLOTS],
  input  logic [COUNT_BITS-1:0] slot_expected [SLOTS],
  output logic [COUNT_BITS-1:0] slot_expect [SLOTS],
  output logic [SLOTS-1:0]      control_write,
  output logic [1:0]            control_data
);

  // Register words
  localparam logic [9:0] INFO_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] ERROR_WORD = 10'h002;
  localparam logic [9:0] EXPECT_WORD = 10'h004;
  localparam logic [9:0] CONTROL_WORD = 10'h00C;
  localparam logic [9:0] COUNT_WORD = 10'h014;

  localparam int ERROR_BITS = LINKS + 3;
  localparam logic [31:0] ENGINE_INFO = {8'd0, 8'(CREDITS), 8'(LANES), 4'd0, 4'(SLOTS)};

  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] error_raise;
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] error_next;
  logic                  write;
  logic [SLOTS-1:0]      expect_write;

  // Decode the writes
  assign write = reg_request && reg_write;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      expect_write[s] = write && (reg_word == EXPECT_WORD + 10'(s));
      control_write[s] = write && (reg_word == CONTROL_WORD + 10'(s));
    end
  end

  assign control_data = reg_write_data[1:0];

  // Hold the expected counts
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_expect[s] <= COUNT_BITS'(EXPECT_RESET);
      end else if (expect_write[s]) begin
        slot_expect[s] <= reg_write_data[COUNT_BITS-1:0];
      end
    end
  end

  // Raise and clear the error flags
  // A flag raised in the cycle of a clearing write stays set.
  assign error_raise = {completion_error, disarmed_slot, illegal_slot, overrun};
  assign error_clear = (write && reg_word == ERROR_WORD) ? reg_write_data[ERROR_BITS-1:0] : '0;
  assign error_next = (error & ~error_clear) | error_raise;

  // Register the error summary
  // It crosses into hclk, where a glitch of the OR could be sampled.
  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
      error_summary <= 1'b0;
    end else begin
      error <= error_next;
      error_summary <= error_next != '0;
    end
  end

  // Read the addressed word
  always_comb begin
    reg_read_data = '0;
    if (reg_word == INFO_WORD) begin
      reg_read_data = ENGINE_INFO;
    end
    if (reg_word == STATUS_WORD) begin
      reg_read_data[SLOTS-1:0] = slot_busy;
      reg_read_data[8 +: SLOTS] = slot_disarmed;
      reg_read_data[16] = stall;
    end
    if (reg_word == ERROR_WORD) begin
      reg_read_data[ERROR_BITS-1:0] = error;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (reg_word == EXPECT_WORD + 10'(s)) begin
        reg_read_data[COUNT_BITS-1:0] = slot_expect[s];
      end
      if (reg_word == COUNT_WORD + 10'(s)) begin
        reg_read_data[COUNT_BITS-1:0] = slot_count[s];
        reg_read_data[8 +: COUNT_BITS] = slot_expected[s];
      end
    end
  end

endmodule
