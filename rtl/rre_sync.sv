// Two-flop synchronizer

module rre_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Keep both stage names, because the physical flow finds the first stage
  // by its name to leave it out of the scan chains.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
