// Leading one position

module rre_leading_one
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [ACC_BITS-1:0] magnitude,
  input  logic                magnitude_sign,
  input  logic                magnitude_nan,
  input  logic                magnitude_infinity,
  input  logic                magnitude_valid,
  output logic [ACC_BITS-1:0] position_magnitude,
  output logic [8:0]          shift,
  output logic                position_sign,
  output logic                position_nan,
  output logic                position_infinity
);

  // The shift stops at ACC_BITS - 24, where bit 23 of a subnormal sum reaches the top.
  localparam int COUNT_LEVELS = 9;
  localparam int PADDED_BITS = 1 << COUNT_LEVELS;
  localparam int SUBNORMAL_SHIFT = ACC_BITS - 24;

  logic [PADDED_BITS-1:0] padded;
  logic [8:0]             leading_zeros;
  logic                   subnormal;
  logic                   gated_clk;

  // Pad to a power of two
  assign padded = {magnitude, {(PADDED_BITS - ACC_BITS){1'b0}}};

  // Count leading zeros in groups of 2^level
  for (genvar level = 1; level <= COUNT_LEVELS; level++) begin : count_level
    localparam int GROUPS = PADDED_BITS >> level;
    logic [GROUPS-1:0]            zero;
    logic [GROUPS-1:0][level-1:0] count;
    for (genvar group = 0; group < GROUPS; group++) begin : merge
      if (level == 1) begin : pair
        assign zero[group] = ~padded[2*group+1] & ~padded[2*group];
        assign count[group] = ~padded[2*group+1];
      end else begin : tree
        logic high_zero;
        assign high_zero = count_level[level-1].zero[2*group+1];
        assign zero[group] = high_zero & count_level[level-1].zero[2*group];
        assign count[group] = high_zero ? {1'b1, count_level[level-1].count[2*group]} : {1'b0, count_level[level-1].count[2*group+1]};
      end
    end
  end

  assign leading_zeros = count_level[COUNT_LEVELS].count[0];
  assign subnormal = count_level[COUNT_LEVELS].zero[0] | (leading_zeros > 9'(SUBNORMAL_SHIFT));

  // Register the clamped shift
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     ((magnitude_valid & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    position_magnitude <= magnitude;
    shift <= subnormal ? 9'(SUBNORMAL_SHIFT) : leading_zeros;
    position_sign <= magnitude_sign;
    position_nan <= magnitude_nan;
    position_infinity <= magnitude_infinity;
  end

endmodule
