// Round to FP32 and egress register

module rre_round
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic [22:0]             fraction,
  input  logic                    guard,
  input  logic                    sticky,
  input  logic [8:0]              exponent,
  input  logic                    sign,
  input  logic                    nan,
  input  logic                    infinity,
  input  logic                    normal_valid,
  output logic [ELEMENT_BITS-1:0] result
);

  logic        round_up;
  logic [31:0] rounded;
  logic        overflow;
  logic [31:0] result_next;
  logic        gated_clk;

  // Round to nearest, ties to even
  // A carry out of the fraction raises the exponent.
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {exponent, fraction} + {31'd0, round_up};
  assign overflow = rounded[31:23] >= 9'd255;

  // Select the special results
  assign result_next = nan ? 32'h7FC0_0000 : (infinity | overflow) ? {sign, 8'hFF, 23'd0} : {sign, rounded[30:0]};

  // Load the egress register
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     ((normal_valid & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    result <= result_next;
  end

endmodule
