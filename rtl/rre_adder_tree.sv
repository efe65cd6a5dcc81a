// Adder tree of the four ports

module rre_adder_tree
  import rre_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           stall,
  input  logic                           scan_en,
  input  logic [LINKS-1:0][ACC_BITS-1:0] converted_value,
  input  logic [LINKS-1:0][2:0]          converted_flags,
  input  logic [LINKS-1:0]               converted_valid,
  input  logic [1:0]                     pair_valid,
  input  logic                           sum_valid,
  output logic [ACC_BITS-1:0]            sum,
  output logic [2:0]                     sum_flags
);

  logic [1:0][ACC_BITS-1:0] pair_next;
  logic [1:0][ACC_BITS-1:0] pair;
  logic [1:0][2:0]          pair_flags;
  logic [ACC_BITS-1:0]      sum_next;
  logic                     sum_clk;

  // Add port 0 to 1 and port 2 to 3
  // A pair register also loads in the cycle after a valid pair, so that an idle
  // pair returns to zero.
  for (genvar half = 0; half < 2; half++) begin : pair_stage
    logic pair_clk;

    rre_brent_kung_adder #(
      .WIDTH(ACC_BITS)
    ) u_adder (
      .a  (converted_value[2*half]),
      .b  (converted_value[2*half+1]),
      .sum(pair_next[half])
    );

    rre_clock_gate u_gate (
      .clk        (clk),
      .enable     (((|converted_valid[2*half+1:2*half] | pair_valid[half]) & ~stall) | reset),
      .test_enable(scan_en),
      .clk_gated  (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair[half] <= pair_next[half];
      pair_flags[half] <= converted_flags[2*half] | converted_flags[2*half+1];
    end
  end

  // Add the pairs
  rre_brent_kung_adder #(
    .WIDTH(ACC_BITS)
  ) u_adder (
    .a  (pair[0]),
    .b  (pair[1]),
    .sum(sum_next)
  );

  rre_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (((|pair_valid | sum_valid) & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
    sum_flags <= pair_flags[0] | pair_flags[1];
  end

endmodule
