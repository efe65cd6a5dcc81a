// Compute reset of the harnesses

// The run starts in a reset one cycle shorter, which also covers the longer one.
module equiv_reset (
  input  logic clk,
  input  logic reset_request,
  output logic rst_n
);

  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_left = 5'(RESET_CYCLES - 1);

  assign rst_n = ~reset_request & (reset_left == '0);

  always_ff @(posedge clk) begin
    if (reset_request)
      reset_left <= 5'(RESET_CYCLES - 1);
    else if (reset_left != '0)
      reset_left <= reset_left - 1'b1;
  end

endmodule
