// Egress receiver model

`timescale 1ns/1ps

module rre_tb_receiver #(
  parameter int LIMIT = 16,
  parameter int QUIET_EDGES = 16
) (
  input  logic   clk,
  input  logic   rst_n,
  input  longint cycle,
  input  logic   grant,
  input  logic   link_valid,
  output logic   link_credit,
  output int     unused
);

  int edges = 0;
  int held;

  initial begin
    link_credit = 1'b0;
    unused = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges <= 0;
      unused <= 0;
      link_credit <= 1'b0;
    end else begin
      // Count the last cycle
      held = unused;
      if (link_valid) begin
        if (held == 0) begin
          $display("BENCH FAIL at cycle %0d: result flit on the egress link without a credit", cycle);
          $finish;
        end
        held = held - 1;
      end
      if (link_credit) held = held + 1;

      // Grant the next credit
      edges <= edges + 1;
      link_credit <= grant && edges + 1 >= QUIET_EDGES && held < LIMIT;
      unused <= held;
    end
  end

endmodule
