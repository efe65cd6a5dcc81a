// Normalize shift with guard and sticky

module rre_normalize
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [ACC_BITS-1:0] position_magnitude,
  input  logic [8:0]          shift,
  input  logic                position_sign,
  input  logic                position_nan,
  input  logic                position_infinity,
  input  logic                position_valid,
  output logic [22:0]         fraction,
  output logic                guard,
  output logic                sticky,
  output logic [8:0]          exponent,
  output logic                sign,
  output logic                nan,
  output logic                infinity
);

  // The window keeps the 24 significand bits, the guard bit and every bit
  // that the remaining levels can still move into them.
  localparam int SHIFT_LEVELS = 9;
  localparam int KEPT_BITS = 25;
  localparam int SUBNORMAL_SHIFT = ACC_BITS - 24;

  logic [KEPT_BITS-1:0] kept;
  logic                 gated_clk;

  // Shift left by 2^level, widest level first
  for (genvar step = 0; step < SHIFT_LEVELS; step++) begin : shift_level
    localparam int LEVEL = SHIFT_LEVELS - 1 - step;
    localparam int DISTANCE = 1 << LEVEL;
    localparam int SOURCE_BITS = (step == 0) ? ACC_BITS : KEPT_BITS + 2 * DISTANCE - 1;
    localparam int WINDOW_BITS = KEPT_BITS + DISTANCE - 1;
    logic [SOURCE_BITS-1:0]          source;
    logic                            source_sticky;
    logic [WINDOW_BITS-1:0]          shifted;
    logic [WINDOW_BITS-1:0]          window;
    logic                            window_sticky;
    if (step == 0) begin : first
      assign source = position_magnitude;
      assign source_sticky = 1'b0;
    end else begin : next
      assign source = shift_level[step-1].window;
      assign source_sticky = shift_level[step-1].window_sticky;
    end
    if (SOURCE_BITS - DISTANCE < WINDOW_BITS) begin : fill
      assign shifted = {source[SOURCE_BITS-DISTANCE-1:0], {(WINDOW_BITS - SOURCE_BITS + DISTANCE){1'b0}}};
    end else begin : no_fill
      assign shifted = source[SOURCE_BITS-DISTANCE-1 -: WINDOW_BITS];
    end
    assign window = shift[LEVEL] ? shifted : source[SOURCE_BITS-1 -: WINDOW_BITS];
    // A shifted window drops only fill zeros, because each window is sized
    // for the largest shift that remains.
    assign window_sticky = source_sticky | (~shift[LEVEL] & (|source[SOURCE_BITS-WINDOW_BITS-1:0]));
  end

  assign kept = shift_level[SHIFT_LEVELS-1].window;

  // Register the fraction, guard and sticky
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     ((position_valid & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (gated_clk)
  );

  // A leading one at the top adds one to the exponent, and a subnormal sum has none.
  always_ff @(posedge gated_clk) begin
    fraction <= kept[KEPT_BITS-2:1];
    guard <= kept[0];
    sticky <= shift_level[SHIFT_LEVELS-1].window_sticky;
    exponent <= kept[KEPT_BITS-1] ? 9'(SUBNORMAL_SHIFT + 1) - shift : 9'(SUBNORMAL_SHIFT) - shift;
    sign <= position_sign;
    nan <= position_nan;
    infinity <= position_infinity;
  end

endmodule
