// Full queue trace for link 2

module equiv_trace (
  input  logic clk,
  output logic differs
);

  // Send two flits and discard them, then fill the queue under the stall
  // The fill starts at entry 2 and ends at entry 1, so the write pointer
  // rests on the oldest entry while the queue is full.
  localparam int FILL = 26;
  localparam int DRAIN = 38;

  logic [7:0]  cycle = '0;
  logic        rst_n;
  logic        stall;
  logic [3:0]  write_valid;
  logic [3:0]  issue_valid;
  logic        issue_complete;
  logic        issue_discard;
  logic [31:0] link_data;
  logic [35:0] gold_refill;
  logic [31:0] gold_egress;
  logic [1:0]  gold_scan;
  logic [35:0] gate_refill;
  logic [31:0] gate_egress;
  logic [1:0]  gate_scan;

  always_ff @(posedge clk) begin
    if (cycle != '1)
      cycle <= cycle + 1'b1;
  end

  // Drive the link 2 pins as the top does
  // A flit's data is on the link one cycle ahead of its write command.
  always_comb begin
    rst_n = cycle >= 8'd16;
    stall = (cycle >= 8'(FILL)) & (cycle < 8'(DRAIN));
    link_data = '0;
    write_valid = '0;
    issue_valid = '0;
    issue_complete = 1'b0;
    issue_discard = 1'b0;
    if (cycle == 8'd18 || cycle == 8'd19)
      link_data = 32'h3F00_0000;
    if (cycle >= 8'(FILL) && cycle < 8'(FILL + 8))
      link_data = 32'h3F80_0000 + {cycle - 8'(FILL), 23'd0};
    if (cycle == 8'd19 || cycle == 8'd20 || (cycle > 8'(FILL) && cycle <= 8'(FILL + 8)))
      write_valid[2] = 1'b1;
    if (cycle == 8'd22 || cycle == 8'd23) begin
      issue_valid[2] = 1'b1;
      issue_discard = 1'b1;
    end
    if (cycle == 8'(DRAIN))
      issue_valid[2] = 1'b1;
    if (cycle == 8'(DRAIN + 1))
      issue_complete = 1'b1;
  end

  gold reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .write_valid   (write_valid),
    .issue_valid   (issue_valid),
    .issue_slot    (3'd0),
    .issue_complete(issue_complete),
    .issue_discard (issue_discard),
    .ing0_data     (32'd0),
    .ing1_data     (32'd0),
    .ing2_data     (link_data),
    .ing3_data     (32'd0),
    .refill_in     (36'd0),
    .scan_en       (1'b0),
    .scan_in       (2'd0),
    .refill_out    (gold_refill),
    .egr_data      (gold_egress),
    .scan_out      (gold_scan)
  );

  gate mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .write_valid   (write_valid),
    .issue_valid   (issue_valid),
    .issue_slot    (3'd0),
    .issue_complete(issue_complete),
    .issue_discard (issue_discard),
    .ing0_data     (32'd0),
    .ing1_data     (32'd0),
    .ing2_data     (link_data),
    .ing3_data     (32'd0),
    .refill_in     (36'd0),
    .scan_en       (1'b0),
    .scan_in       (2'd0),
    .refill_out    (gate_refill),
    .egr_data      (gate_egress),
    .scan_out      (gate_scan)
  );

  assign differs = (gold_refill != gate_refill) | (gold_egress != gate_egress) | (gold_scan != gate_scan);

endmodule
