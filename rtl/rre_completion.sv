// Completion stage and slot state

module rre_completion
  import rre_pkg::*;
(
  input  logic                  pipeline_clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic [LINKS-1:0]      issue_valid,
  input  logic [SLOT_BITS-1:0]  issue_slot,
  input  logic                  issue_discard,
  input  logic [LINKS-1:0]      issue_last,
  input  logic [RANK_BITS-1:0]  issue_rank [LINKS],
  input  logic                  issue_abort,
  input  logic [COUNT_BITS-1:0] issue_expect,
  output logic                  complete,
  output logic                  complete_error,
  output logic                  completion_error,
  output logic [SLOTS-1:0]      slot_busy,
  output logic [COUNT_BITS-1:0] slot_count [SLOTS],
  output logic [COUNT_BITS-1:0] slot_expected [SLOTS]
);

  logic [RANKS-1:0]           slot_mask [SLOTS];
  logic [SLOTS-1:0]           slot_error;

  logic [LINKS-1:0]           member;
  logic [LINKS-1:0]           counted;
  logic                       issuing;
  logic                       busy;
  logic                       error;
  logic [RANKS-1:0]           mask;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      expected;
  logic [COUNT_BITS-1:0]      left;

  logic [LINKS-1:0]           seen;
  logic [LINKS-1:0]           duplicate;
  logic [1:0]                 low_count;
  logic [1:0]                 high_count;
  logic [COUNT_BITS-1:0]      last_count;
  logic [RANKS-1:0]           last_ranks;
  logic [COUNT_BITS-1:0]      base_expected;
  logic [COUNT_BITS-1:0]      remaining;
  logic [COUNT_BITS-1:0]      new_count;
  logic                       reaches_expected;
  logic                       result_error;
  logic                       complete_next;
  logic                       error_next;

  // Qualify the issued heads
  assign member = issue_valid & ~{LINKS{issue_discard}};
  assign counted = member & issue_last;
  assign issuing = member != '0;

  // Select the issued slot
  always_comb begin
    busy = 1'b0;
    error = 1'b0;
    mask = '0;
    count = '0;
    expected = '0;
    left = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_slot == SLOT_BITS'(s)) begin
        busy = slot_busy[s];
        error = slot_error[s];
        mask = slot_mask[s];
        count = slot_count[s];
        expected = slot_expected[s];
        left = slot_expected[s] - slot_count[s];
      end
    end
  end

  // Check every issued rank at once
  // A head repeats a rank when the mask already holds it, or when a lower
  // link of the same issue carries that rank's last flag.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      seen[link] = mask[issue_rank[link]];
      duplicate[link] = 1'b0;
      for (int earlier = 0; earlier < link; earlier++) begin
        if (counted[earlier] && issue_rank[earlier] == issue_rank[link]) begin
          duplicate[link] = 1'b1;
        end
      end
    end
  end

  // Count the last flags
  assign low_count = 2'(counted[0]) + 2'(counted[1]);
  assign high_count = 2'(counted[2]) + 2'(counted[3]);
  assign last_count = COUNT_BITS'(low_count) + COUNT_BITS'(high_count);

  always_comb begin
    last_ranks = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (counted[link]) begin
        last_ranks[issue_rank[link]] = 1'b1;
      end
    end
  end

  // Compare with the expected count
  // An idle slot holds a count of zero and a busy one less than its expected
  // count, so the issue's last flags can be compared with what remains. That
  // difference needs only the slot state and forms in parallel with the count.
  assign base_expected = busy ? expected : issue_expect;
  assign remaining = busy ? left : issue_expect;
  assign new_count = count + last_count;
  assign reaches_expected = last_count >= remaining;
  assign result_error = error || ((seen | duplicate) & member) != '0 || last_count > remaining;

  // Form the complete flag and the error bit
  // An abort completes the slot only when a reduction is in progress.
  assign complete_next = issue_abort ? busy : issuing && reaches_expected;
  assign error_next = issue_abort ? busy : issuing && reaches_expected && result_error;
  assign completion_error = !stall && complete_next && error_next;

  // Load the completion register
  // pipeline_clk runs only while the stall is low or the reset is asserted.
  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      complete <= 1'b0;
      complete_error <= 1'b0;
    end else begin
      complete <= complete_next;
      complete_error <= error_next;
    end
  end

  // Update the slots
  always_ff @(posedge pipeline_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_busy[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_mask[s] <= '0;
        slot_count[s] <= '0;
        slot_expected[s] <= '0;
      end else if (issue_slot == SLOT_BITS'(s)) begin
        if (issue_abort || (issuing && reaches_expected)) begin
          slot_busy[s] <= 1'b0;
          slot_error[s] <= 1'b0;
          slot_mask[s] <= '0;
          slot_count[s] <= '0;
          slot_expected[s] <= '0;
        end else if (issuing) begin
          slot_busy[s] <= 1'b1;
          slot_error[s] <= result_error;
          slot_mask[s] <= slot_mask[s] | last_ranks;
          slot_count[s] <= new_count;
          slot_expected[s] <= base_expected;
        end
      end
    end
  end

endmodule
