// Issue and stage valid pipeline

module rre_control
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic                 scan_en,
  input  logic [LINKS-1:0]     issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 issue_complete,
  input  logic                 issue_discard,
  output logic [LINKS-1:0]     issued_ports,
  output logic [LINKS-1:0]     operand_load,
  output logic [LINKS-1:0]     operand_valid,
  output logic [LINKS-1:0]     converted_valid,
  output logic [1:0]           pair_valid,
  output logic                 sum_valid,
  output logic [SLOTS-1:0]     sum_hit,
  output logic                 sum_complete,
  output logic                 drain_valid,
  output logic                 magnitude_valid,
  output logic                 position_valid,
  output logic                 normal_valid
);

  logic                 issued_discard;
  logic [SLOT_BITS-1:0] issued_slot;
  logic                 operand_complete;
  logic [SLOT_BITS-1:0] operand_slot;
  logic                 converted_complete;
  logic [SLOT_BITS-1:0] converted_slot;
  logic                 pair_complete;
  logic [SLOT_BITS-1:0] pair_slot;
  logic                 pair_active;
  logic                 control_clk;

  // Qualify the reads and the slot hit
  assign operand_load = issued_ports & ~{LINKS{issued_discard}};
  assign pair_active = (|pair_valid) | pair_complete;

  // Hold every control bit under the stall
  rre_clock_gate u_gate (
    .clk        (clk),
    .enable     (~stall | reset),
    .test_enable(scan_en),
    .clk_gated  (control_clk)
  );

  // Move the valid and complete bits
  always_ff @(posedge control_clk) begin
    if (reset) begin
      issued_ports <= '0;
      operand_valid <= '0;
      operand_complete <= 1'b0;
      converted_valid <= '0;
      converted_complete <= 1'b0;
      pair_valid <= '0;
      pair_complete <= 1'b0;
      sum_valid <= 1'b0;
      sum_hit <= '0;
      sum_complete <= 1'b0;
      drain_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      position_valid <= 1'b0;
      normal_valid <= 1'b0;
    end else begin
      issued_ports <= issue_valid;
      operand_valid <= operand_load;
      // The complete flag arrives a cycle after the issue it belongs to.
      operand_complete <= issue_complete;
      converted_valid <= operand_valid;
      converted_complete <= operand_complete;
      pair_valid[0] <= converted_valid[0] | converted_valid[1];
      pair_valid[1] <= converted_valid[2] | converted_valid[3];
      pair_complete <= converted_complete;
      sum_valid <= |pair_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        sum_hit[slot] <= pair_active & (pair_slot == SLOT_BITS'(slot));
      end
      sum_complete <= pair_complete;
      drain_valid <= sum_complete;
      magnitude_valid <= drain_valid;
      position_valid <= magnitude_valid;
      normal_valid <= position_valid;
    end
  end

  // Move the slot and discard fields
  always_ff @(posedge control_clk) begin
    issued_slot <= issue_slot;
    issued_discard <= issue_discard;
    operand_slot <= issued_slot;
    converted_slot <= operand_slot;
    pair_slot <= converted_slot;
  end

endmodule
