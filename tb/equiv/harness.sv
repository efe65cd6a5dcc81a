// Tile equivalence harness

module equiv_harness (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        stall,
  input  logic [3:0]  write_valid,
  input  logic [3:0]  issue_valid,
  input  logic [2:0]  issue_slot,
  input  logic        issue_complete,
  input  logic        issue_discard,
  input  logic [31:0] ing0_data,
  input  logic [31:0] ing1_data,
  input  logic [31:0] ing2_data,
  input  logic [31:0] ing3_data,
  input  logic [35:0] refill_in,
  input  logic [1:0]  scan_in,
  output logic        differs
);

  // The compute reset lasts at least 16 cycles of clk, and the run starts in it.
  localparam int RESET_CYCLES = 16;

  logic [4:0] reset_left = 5'(RESET_CYCLES - 1);
  logic       rst_n;

  // Hold each reset for its minimum length
  assign rst_n = ~reset_request & (reset_left == '0);

  always_ff @(posedge clk) begin
    if (reset_request)
      reset_left <= 5'(RESET_CYCLES - 1);
    else if (reset_left != '0)
      reset_left <= reset_left - 1'b1;
  end

  // Compare both tiles in function mode
  miter check (
    .in_clk           (clk),
    .in_rst_n         (rst_n),
    .in_stall         (stall),
    .in_write_valid   (write_valid),
    .in_issue_valid   (issue_valid),
    .in_issue_slot    (issue_slot),
    .in_issue_complete(issue_complete),
    .in_issue_discard (issue_discard),
    .in_ing0_data     (ing0_data),
    .in_ing1_data     (ing1_data),
    .in_ing2_data     (ing2_data),
    .in_ing3_data     (ing3_data),
    .in_refill_in     (refill_in),
    .in_scan_en       (1'b0),
    .in_scan_in       (scan_in),
    .trigger          (differs)
  );

endmodule
