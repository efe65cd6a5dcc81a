// Magnitude and special results

module rre_magnitude
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [ACC_BITS-1:0] drain_value,
  input  logic [2:0]          drain_flags,
  input  logic                drain_valid,
  output logic [ACC_BITS-1:0] magnitude,
  output logic                sign,
  output logic                nan,
  output logic                infinity
);

  logic                negative;
  logic                one_infinity;
  logic [ACC_BITS-1:0] magnitude_next;
  logic                gated_clk;

  // Negate as the inverted value plus one
  assign negative = drain_value[ACC_BITS-1];

  rre_han_carlson_adder #(
    .WIDTH(ACC_BITS)
  ) u_negate (
    .a  (drain_value ^ {ACC_BITS{negative}}),
    .b  ({{(ACC_BITS - 1){1'b0}}, negative}),
    .sum(magnitude_next)
  );

  // Decode the special results
  // The flags are ordered NaN, plus infinity, minus infinity.
  assign one_infinity = drain_flags[1] ^ drain_flags[0];

  // Load the magnitude register
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     ((drain_valid & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    magnitude <= magnitude_next;
    sign <= one_infinity ? drain_flags[0] : negative;
    nan <= drain_flags[2] | (drain_flags[1] & drain_flags[0]);
    infinity <= one_infinity;
  end

endmodule
