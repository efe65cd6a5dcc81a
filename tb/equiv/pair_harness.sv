// Pair stage equivalence harness

module equiv_lemma (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        stall,
  input  logic [3:0]  write_valid,
  input  logic [3:0]  issue_valid,
  input  logic [2:0]  issue_slot,
  input  logic        issue_complete,
  input  logic        issue_discard,
  input  logic [31:0] ing0_data,
  input  logic [31:0] ing1_data,
  input  logic [31:0] ing2_data,
  input  logic [31:0] ing3_data,
  input  logic [35:0] refill_in,
  input  logic [1:0]  scan_in,
  output logic        differs
);

  logic                 rst_n;
  logic                 reset;
  logic [3:0]           converted_valid;
  logic [3:0][319:0]    converted_value;
  logic [3:0][2:0]      converted_flags;
  logic [1:0]           pair_valid;
  logic [1:0][319:0]    gold_pair;
  logic [1:0][2:0]      gold_pair_flags;
  logic [1:0][319:0]    gate_pair;
  logic [1:0][2:0]      gate_pair_flags;
  logic                 idle_zero;
  logic                 same;

  equiv_reset u_reset (
    .clk           (clk),
    .reset_request (reset_request),
    .rst_n         (rst_n)
  );

  gold reference (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .stall                   (stall),
    .write_valid             (write_valid),
    .issue_valid             (issue_valid),
    .issue_slot              (issue_slot),
    .issue_complete          (issue_complete),
    .issue_discard           (issue_discard),
    .ing0_data               (ing0_data),
    .ing1_data               (ing1_data),
    .ing2_data               (ing2_data),
    .ing3_data               (ing3_data),
    .refill_in               (refill_in),
    .scan_en                 (1'b0),
    .scan_in                 (scan_in),
    .refill_out              (),
    .egr_data                (),
    .scan_out                (),
    .probe_reset             (reset),
    .probe_converted_valid   (converted_valid),
    .probe_converted_value   (converted_value),
    .probe_converted_flags   (converted_flags),
    .probe_pair_valid        (pair_valid),
    .probe_u_tree_pair       (gold_pair),
    .probe_u_tree_pair_flags (gold_pair_flags)
  );

  gate mutant (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .stall                   (stall),
    .write_valid             (write_valid),
    .issue_valid             (issue_valid),
    .issue_slot              (issue_slot),
    .issue_complete          (issue_complete),
    .issue_discard           (issue_discard),
    .ing0_data               (ing0_data),
    .ing1_data               (ing1_data),
    .ing2_data               (ing2_data),
    .ing3_data               (ing3_data),
    .refill_in               (refill_in),
    .scan_en                 (1'b0),
    .scan_in                 (scan_in),
    .refill_out              (),
    .egr_data                (),
    .scan_out                (),
    .probe_u_tree_pair       (gate_pair),
    .probe_u_tree_pair_flags (gate_pair_flags)
  );

  // Idle ports and an idle pair hold zero once the reset has flushed them
  assign idle_zero = reset
                     | ((converted_valid[2] | ((converted_value[2] == '0) & (converted_flags[2] == '0)))
                        & (converted_valid[3] | ((converted_value[3] == '0) & (converted_flags[3] == '0)))
                        & (pair_valid[1] | ((gold_pair[1] == '0) & (gold_pair_flags[1] == '0))));

  // The pair registers agree, so the mutant's extra loads reload zero
  assign same = (gold_pair == gate_pair) & (gold_pair_flags == gate_pair_flags);

  assign differs = ~(idle_zero & same);

endmodule
