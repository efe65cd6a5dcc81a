// Shadow pipeline, stall and egress control

module rre_egress
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 pipeline_clk,
  input  logic                 reset,
  input  logic                 links_active,
  input  logic [LINKS-1:0]     issue_valid,
  input  logic [SLOT_BITS-1:0] issue_slot,
  input  logic                 complete,
  input  logic                 complete_error,
  input  logic                 egr_credit,
  output logic                 stall,
  output logic                 stall_local,
  output logic [LINKS-1:0]     tile_read,
  output logic                 egr_valid,
  output logic [SLOT_BITS:0]   egr_head
);

  // Cycles of the tiles' issue, operand and egress registers
  localparam int ISSUE_CYCLE = 3;
  localparam int OPERAND_CYCLE = 4;
  localparam int EGRESS_CYCLE = 12;
  localparam int LAST_CYCLE = EGRESS_CYCLE - 1;

  logic [LINKS-1:0]              read_valid;
  logic                          result_complete [OPERAND_CYCLE:LAST_CYCLE];
  logic [SLOT_BITS-1:0]          result_slot [ISSUE_CYCLE:LAST_CYCLE];
  logic                          result_error [OPERAND_CYCLE:LAST_CYCLE];
  logic                          egress_full;
  logic [SLOT_BITS-1:0]          egress_slot;
  logic                          egress_error;
  logic [EGRESS_CREDIT_BITS-1:0] credit_count;
  logic [EGRESS_CREDIT_BITS-1:0] credit_next;
  logic                          full_next;

  // Follow the tiles' pipeline
  // pipeline_clk runs only while the stall is low or the reset is asserted.
  // The complete flag and the error bit come from the completion register,
  // one cycle behind the issue register, so they join at the operand stage.
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      read_valid <= '0;
      for (int cycle = ISSUE_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        result_slot[cycle] <= '0;
      end
      for (int cycle = OPERAND_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        result_complete[cycle] <= 1'b0;
        result_error[cycle] <= 1'b0;
      end
      egress_full <= 1'b0;
      egress_slot <= '0;
      egress_error <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      result_slot[ISSUE_CYCLE] <= issue_slot;
      result_complete[OPERAND_CYCLE] <= complete;
      result_error[OPERAND_CYCLE] <= complete_error;
      for (int cycle = ISSUE_CYCLE + 1; cycle <= LAST_CYCLE; cycle++) begin
        result_slot[cycle] <= result_slot[cycle-1];
      end
      for (int cycle = OPERAND_CYCLE + 1; cycle <= LAST_CYCLE; cycle++) begin
        result_complete[cycle] <= result_complete[cycle-1];
        result_error[cycle] <= result_error[cycle-1];
      end
      egress_full <= result_complete[LAST_CYCLE];
      egress_slot <= result_slot[LAST_CYCLE];
      egress_error <= result_error[LAST_CYCLE];
    end
  end

  // Mark the tiles' queue reads
  assign tile_read = stall_local ? '0 : read_valid;

  // Count the egress credits
  assign credit_next = credit_count + EGRESS_CREDIT_BITS'(egr_credit && links_active) - EGRESS_CREDIT_BITS'(egr_valid);
  assign full_next = stall_local ? egress_full : result_complete[LAST_CYCLE];

  // Register the stall and the egress valid
  // The strip keeps its own copy of the stall. Nothing but the tiles' ports
  // then loads the broadcast register, which can take the early clock tap
  // alone. egr_valid is high exactly when the egress stage is full and the
  // stall is low.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      stall <= 1'b1;
      stall_local <= 1'b1;
      egr_valid <= 1'b0;
    end else begin
      credit_count <= credit_next;
      stall <= credit_next == '0;
      stall_local <= credit_next == '0;
      egr_valid <= full_next && (credit_next != '0);
    end
  end

  assign egr_head = {egress_slot, egress_error};

endmodule
