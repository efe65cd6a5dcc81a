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
  input  logic [SLOTS-1:0]      queue_hit [LINKS],
  input  logic [COUNT_BITS-1:0] slot_expect [SLOTS],
  input  logic [SLOTS-1:0]      slot_busy,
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
  localparam int WAIT_LIMIT = 32;
  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);

  logic [LINK_BITS-1:0]  pointer;
  logic [LINK_BITS-1:0]  chosen;
  logic [LINK_BITS-1:0]  candidate;
  logic [LINKS-1:0]      first;
  logic                  found;
  logic                  enable;

  logic [SLOTS-1:0]      issue_open;
  logic [SLOTS-1:0]      slot_open;
  logic [SLOTS*SLOTS-1:0] older;        // bit a*SLOTS + b: slot a started before slot b
  logic [SLOTS-1:0]      waiting;
  logic [SLOTS-1:0]      eldest;
  logic [LINKS-1:0]      eldest_group;
  logic                  take_eldest;
  logic                  starts;
  logic [WAIT_BITS-1:0]  passed;

  logic [SLOT_BITS-1:0]  head_slot [LINKS];
  logic [LINKS-1:0]      head_legal;
  logic [LINKS-1:0]      head_discard;
  logic [LINKS-1:0]      head_open;
  logic [COUNT_BITS-1:0] head_expect [LINKS];
  logic [LINKS-1:0]      group [LINKS];

  logic [SLOT_BITS-1:0]  choice_slot;
  logic                  choice_legal;
  logic                  choice_discard;
  logic                  choice_open;
  logic [LINKS-1:0]      choice_group;
  logic [COUNT_BITS-1:0] choice_expect;
  logic [SLOT_BITS-1:0]  eldest_slot;
  logic [COUNT_BITS-1:0] eldest_expect;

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
      head_legal[link] = queue_hit[link] != '0;
      head_discard[link] = !head_legal[link] || (queue_hit[link] & slot_disarmed) != '0;
      head_open[link] = (queue_hit[link] & slot_open) != '0;
      head_expect[link] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (queue_hit[link][s]) begin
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
          group[leader][link] = queue_ready[link] && (queue_hit[link] & queue_hit[leader]) != '0;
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
    choice_open = 1'b0;
    choice_group = '0;
    choice_expect = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (first[link]) begin
        choice_slot = head_slot[link];
        choice_legal = head_legal[link];
        choice_discard = head_discard[link];
        choice_open = head_open[link];
        choice_group = group[link];
        choice_expect = head_expect[link];
      end
    end
  end

  // Mark the slots with a reduction open
  // The completion stage updates slot_busy a cycle after the issue, so the
  // slot of the issue register counts as open too.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_open[s] = !slot_disarmed[s] && (slot_busy[s] || issue_open[s]);
    end
  end

  // Find the open slot with a waiting head whose reduction started first
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        waiting[s] = waiting[s] || (queue_ready[link] && queue_hit[link][s]);
      end
      waiting[s] = waiting[s] && slot_open[s];
    end
    for (int s = 0; s < SLOTS; s++) begin
      eldest[s] = waiting[s];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != s && waiting[other] && older[other*SLOTS + s]) begin
          eldest[s] = 1'b0;
        end
      end
    end
  end

  // Take the eldest open slot's heads
  // After WAIT_LIMIT such choices in a row that each left a head waiting,
  // the round-robin search chooses once, so that no link starves.
  always_comb begin
    eldest_slot = '0;
    eldest_expect = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (eldest[s]) begin
        eldest_slot = SLOT_BITS'(s);
        eldest_expect = slot_expect[s];
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      eldest_group[link] = queue_ready[link] && (queue_hit[link] & eldest) != '0;
    end
  end

  assign take_eldest = waiting != '0 && passed != WAIT_BITS'(WAIT_LIMIT);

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
  assign queue_take = !enable ? '0 : take_eldest ? eldest_group : choice_group;
  assign illegal_slot = enable && !take_eldest && !choice_legal;
  assign disarmed_slot = enable && !take_eldest && choice_legal && choice_discard;

  // Advance the round-robin pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (enable && !take_eldest) begin
      pointer <= chosen + 1'b1;
    end
  end

  // Count the choices by age that leave a head waiting
  always_ff @(posedge clk) begin
    if (reset) begin
      passed <= '0;
    end else if (enable) begin
      if (take_eldest && (queue_ready & ~eldest_group) != '0) begin
        passed <= passed + 1'b1;
      end else begin
        passed <= '0;
      end
    end
  end

  // Order the reductions by their start
  // A reduction starts with an issue to a slot that is not open, which only
  // the round-robin search can make. The slot then becomes the youngest.
  assign starts = enable && !take_eldest && !choice_discard && !choice_open;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (reset) begin
          older[s*SLOTS + other] <= s < other;
        end else if (starts && choice_slot == SLOT_BITS'(s)) begin
          older[s*SLOTS + other] <= 1'b0;
        end else if (starts && choice_slot == SLOT_BITS'(other)) begin
          older[s*SLOTS + other] <= s != other;
        end
      end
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
      issue_open <= '0;
    end else if (abort_request) begin
      issue_valid <= '0;
      issue_slot <= abort_slot;
      issue_discard <= 1'b0;
      issue_abort <= 1'b1;
      issue_open <= '0;
    end else if (take_eldest) begin
      issue_valid <= queue_take;
      issue_slot <= eldest_slot;
      issue_discard <= 1'b0;
      issue_abort <= 1'b0;
      issue_open <= eldest;
    end else begin
      issue_valid <= queue_take;
      issue_slot <= choice_slot;
      issue_discard <= choice_discard;
      issue_abort <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        issue_open[s] <= queue_take != '0 && !choice_discard && choice_slot == SLOT_BITS'(s);
      end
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
    issue_expect <= take_eldest ? eldest_expect : choice_expect;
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
