// Scheduler and issue register

module rre_scheduler
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  pipeline_clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic [LINKS-1:0]      queue_ready,
  input  logic [HEAD_BITS-1:0]  queue_head [LINKS],
  input  logic [COUNT_BITS-1:0] slot_expect [SLOTS],
  input  logic [SLOTS-1:0]      control_write,
  input  logic [1:0]            control_data,
  output logic [LINKS-1:0]      queue_take,
  output logic                  illegal_slot,
  output logic                  disarmed_slot,
  output logic [SLOTS-1:0]      slot_disarmed,
  output logic [LINKS-1:0]      issue_valid,
  output logic [SLOT_BITS-1:0]  issue_slot,
  output logic                  issue_discard,
  output logic [LINKS-1:0]      issue_last,
  output logic [RANK_BITS-1:0]  issue_rank [LINKS],
  output logic                  issue_abort,
  output logic [COUNT_BITS-1:0] issue_expect
);

  localparam int LINK_BITS = $clog2(LINKS);
  localparam int LAST_BIT = HEAD_BITS - 1;

  logic [LINK_BITS-1:0]  pointer;
  logic [LINK_BITS-1:0]  chosen;
  logic [LINK_BITS-1:0]  candidate;
  logic [LINKS-1:0]      first;
  logic                  found;
  logic                  enable;

  logic [SLOT_BITS-1:0]  head_slot [LINKS];
  logic [LINKS-1:0]      head_legal;
  logic [LINKS-1:0]      head_discard;
  logic [COUNT_BITS-1:0] head_expect [LINKS];
  logic [LINKS-1:0]      group [LINKS];

  logic [SLOT_BITS-1:0]  choice_slot;
  logic                  choice_legal;
  logic                  choice_discard;
  logic [LINKS-1:0]      choice_group;
  logic [COUNT_BITS-1:0] choice_expect;

  logic [SLOTS-1:0]      abort_pending;
  logic [SLOTS-1:0]      abort_arm;
  logic                  abort_request;
  logic [SLOT_BITS-1:0]  abort_slot;
  logic                  abort_take;

  // Find the first link from the pointer
  always_comb begin
    found = 1'b0;
    chosen = pointer;
    first = '0;
    for (int i = 0; i < LINKS; i++) begin
      candidate = pointer + LINK_BITS'(i);
      if (!found && queue_ready[candidate]) begin
        found = 1'b1;
        chosen = candidate;
        first[candidate] = 1'b1;
      end
    end
  end

  // Check every head's slot
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      head_slot[link] = queue_head[link][LAST_BIT-1 -: SLOT_BITS];
      head_legal[link] = head_slot[link] < SLOT_BITS'(SLOTS);
      head_discard[link] = !head_legal[link];
      head_expect[link] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_slot[link] == SLOT_BITS'(s)) begin
          head_discard[link] = head_discard[link] || slot_disarmed[s];
          head_expect[link] = slot_expect[s];
        end
      end
    end
  end

  // Group the heads as if each link were chosen
  // The round-robin search then only selects a group, which keeps it in
  // parallel with the head compares. A discard goes alone.
  always_comb begin
    for (int leader = 0; leader < LINKS; leader++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (head_discard[leader]) begin
          group[leader][link] = link == leader;
        end else begin
          group[leader][link] = queue_ready[link] && head_slot[link] == head_slot[leader];
        end
      end
    end
  end

  // Select the chosen link's group
  // Nothing is selected when no link is ready, which keeps the unwritten
  // entry of an empty queue off the tiles' ports.
  always_comb begin
    choice_slot = '0;
    choice_legal = 1'b0;
    choice_discard = 1'b0;
    choice_group = '0;
    choice_expect = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (first[link]) begin
        choice_slot = head_slot[link];
        choice_legal = head_legal[link];
        choice_discard = head_discard[link];
        choice_group = group[link];
        choice_expect = head_expect[link];
      end
    end
  end

  // Pick the lowest pending abort
  always_comb begin
    abort_request = 1'b0;
    abort_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (abort_pending[s]) begin
        abort_request = 1'b1;
        abort_slot = SLOT_BITS'(s);
      end
    end
  end

  assign abort_take = abort_request && !stall;

  // Take the heads of the chosen slot
  // A pending abort takes the whole cycle.
  assign enable = found && !stall && !abort_request;
  assign queue_take = enable ? choice_group : '0;
  assign illegal_slot = enable && !choice_legal;
  assign disarmed_slot = enable && choice_legal && choice_discard;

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
      issue_discard <= 1'b0;
      issue_abort <= 1'b0;
    end else if (abort_request) begin
      issue_valid <= '0;
      issue_slot <= abort_slot;
      issue_discard <= 1'b0;
      issue_abort <= 1'b1;
    end else begin
      issue_valid <= queue_take;
      issue_slot <= choice_slot;
      issue_discard <= choice_discard;
      issue_abort <= 1'b0;
    end
  end

  // Keep the heads for the completion stage
  // The expected count is taken here, so that a SLOT_EXPECT write in the
  // cycle of the issue still applies only after it.
  always_ff @(posedge pipeline_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      issue_last[link] <= queue_head[link][LAST_BIT];
      issue_rank[link] <= queue_head[link][RANK_BITS-1:0];
    end
    issue_expect <= choice_expect;
  end

  // Track the aborts and the disarmed slots
  // A register write is applied after the abort of the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_disarmed[s] <= 1'b0;
        abort_pending[s] <= 1'b0;
      end else begin
        if (abort_take && abort_slot == SLOT_BITS'(s)) begin
          slot_disarmed[s] <= !abort_arm[s];
          abort_pending[s] <= 1'b0;
        end
        if (control_write[s] && control_data[0]) begin
          abort_pending[s] <= 1'b1;
        end
        if (control_write[s] && control_data[1]) begin
          slot_disarmed[s] <= 1'b0;
        end
      end
    end
  end

  // Remember whether the abort leaves the slot armed
  // An abort can wait out a stall. The latest abort or arm write before the
  // abort is taken decides, and a write of both bits leaves the slot armed.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (control_write[s] && control_data != 2'b00) begin
        abort_arm[s] <= control_data[1];
      end
    end
  end

endmodule
