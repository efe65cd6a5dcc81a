// FP32 to exact fixed point

module rre_converter
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic [ELEMENT_BITS-1:0] operand,
  input  logic                    operand_valid,
  input  logic                    converted_valid,
  output logic [ACC_BITS-1:0]     value,
  output logic [2:0]              flags
);

  localparam int SIGNED_BITS = 25;
  localparam int SHIFT_LEVELS = 8;
  localparam int SHIFTED_BITS = SIGNED_BITS + (1 << SHIFT_LEVELS) - 1;

  logic                   sign;
  logic [7:0]             exponent;
  logic [22:0]            fraction;
  logic                   special;
  logic                   normal;
  logic                   finite;
  logic [23:0]            significand;
  logic [SIGNED_BITS-1:0] signed_significand;
  logic [7:0]             shift;
  logic [ACC_BITS-1:0]    value_next;
  logic [2:0]             flags_next;
  logic                   gated_clk;

  // Split the fields
  assign sign = operand[31];
  assign exponent = operand[30:23];
  assign fraction = operand[22:0];
  assign special = &exponent;
  assign normal = |exponent;
  assign finite = operand_valid & ~special;

  // Sign the significand
  assign significand = finite ? {normal, fraction} : 24'd0;
  assign signed_significand = (finite & sign) ? -{1'b0, significand} : {1'b0, significand};
  assign shift = normal ? exponent - 8'd1 : 8'd0;

  // Shift in zeros below and copy the sign above, so that no 320-bit
  // negation is needed.
  for (genvar level = 0; level < SHIFT_LEVELS; level++) begin : shift_level
    localparam int DISTANCE = 1 << level;
    localparam int SOURCE_BITS = SIGNED_BITS + DISTANCE - 1;
    logic [SOURCE_BITS-1:0]          source;
    logic [SOURCE_BITS+DISTANCE-1:0] shifted;
    if (level == 0) begin : first
      assign source = signed_significand;
    end else begin : next
      assign source = shift_level[level-1].shifted;
    end
    assign shifted = shift[level] ? {source, {DISTANCE{1'b0}}} : {{DISTANCE{source[SOURCE_BITS-1]}}, source};
  end

  assign value_next = {{(ACC_BITS - SHIFTED_BITS){shift_level[SHIFT_LEVELS-1].shifted[SHIFTED_BITS-1]}}, shift_level[SHIFT_LEVELS-1].shifted};

  // Raise the flags
  // The flags are ordered NaN, plus infinity, minus infinity.
  assign flags_next[2] = operand_valid & special & (|fraction);
  assign flags_next[1] = operand_valid & special & ~(|fraction) & ~sign;
  assign flags_next[0] = operand_valid & special & ~(|fraction) & sign;

  // Load the converter register
  // The register also loads in the cycle after a valid operand, so that an idle
  // port returns to zero for the tree.
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     (((operand_valid | converted_valid) & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    value <= value_next;
    flags <= flags_next;
  end

endmodule
