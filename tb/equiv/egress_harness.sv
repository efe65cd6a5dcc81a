// Egress equivalence harness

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
  input  logic [319:0] magnitude,
  input  logic        magnitude_sign,
  input  logic        magnitude_nan,
  input  logic        magnitude_infinity,
  output logic        differs
);

  logic         rst_n;
  logic         reset;
  logic         position_valid;
  logic         normal_valid;
  logic [331:0] gold_position;
  logic [36:0]  gold_normal;
  logic [35:0]  gold_refill;
  logic [31:0]  gold_egress;
  logic [1:0]   gold_scan;
  logic [331:0] gate_position;
  logic [36:0]  gate_normal;
  logic [35:0]  gate_refill;
  logic [31:0]  gate_egress;
  logic [1:0]   gate_scan;
  logic         result_loaded = 1'b0;
  logic         same;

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
    .cut_magnitude                (magnitude),
    .cut_magnitude_sign           (magnitude_sign),
    .cut_magnitude_nan            (magnitude_nan),
    .cut_magnitude_infinity       (magnitude_infinity),
    .refill_out                   (gold_refill),
    .egr_data                     (gold_egress),
    .scan_out                     (gold_scan),
    .probe_reset                  (reset),
    .probe_position_valid         (position_valid),
    .probe_u_control_normal_valid (normal_valid),
    .probe_position_magnitude     (gold_position[331:12]),
    .probe_shift                  (gold_position[11:3]),
    .probe_position_sign          (gold_position[2]),
    .probe_position_nan           (gold_position[1]),
    .probe_position_infinity      (gold_position[0]),
    .probe_fraction               (gold_normal[36:14]),
    .probe_guard                  (gold_normal[13]),
    .probe_sticky                 (gold_normal[12]),
    .probe_exponent               (gold_normal[11:3]),
    .probe_normal_sign            (gold_normal[2]),
    .probe_normal_nan             (gold_normal[1]),
    .probe_normal_infinity        (gold_normal[0])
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
    .cut_magnitude            (magnitude),
    .cut_magnitude_sign       (magnitude_sign),
    .cut_magnitude_nan        (magnitude_nan),
    .cut_magnitude_infinity   (magnitude_infinity),
    .refill_out               (gate_refill),
    .egr_data                 (gate_egress),
    .scan_out                 (gate_scan),
    .probe_position_magnitude (gate_position[331:12]),
    .probe_shift              (gate_position[11:3]),
    .probe_position_sign      (gate_position[2]),
    .probe_position_nan       (gate_position[1]),
    .probe_position_infinity  (gate_position[0]),
    .probe_fraction           (gate_normal[36:14]),
    .probe_guard              (gate_normal[13]),
    .probe_sticky             (gate_normal[12]),
    .probe_exponent           (gate_normal[11:3]),
    .probe_normal_sign        (gate_normal[2]),
    .probe_normal_nan         (gate_normal[1]),
    .probe_normal_infinity    (gate_normal[0])
  );

  // Mark a valid result in the egress register since the last reset
  always_ff @(posedge clk) begin
    if (reset)
      result_loaded <= 1'b0;
    else if (normal_valid & ~stall)
      result_loaded <= 1'b1;
  end

  // Compare egr_data only once it holds a result
  // The stages in front of the egress register agree whenever their valid bit
  // is set, which makes the comparison inductive.
  assign same = (gold_refill == gate_refill) & (gold_scan == gate_scan)
                & (~result_loaded | (gold_egress == gate_egress))
                & (~position_valid | (gold_position == gate_position))
                & (~normal_valid | (gold_normal == gate_normal));

  assign differs = ~same;

endmodule
