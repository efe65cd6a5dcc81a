// Slot completion and abort

module rre_completion
  import rre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic [LINKS-1:0]      queue_ready,
  input  logic [LINKS-1:0]      queue_take,
  input  logic [HEAD_BITS-1:0]  queue_head [LINKS],
  input  logic [SLOT_BITS-1:0]  choice_slot,
  input  logic                  choice_discard,
  input  logic [COUNT_BITS-1:0] slot_expect [SLOTS],
  input  logic [SLOTS-1:0]      control_write,
  input  logic [1:0]            control_data,
  output logic                  abort_request,
  output logic [SLOT_BITS-1:0]  abort_slot,
  output logic                  complete_next,
  output logic                  error_next,
  output logic                  completion_error,
  output logic [SLOTS-1:0]      slot_busy,
  output logic [SLOTS-1:0]      slot_disarmed,
  output logic [COUNT_BITS-1:0] slot_count [SLOTS],
  output logic [COUNT_BITS-1:0] slot_expected [SLOTS]
);

  localparam int LAST_BIT = HEAD_BITS - 1;
  localparam int TAKE_BITS = $clog2(LINKS + 1);

  logic [RANKS-1:0]      slot_mask [SLOTS];
  logic [SLOTS-1:0]      slot_error;
  logic [SLOTS-1:0]      abort_pending;
  logic [SLOTS-1:0]      abort_arm;

  logic [RANK_BITS-1:0]  rank [LINKS];
  logic [SLOT_BITS-1:0]  head_slot [LINKS];
  logic [LINKS-1:0]      last;

  logic [LINKS-1:0]      member [SLOTS];
  logic [TAKE_BITS-1:0]  last_count [SLOTS];
  logic [RANKS-1:0]      last_ranks [SLOTS];
  logic [SLOTS-1:0]      repeated;
  logic [COUNT_BITS-1:0] base_expected [SLOTS];
  logic [COUNT_BITS-1:0] new_count [SLOTS];
  logic [SLOTS-1:0]      reaches_expected;
  logic [SLOTS-1:0]      result_error;

  logic                  issuing;
  logic                  abort_take;
  logic                  abort_busy;
  logic                  chosen_complete;
  logic                  chosen_error;

  // Split the heads
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      rank[link] = queue_head[link][RANK_BITS-1:0];
      head_slot[link] = queue_head[link][LAST_BIT-1 -: SLOT_BITS];
      last[link] = queue_head[link][LAST_BIT];
    end
  end

  assign issuing = (queue_take != '0) && !choice_discard;

  // Pick the lowest pending abort
  always_comb begin
    abort_request = 1'b0;
    abort_slot = '0;
    abort_busy = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (abort_pending[s]) begin
        abort_request = 1'b1;
        abort_slot = SLOT_BITS'(s);
        abort_busy = slot_busy[s];
      end
    end
  end

  assign abort_take = abort_request && !stall;

  // Evaluate every slot as if it were chosen
  // The scheduler's choice then only selects a result, which keeps the round
  // robin out of the count and compare path. The heads of one issue are
  // taken in link order for the rank checks.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      last_count[s] = '0;
      last_ranks[s] = '0;
      repeated[s] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        member[s][link] = queue_ready[link] && (head_slot[link] == SLOT_BITS'(s));
      end
      for (int link = 0; link < LINKS; link++) begin
        if (member[s][link] && slot_mask[s][rank[link]]) begin
          repeated[s] = 1'b1;
        end
        for (int earlier = 0; earlier < LINKS; earlier++) begin
          if (earlier < link && member[s][earlier] && member[s][link] && last[earlier] && rank[earlier] == rank[link]) begin
            repeated[s] = 1'b1;
          end
        end
        if (member[s][link] && last[link]) begin
          last_count[s] = last_count[s] + 1'b1;
          last_ranks[s][rank[link]] = 1'b1;
        end
      end
      base_expected[s] = slot_busy[s] ? slot_expected[s] : slot_expect[s];
      new_count[s] = slot_count[s] + COUNT_BITS'(last_count[s]);
      reaches_expected[s] = new_count[s] >= base_expected[s];
      result_error[s] = slot_error[s] || repeated[s] || (new_count[s] > base_expected[s]);
    end
  end

  // Select the chosen slot
  always_comb begin
    chosen_complete = 1'b0;
    chosen_error = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (choice_slot == SLOT_BITS'(s)) begin
        chosen_complete = reaches_expected[s];
        chosen_error = result_error[s];
      end
    end
  end

  // Drive the issue register
  assign complete_next = abort_request ? abort_busy : issuing && chosen_complete;
  assign error_next = abort_request ? abort_busy : issuing && chosen_complete && chosen_error;
  assign completion_error = (abort_take && abort_busy) || (issuing && chosen_complete && chosen_error);

  // Update the slots
  // A register write is applied after the issue or abort of the same cycle.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_busy[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_mask[s] <= '0;
        slot_count[s] <= '0;
        slot_expected[s] <= '0;
        slot_disarmed[s] <= 1'b0;
        abort_pending[s] <= 1'b0;
      end else begin
        if (issuing && choice_slot == SLOT_BITS'(s)) begin
          if (reaches_expected[s]) begin
            slot_busy[s] <= 1'b0;
            slot_error[s] <= 1'b0;
            slot_mask[s] <= '0;
            slot_count[s] <= '0;
            slot_expected[s] <= '0;
          end else begin
            slot_busy[s] <= 1'b1;
            slot_error[s] <= result_error[s];
            slot_mask[s] <= slot_mask[s] | last_ranks[s];
            slot_count[s] <= new_count[s];
            slot_expected[s] <= base_expected[s];
          end
        end

        if (abort_take && abort_slot == SLOT_BITS'(s)) begin
          slot_busy[s] <= 1'b0;
          slot_error[s] <= 1'b0;
          slot_mask[s] <= '0;
          slot_count[s] <= '0;
          slot_expected[s] <= '0;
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
