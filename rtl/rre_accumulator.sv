// Slot accumulators and drain

module rre_accumulator
  import rre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [ACC_BITS-1:0] sum,
  input  logic [2:0]          sum_flags,
  input  logic [SLOTS-1:0]    sum_hit,
  input  logic                sum_complete,
  output logic [ACC_BITS-1:0] drain_value,
  output logic [2:0]          drain_flags
);

  logic [SLOTS-1:0][ACC_BITS-1:0] hit_value;
  logic [SLOTS-1:0][2:0]          hit_flags;
  logic [ACC_BITS-1:0] selected_value;
  logic [2:0]          selected_flags;
  logic [ACC_BITS-1:0] total;
  logic [2:0]          total_flags;
  logic                clear;
  logic [ACC_BITS-1:0] slot_value_next;
  logic [2:0]          slot_flags_next;
  logic                drain_clk;

  // Select the hit slot
  always_comb begin
    selected_value = '0;
    selected_flags = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      selected_value = selected_value | hit_value[slot];
      selected_flags = selected_flags | hit_flags[slot];
    end
  end

  // Add the issue
  rre_han_carlson_adder #(
    .WIDTH(ACC_BITS)
  ) u_adder (
    .a  (selected_value),
    .b  (sum),
    .sum(total)
  );

  assign total_flags = selected_flags | sum_flags;

  // A complete issue clears its slot in the same cycle, so that the next issue
  // to the slot starts from zero.
  assign clear = sum_complete | reset;
  assign slot_value_next = total & {ACC_BITS{~clear}};
  assign slot_flags_next = total_flags & {3{~clear}};

  // Load the hit slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : accumulator_slot
    logic [ACC_BITS-1:0] value;
    logic [2:0]          flags;
    logic                slot_clk;

    rre_clock_gate u_gate (
      .clk        (clk),
      .enable     ((sum_hit[slot] & ~stall) | reset),
      .test_enable(scan_en),
      .clk_gated  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= slot_value_next;
      flags <= slot_flags_next;
    end

    assign hit_value[slot] = value & {ACC_BITS{sum_hit[slot]}};
    assign hit_flags[slot] = flags & {3{sum_hit[slot]}};
  end

  // Drain the completed slot
  rre_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     ((sum_complete & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_value <= total;
    drain_flags <= total_flags;
  end

endmodule
