// Unknown outputs after reset

`timescale 1ns/1ps

module xprop_bench;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.0;
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CHECKED_CYCLES = 200;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [3:0]   ing_credit;
  logic         egr_valid;
  logic [3:0]   egr_head;
  logic [511:0] egr_data;
  logic [575:0] refill_out;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [33:0]  scan_out;
  logic [40:0]  compute_outputs;
  logic [3:0]   fabric_outputs;
  logic         compute_released = 1'b0;
  logic         fabric_released = 1'b0;
  int           unknown = 0;
  int           compute_samples = 0;
  int           fabric_samples = 0;

  // Links, AHB-Lite and scan idle
  rre_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (32'b0),
    .htrans     (2'b0),
    .hwrite     (1'b0),
    .hsize      (3'b0),
    .hburst     (3'b0),
    .hprot      (4'b0),
    .hmastlock  (1'b0),
    .hready     (1'b1),
    .hwdata     (32'b0),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .ing0_valid (1'b0),
    .ing1_valid (1'b0),
    .ing2_valid (1'b0),
    .ing3_valid (1'b0),
    .ing0_head  (10'b0),
    .ing1_head  (10'b0),
    .ing2_head  (10'b0),
    .ing3_head  (10'b0),
    .ing0_data  (512'b0),
    .ing1_data  (512'b0),
    .ing2_data  (512'b0),
    .ing3_data  (512'b0),
    .ing0_credit(ing_credit[0]),
    .ing1_credit(ing_credit[1]),
    .ing2_credit(ing_credit[2]),
    .ing3_credit(ing_credit[3]),
    .egr_valid  (egr_valid),
    .egr_head   (egr_head),
    .egr_data   (egr_data),
    .egr_credit (1'b0),
    .refill_in  (576'b0),
    .refill_out (refill_out),
    .scan_en    (1'b0),
    .scan_in    (34'b0),
    .scan_out   (scan_out)
  );

  // Start hclk out of phase with clk, since the clocks are asynchronous.
  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Hold each reset for its minimum length
  initial begin
    $display("check-xprop: both resets asserted at %0.3f ns", $realtime);
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    compute_released = 1'b1;
    $display("check-xprop: rst_n released after %0d clk cycles, at %0.3f ns", COMPUTE_RESET_CYCLES, $realtime);
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    $display("check-xprop: hresetn released after %0d hclk cycles, at %0.3f ns", FABRIC_RESET_CYCLES, $realtime);
  end

  // Icarus 13 finds every concatenation unknown under $isunknown, so each
  // domain's outputs are gathered into a vector first.
  assign compute_outputs = {ing_credit, egr_valid, egr_head, scan_out[32:0]};
  assign fabric_outputs = {hreadyout, hresp, irq, scan_out[33]};

  // Sample each domain's outputs in the middle of its cycle
  always @(negedge clk) begin
    if (compute_released && fabric_released) begin
      compute_samples++;
      if ($isunknown(compute_outputs)) begin
        unknown++;
        if (unknown <= 10)
          $display("check-xprop: unknown at %0.3f ns: ing_credit %b egr_valid %b egr_head %b scan_out[32:0] %b",
                   $realtime, ing_credit, egr_valid, egr_head, scan_out[32:0]);
      end
    end
  end

  always @(negedge hclk) begin
    if (compute_released && fabric_released) begin
      fabric_samples++;
      if ($isunknown(fabric_outputs)) begin
        unknown++;
        if (unknown <= 10)
          $display("check-xprop: unknown at %0.3f ns: hreadyout %b hresp %b irq %b scan_out[33] %b",
                   $realtime, hreadyout, hresp, irq, scan_out[33]);
      end
    end
  end

  // Judge after the checked cycles
  initial begin
    wait (compute_released && fabric_released);
    repeat (CHECKED_CYCLES) @(posedge clk);
    $display("check-xprop: %0d clk and %0d hclk samples after both resets", compute_samples, fabric_samples);
    if (unknown)
      $display("check-xprop: FAIL %0d samples hold an unknown control output", unknown);
    else
      $display("check-xprop: PASS no control output is unknown after reset");
    $finish;
  end

endmodule
