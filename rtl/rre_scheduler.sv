// Scheduler and issue register

module rre_scheduler
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 pipeline_clk,
  input  logic                 reset,
  input  logic                 stall,
  input  logic [LINKS-1:0]     queue_ready,
  input  logic [HEAD_BITS-1:0] queue_head [LINKS],
  input  logic [SLOTS-1:0]     slot_disarmed,
  input  logic                 abort_request,
  input  logic [SLOT_BITS-1:0] abort_slot,
  input  logic                 complete_next,
  input  logic                 error_next,
  output logic [LINKS-1:0]     queue_take,
  output logic [SLOT_BITS-1:0] choice_slot,
  output logic                 choice_discard,
  output logic                 illegal_slot,
  output logic                 disarmed_slot,
  output logic [LINKS-1:0]     issue_valid,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic                 issue_complete,
  output logic                 issue_discard,
  output logic                 issue_error
);

  localparam int LINK_BITS = $clog2(LINKS);

  logic [LINK_BITS-1:0] pointer;
  logic [LINK_BITS-1:0] chosen;
  logic [LINK_BITS-1:0] candidate;
  logic                 found;
  logic                 enable;
  logic                 legal;
  logic                 disarmed;

  // Find the first link from the pointer
  always_comb begin
    found = 1'b0;
    chosen = pointer;
    for (int i = 0; i < LINKS; i++) begin
      candidate = pointer + LINK_BITS'(i);
      if (!found && queue_ready[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  // Check the chosen slot
  assign choice_slot = queue_head[chosen][HEAD_BITS-2 -: SLOT_BITS];
  assign legal = choice_slot < SLOT_BITS'(SLOTS);

  always_comb begin
    disarmed = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (choice_slot == SLOT_BITS'(s)) begin
        disarmed = slot_disarmed[s];
      end
    end
  end

  assign choice_discard = !legal || disarmed;

  // Take the heads of the chosen slot
  // A pending abort takes the whole cycle, and a discard goes alone.
  assign enable = found && !stall && !abort_request;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      if (choice_discard) begin
        queue_take[link] = enable && (chosen == LINK_BITS'(link));
      end else begin
        queue_take[link] = enable && queue_ready[link] && (queue_head[link][HEAD_BITS-2 -: SLOT_BITS] == choice_slot);
      end
    end
  end

  assign illegal_slot = enable && !legal;
  assign disarmed_slot = enable && legal && disarmed;

  // Advance the round-robin pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (enable) begin
      pointer <= chosen + 1'b1;
    end
  end

  // Load the issue register
  // pipeline_clk runs only while the stall is low or the reset is asserted.
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      issue_valid <= '0;
      issue_slot <= '0;
      issue_complete <= 1'b0;
      issue_discard <= 1'b0;
      issue_error <= 1'b0;
    end else if (abort_request) begin
      issue_valid <= '0;
      issue_slot <= abort_slot;
      issue_complete <= complete_next;
      issue_discard <= 1'b0;
      issue_error <= error_next;
    end else begin
      issue_valid <= queue_take;
      // Load slot 0 when nothing is taken, to keep the unwritten entry of an
      // empty queue off the tiles' ports.
      issue_slot <= found ? choice_slot : '0;
      issue_complete <= complete_next;
      issue_discard <= found && choice_discard;
      issue_error <= error_next;
    end
  end

endmodule
