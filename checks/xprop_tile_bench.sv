// Unknown tile outputs after reset

`timescale 1ns/1ps

module xprop_tile_bench;

  localparam real CLK_PERIOD = 1.176;
  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 200;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  write_valid = '0;
  logic [3:0]  issue_valid = '0;
  logic        issue_complete = 1'b0;
  logic [31:0] ing_data = '0;
  logic [35:0] refill_out;
  logic [31:0] egr_data;
  logic [1:0]  scan_out;
  logic [69:0] outputs;
  logic        released = 1'b0;
  int          unknown = 0;
  int          samples = 0;

  // Refill at zero, no stall, scan off
  rre_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (1'b0),
    .write_valid   (write_valid),
    .issue_valid   (issue_valid),
    .issue_slot    (3'b0),
    .issue_complete(issue_complete),
    .issue_discard (1'b0),
    .ing0_data     (ing_data),
    .ing1_data     (ing_data),
    .ing2_data     (ing_data),
    .ing3_data     (ing_data),
    .refill_out    (refill_out),
    .egr_data      (egr_data),
    .refill_in     (36'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Hold the reset for its minimum length
  initial begin
    $display("check-xprop: rst_n asserted at %0.3f ns", $realtime);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    $display("check-xprop: rst_n released after %0d clk cycles, at %0.3f ns", RESET_CYCLES, $realtime);
  end

  // Write 1.0 on every link, then issue the four entries to slot 0 as complete
  // Traffic moves the control registers, so an unknown reset value among them
  // reaches egr_data.
  initial begin
    wait (released);
    repeat (8) @(negedge clk);
    ing_data = ONE;
    @(negedge clk);
    write_valid = '1;
    @(negedge clk);
    write_valid = '0;
    repeat (3) @(negedge clk);
    issue_valid = '1;
    @(negedge clk);
    issue_valid = '0;
    issue_complete = 1'b1;
    @(negedge clk);
    issue_complete = 1'b0;
    $display("check-xprop: four operands of 1.0 issued to slot 0 at %0.3f ns", $realtime);
  end

  // Icarus 13 finds every concatenation unknown under $isunknown, so the
  // outputs are gathered into a vector first.
  assign outputs = {egr_data, refill_out, scan_out};

  // Sample the outputs in the middle of the cycle
  always @(negedge clk) begin
    if (released) begin
      samples++;
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown <= 10)
          $display("check-xprop: unknown at %0.3f ns: egr_data %b refill_out %b scan_out %b",
                   $realtime, egr_data, refill_out, scan_out);
      end
    end
  end

  // Judge after the checked cycles
  initial begin
    wait (released);
    repeat (CHECKED_CYCLES) @(posedge clk);
    $display("check-xprop: %0d clk samples after reset, egr_data %h at the end", samples, egr_data);
    if (unknown)
      $display("check-xprop: FAIL %0d samples hold an unknown tile output", unknown);
    else
      $display("check-xprop: PASS no tile output is unknown after reset");
    $finish;
  end

endmodule
