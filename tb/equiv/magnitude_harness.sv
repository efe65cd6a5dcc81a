// Magnitude stage equivalence harness

// Magnitude register already holding the drained value
module equiv_held (
  input  logic         reset,
  input  logic         drain_valid,
  input  logic [319:0] drain_value,
  input  logic [2:0]   drain_flags,
  input  logic [319:0] magnitude_next,
  input  logic [319:0] magnitude,
  input  logic         sign,
  input  logic         nan,
  input  logic         infinity,
  output logic         held
);

  logic one_infinity;

  assign one_infinity = drain_flags[1] ^ drain_flags[0];

  // Check only outside the reset and without a pending drain
  assign held = reset | drain_valid
                | ((magnitude == magnitude_next) & (sign == (one_infinity ? drain_flags[0] : drain_value[319]))
                   & (nan == (drain_flags[2] | (drain_flags[1] & drain_flags[0]))) & (infinity == one_infinity));

endmodule

// Invariant on the reference tile alone
module equiv_invariant (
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

  logic         rst_n;
  logic         reset;
  logic         drain_valid;
  logic [319:0] drain_value;
  logic [2:0]   drain_flags;
  logic [319:0] magnitude_next;
  logic [319:0] magnitude;
  logic         sign;
  logic         nan;
  logic         infinity;
  logic         held;

  equiv_reset u_reset (
    .clk           (clk),
    .reset_request (reset_request),
    .rst_n         (rst_n)
  );

  gold reference (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .stall                            (stall),
    .write_valid                      (write_valid),
    .issue_valid                      (issue_valid),
    .issue_slot                       (issue_slot),
    .issue_complete                   (issue_complete),
    .issue_discard                    (issue_discard),
    .ing0_data                        (ing0_data),
    .ing1_data                        (ing1_data),
    .ing2_data                        (ing2_data),
    .ing3_data                        (ing3_data),
    .refill_in                        (refill_in),
    .scan_en                          (1'b0),
    .scan_in                          (scan_in),
    .refill_out                       (),
    .egr_data                         (),
    .scan_out                         (),
    .probe_reset                      (reset),
    .probe_drain_valid                (drain_valid),
    .probe_drain_value                (drain_value),
    .probe_drain_flags                (drain_flags),
    .probe_u_magnitude_magnitude_next (magnitude_next),
    .probe_magnitude                  (magnitude),
    .probe_magnitude_sign             (sign),
    .probe_magnitude_nan              (nan),
    .probe_magnitude_infinity         (infinity)
  );

  equiv_held u_held (
    .reset          (reset),
    .drain_valid    (drain_valid),
    .drain_value    (drain_value),
    .drain_flags    (drain_flags),
    .magnitude_next (magnitude_next),
    .magnitude      (magnitude),
    .sign           (sign),
    .nan            (nan),
    .infinity       (infinity),
    .held           (held)
  );

  assign differs = ~held;

endmodule

// Both magnitude registers from the same drain register
module equiv_lemma (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         stall,
  input  logic [3:0]   write_valid,
  input  logic [3:0]   issue_valid,
  input  logic [2:0]   issue_slot,
  input  logic         issue_complete,
  input  logic         issue_discard,
  input  logic [31:0]  ing0_data,
  input  logic [31:0]  ing1_data,
  input  logic [31:0]  ing2_data,
  input  logic [31:0]  ing3_data,
  input  logic [35:0]  refill_in,
  input  logic [1:0]   scan_in,
  input  logic [319:0] drain_value,
  input  logic [2:0]   drain_flags,
  output logic         differs
);

  logic         rst_n;
  logic         reset;
  logic         drain_valid;
  logic [319:0] magnitude_next;
  logic [319:0] gold_magnitude;
  logic         gold_sign;
  logic         gold_nan;
  logic         gold_infinity;
  logic [319:0] gate_magnitude;
  logic         gate_sign;
  logic         gate_nan;
  logic         gate_infinity;
  logic         held;
  logic         held_so_far = 1'b1;
  logic         same;

  equiv_reset u_reset (
    .clk           (clk),
    .reset_request (reset_request),
    .rst_n         (rst_n)
  );

  gold reference (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .stall                            (stall),
    .write_valid                      (write_valid),
    .issue_valid                      (issue_valid),
    .issue_slot                       (issue_slot),
    .issue_complete                   (issue_complete),
    .issue_discard                    (issue_discard),
    .ing0_data                        (ing0_data),
    .ing1_data                        (ing1_data),
    .ing2_data                        (ing2_data),
    .ing3_data                        (ing3_data),
    .refill_in                        (refill_in),
    .scan_en                          (1'b0),
    .scan_in                          (scan_in),
    .cut_drain_value                  (drain_value),
    .cut_drain_flags                  (drain_flags),
    .refill_out                       (),
    .egr_data                         (),
    .scan_out                         (),
    .probe_reset                      (reset),
    .probe_drain_valid                (drain_valid),
    .probe_drain_value                (),
    .probe_drain_flags                (),
    .probe_u_magnitude_magnitude_next (magnitude_next),
    .probe_magnitude                  (gold_magnitude),
    .probe_magnitude_sign             (gold_sign),
    .probe_magnitude_nan              (gold_nan),
    .probe_magnitude_infinity         (gold_infinity)
  );

  gate mutant (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .stall                    (stall),
    .write_valid              (write_valid),
    .issue_valid              (issue_valid),
    .issue_slot               (issue_slot),
    .issue_complete           (issue_complete),
    .issue_discard            (issue_discard),
    .ing0_data                (ing0_data),
    .ing1_data                (ing1_data),
    .ing2_data                (ing2_data),
    .ing3_data                (ing3_data),
    .refill_in                (refill_in),
    .scan_en                  (1'b0),
    .scan_in                  (scan_in),
    .cut_drain_value          (drain_value),
    .cut_drain_flags          (drain_flags),
    .refill_out               (),
    .egr_data                 (),
    .scan_out                 (),
    .probe_magnitude          (gate_magnitude),
    .probe_magnitude_sign     (gate_sign),
    .probe_magnitude_nan      (gate_nan),
    .probe_magnitude_infinity (gate_infinity)
  );

  // Assume the invariant proved on the reference tile
  // The flag drops every cycle from a violation on, so only runs in which the
  // free drain inputs meet the invariant are checked.
  equiv_held u_held (
    .reset          (reset),
    .drain_valid    (drain_valid),
    .drain_value    (drain_value),
    .drain_flags    (drain_flags),
    .magnitude_next (magnitude_next),
    .magnitude      (gold_magnitude),
    .sign           (gold_sign),
    .nan            (gold_nan),
    .infinity       (gold_infinity),
    .held           (held)
  );

  always_ff @(posedge clk) begin
    held_so_far <= held_so_far & held;
  end

  // The mutant's extra loads then reload what the reference holds
  assign same = (gold_magnitude == gate_magnitude) & (gold_sign == gate_sign) & (gold_nan == gate_nan)
                & (gold_infinity == gate_infinity);

  assign differs = held_so_far & held & ~same;

endmodule
