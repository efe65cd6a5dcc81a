// Round stage equivalence harness

// The compute reset comes from equiv_reset in reset.sv.

// Normalize stage flushed at the end of the compute reset
module equiv_flushed (
  input  logic         reset,
  input  logic         rst_n,
  input  logic [319:0] position_magnitude,
  input  logic [8:0]   shift,
  input  logic         position_sign,
  input  logic         position_nan,
  input  logic         position_infinity,
  input  logic [22:0]  fraction,
  input  logic         guard,
  input  logic         sticky,
  input  logic [8:0]   exponent,
  input  logic         sign,
  input  logic         nan,
  input  logic         infinity,
  output logic         flushed
);

  // A zero sum has no leading one, so the shift is clamped to 320 - 24.
  localparam logic [8:0] ZERO_SHIFT = 9'd296;

  logic position_zero;
  logic normal_zero;

  assign position_zero = (position_magnitude == '0) & (shift == ZERO_SHIFT) & ~position_sign & ~position_nan
                         & ~position_infinity;
  assign normal_zero = (fraction == '0) & ~guard & ~sticky & (exponent == '0) & ~sign & ~nan & ~infinity;

  // Check only the last cycle of the tile's registered reset
  assign flushed = ~(reset & rst_n) | (position_zero & normal_zero);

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
  logic [319:0] position_magnitude;
  logic [8:0]   shift;
  logic         position_sign;
  logic         position_nan;
  logic         position_infinity;
  logic [22:0]  fraction;
  logic         guard;
  logic         sticky;
  logic [8:0]   exponent;
  logic         sign;
  logic         nan;
  logic         infinity;
  logic         flushed;

  equiv_reset u_reset (
    .clk           (clk),
    .reset_request (reset_request),
    .rst_n         (rst_n)
  );

  gold reference (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .stall                        (stall),
    .write_valid                  (write_valid),
    .issue_valid                  (issue_valid),
    .issue_slot                   (issue_slot),
    .issue_complete               (issue_complete),
    .issue_discard                (issue_discard),
    .ing0_data                    (ing0_data),
    .ing1_data                    (ing1_data),
    .ing2_data                    (ing2_data),
    .ing3_data                    (ing3_data),
    .refill_in                    (refill_in),
    .scan_en                      (1'b0),
    .scan_in                      (scan_in),
    .refill_out                   (),
    .egr_data                     (),
    .scan_out                     (),
    .cut_position_valid           (),
    .cut_position_magnitude       (position_magnitude),
    .cut_shift                    (shift),
    .cut_position_sign            (position_sign),
    .cut_position_nan             (position_nan),
    .cut_position_infinity        (position_infinity),
    .probe_reset                  (reset),
    .probe_u_normalize_fraction   (fraction),
    .probe_u_normalize_guard      (guard),
    .probe_u_normalize_sticky     (sticky),
    .probe_u_normalize_exponent   (exponent),
    .probe_u_normalize_sign       (sign),
    .probe_u_normalize_nan        (nan),
    .probe_u_normalize_infinity   (infinity),
    .probe_u_control_normal_valid (),
    .probe_u_round_result_next    ()
  );

  equiv_flushed u_flushed (
    .reset              (reset),
    .rst_n              (rst_n),
    .position_magnitude (position_magnitude),
    .shift              (shift),
    .position_sign      (position_sign),
    .position_nan       (position_nan),
    .position_infinity  (position_infinity),
    .fraction           (fraction),
    .guard              (guard),
    .sticky             (sticky),
    .exponent           (exponent),
    .sign               (sign),
    .nan                (nan),
    .infinity           (infinity),
    .flushed            (flushed)
  );

  assign differs = ~flushed;

endmodule

// Both tiles from the normalize stage on
module equiv_harness (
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
  input  logic         position_valid,
  input  logic [319:0] position_magnitude,
  input  logic [8:0]   shift,
  input  logic         position_sign,
  input  logic         position_nan,
  input  logic         position_infinity,
  output logic         differs
);

  logic        rst_n;
  logic        reset;
  logic        normal_valid;
  logic [31:0] result_next;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [8:0]  exponent;
  logic        sign;
  logic        nan;
  logic        infinity;
  logic [35:0] gold_refill;
  logic [31:0] gold_egress;
  logic [1:0]  gold_scan;
  logic [35:0] gate_refill;
  logic [31:0] gate_egress;
  logic [1:0]  gate_scan;
  logic        flushed;
  logic        flushed_so_far = 1'b1;
  logic        settled;
  logic        mismatch;

  equiv_reset u_reset (
    .clk           (clk),
    .reset_request (reset_request),
    .rst_n         (rst_n)
  );

  gold reference (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .stall                        (stall),
    .write_valid                  (write_valid),
    .issue_valid                  (issue_valid),
    .issue_slot                   (issue_slot),
    .issue_complete               (issue_complete),
    .issue_discard                (issue_discard),
    .ing0_data                    (ing0_data),
    .ing1_data                    (ing1_data),
    .ing2_data                    (ing2_data),
    .ing3_data                    (ing3_data),
    .refill_in                    (refill_in),
    .scan_en                      (1'b0),
    .scan_in                      (scan_in),
    .cut_position_valid           (position_valid),
    .cut_position_magnitude       (position_magnitude),
    .cut_shift                    (shift),
    .cut_position_sign            (position_sign),
    .cut_position_nan             (position_nan),
    .cut_position_infinity        (position_infinity),
    .refill_out                   (gold_refill),
    .egr_data                     (gold_egress),
    .scan_out                     (gold_scan),
    .probe_reset                  (reset),
    .probe_u_normalize_fraction   (fraction),
    .probe_u_normalize_guard      (guard),
    .probe_u_normalize_sticky     (sticky),
    .probe_u_normalize_exponent   (exponent),
    .probe_u_normalize_sign       (sign),
    .probe_u_normalize_nan        (nan),
    .probe_u_normalize_infinity   (infinity),
    .probe_u_control_normal_valid (normal_valid),
    .probe_u_round_result_next    (result_next)
  );

  gate mutant (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .stall                  (stall),
    .write_valid            (write_valid),
    .issue_valid            (issue_valid),
    .issue_slot             (issue_slot),
    .issue_complete         (issue_complete),
    .issue_discard          (issue_discard),
    .ing0_data              (ing0_data),
    .ing1_data              (ing1_data),
    .ing2_data              (ing2_data),
    .ing3_data              (ing3_data),
    .refill_in              (refill_in),
    .scan_en                (1'b0),
    .scan_in                (scan_in),
    .cut_position_valid     (position_valid),
    .cut_position_magnitude (position_magnitude),
    .cut_shift              (shift),
    .cut_position_sign      (position_sign),
    .cut_position_nan       (position_nan),
    .cut_position_infinity  (position_infinity),
    .refill_out             (gate_refill),
    .egr_data               (gate_egress),
    .scan_out               (gate_scan)
  );

  // Assume the invariant proved on the reference tile
  // The flag drops every cycle from a violation on, so only runs in which the
  // free cut inputs meet the invariant are checked.
  equiv_flushed u_flushed (
    .reset              (reset),
    .rst_n              (rst_n),
    .position_magnitude (position_magnitude),
    .shift              (shift),
    .position_sign      (position_sign),
    .position_nan       (position_nan),
    .position_infinity  (position_infinity),
    .fraction           (fraction),
    .guard              (guard),
    .sticky             (sticky),
    .exponent           (exponent),
    .sign               (sign),
    .nan                (nan),
    .infinity           (infinity),
    .flushed            (flushed)
  );

  always_ff @(posedge clk) begin
    flushed_so_far <= flushed_so_far & flushed;
  end

  // Compare every output
  assign mismatch = (gold_refill != gate_refill) | (gold_egress != gate_egress) | (gold_scan != gate_scan);

  // Strengthen the check with the egress register of the reference
  // Outside the reset and without a pending result it already holds the
  // rounded normalize registers, which the mutant reloads.
  assign settled = reset | normal_valid | (gold_egress == result_next);

  assign differs = flushed_so_far & flushed & (mismatch | ~settled);

endmodule
