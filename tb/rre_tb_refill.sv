// Refill bus driver and checker

`timescale 1ns/1ps

module rre_tb_refill #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  longint           cycle,
  input  logic [63:0]      seed,
  output logic [WIDTH-1:0] refill_in,
  input  logic [WIDTH-1:0] refill_out
);

  logic [WIDTH-1:0] previous = '0;
  logic [63:0]      state = 64'h2545F4914F6CDD1D;
  logic [WIDTH-1:0] word;
  int               edges = 0;

  initial refill_in = '0;

  always @(posedge clk) begin
    // Compare with the word presented one cycle before
    if (edges >= 2 && refill_out !== previous) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (refill_out[bit_index] !== previous[bit_index]) begin
          $display("BENCH FAIL at cycle %0d: refill_out[%0d] is %b, refill_in one cycle before was %b",
                   cycle, bit_index, refill_out[bit_index], previous[bit_index]);
          break;
        end
      end
      $finish;
    end
    edges <= edges + 1;
    previous <= refill_in;

    // Present a fresh random word
    if (edges == 0) state = state ^ seed;
    for (int part = 0; part < WIDTH / 64; part++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      word[64 * part +: 64] = state;
    end
    refill_in <= word;
  end

endmodule
