// Reduction engine top level

module rre_top
  import rre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [31:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   irq,
  input  logic                   ing0_valid,
  input  logic                   ing1_valid,
  input  logic                   ing2_valid,
  input  logic                   ing3_valid,
  input  logic [HEAD_BITS-1:0]   ing0_head,
  input  logic [HEAD_BITS-1:0]   ing1_head,
  input  logic [HEAD_BITS-1:0]   ing2_head,
  input  logic [HEAD_BITS-1:0]   ing3_head,
  input  logic [FLIT_BITS-1:0]   ing0_data,
  input  logic [FLIT_BITS-1:0]   ing1_data,
  input  logic [FLIT_BITS-1:0]   ing2_data,
  input  logic [FLIT_BITS-1:0]   ing3_data,
  output logic                   ing0_credit,
  output logic                   ing1_credit,
  output logic                   ing2_credit,
  output logic                   ing3_credit,
  output logic                   egr_valid,
  output logic [SLOT_BITS:0]     egr_head,
  output logic [FLIT_BITS-1:0]   egr_data,
  input  logic                   egr_credit,
  input  logic [REFILL_BITS-1:0] refill_in,
  output logic [REFILL_BITS-1:0] refill_out,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]      scan_out
);

  localparam int TILE_SCAN_BITS = LANES * TILE_CHAINS;

  logic                  tile_reset_n;
  logic                  reset;
  logic                  links_active;
  logic                  pipeline_clk;

  logic [LINKS-1:0]      ing_valid;
  logic [HEAD_BITS-1:0]  ing_head [LINKS];
  logic [LINKS-1:0]      ing_credit;
  logic [LINKS-1:0]      write_valid;
  logic [LINKS-1:0]      overrun;
  logic [LINKS-1:0]      queue_ready;
  logic [HEAD_BITS-1:0]  queue_head [LINKS];
  logic [SLOTS-1:0]      queue_hit [LINKS];
  logic [LINKS-1:0]      queue_take;
  logic [LINKS-1:0]      tile_read;

  logic                  illegal_slot;
  logic                  disarmed_slot;
  logic [LINKS-1:0]      issue_valid;
  logic [SLOT_BITS-1:0]  issue_slot;
  logic                  issue_discard;
  logic [LINKS-1:0]      issue_last;
  logic [RANK_BITS-1:0]  issue_rank [LINKS];
  logic                  issue_abort;
  logic [COUNT_BITS-1:0] issue_expect;

  logic                  complete;
  logic                  complete_error;
  logic                  completion_error;
  logic [SLOTS-1:0]      slot_busy;
  logic [SLOTS-1:0]      slot_disarmed;
  logic [COUNT_BITS-1:0] slot_count [SLOTS];
  logic [COUNT_BITS-1:0] slot_expected [SLOTS];
  logic [COUNT_BITS-1:0] slot_expect [SLOTS];
  logic [SLOTS-1:0]      control_write;
  logic [1:0]            control_data;

  logic                  stall;
  logic                  stall_local;

  logic                  reg_request;
  logic                  reg_write;
  logic [9:0]            reg_word;
  logic [31:0]           reg_write_data;
  logic [31:0]           reg_read_data;
  logic                  error_summary;

  // Compute reset
  rre_reset reset_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile_reset_n (tile_reset_n),
    .reset        (reset),
    .links_active (links_active)
  );

  // Gate the stalled pipeline
  rre_clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (!stall_local || reset),
    .test_enable (scan_en),
    .clk_gated   (pipeline_clk)
  );

  // Ingress links
  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_head[0] = ing0_head;
  assign ing_head[1] = ing1_head;
  assign ing_head[2] = ing2_head;
  assign ing_head[3] = ing3_head;
  assign {ing3_credit, ing2_credit, ing1_credit, ing0_credit} = ing_credit;

  for (genvar link = 0; link < LINKS; link++) begin : link_gen
    rre_ingress_link ingress (
      .clk          (clk),
      .reset        (reset),
      .links_active (links_active),
      .ing_valid    (ing_valid[link]),
      .ing_head     (ing_head[link]),
      .ing_credit   (ing_credit[link]),
      .write_valid  (write_valid[link]),
      .overrun      (overrun[link]),
      .queue_ready  (queue_ready[link]),
      .queue_head   (queue_head[link]),
      .queue_hit    (queue_hit[link]),
      .queue_take   (queue_take[link]),
      .tile_read    (tile_read[link])
    );
  end

  // Scheduler
  rre_scheduler scheduler (
    .clk           (clk),
    .pipeline_clk  (pipeline_clk),
    .reset         (reset),
    .stall         (stall_local),
    .queue_ready   (queue_ready),
    .queue_head    (queue_head),
    .queue_hit     (queue_hit),
    .slot_expect   (slot_expect),
    .slot_busy     (slot_busy),
    .control_write (control_write),
    .control_data  (control_data),
    .queue_take    (queue_take),
    .illegal_slot  (illegal_slot),
    .disarmed_slot (disarmed_slot),
    .slot_disarmed (slot_disarmed),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_discard (issue_discard),
    .issue_last    (issue_last),
    .issue_rank    (issue_rank),
    .issue_abort   (issue_abort),
    .issue_expect  (issue_expect)
  );

  // Completion counters
  rre_completion completion (
    .clk              (clk),
    .pipeline_clk     (pipeline_clk),
    .reset            (reset),
    .stall            (stall_local),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_discard    (issue_discard),
    .issue_last       (issue_last),
    .issue_rank       (issue_rank),
    .issue_abort      (issue_abort),
    .issue_expect     (issue_expect),
    .complete         (complete),
    .complete_error   (complete_error),
    .completion_error (completion_error),
    .slot_busy        (slot_busy),
    .slot_count       (slot_count),
    .slot_expected    (slot_expected)
  );

  // Shadow pipeline and egress
  rre_egress egress (
    .clk            (clk),
    .pipeline_clk   (pipeline_clk),
    .reset          (reset),
    .links_active   (links_active),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .complete       (complete),
    .complete_error (complete_error),
    .egr_credit     (egr_credit),
    .stall          (stall),
    .stall_local    (stall_local),
    .tile_read      (tile_read),
    .egr_valid      (egr_valid),
    .egr_head       (egr_head)
  );

  // Register file
  rre_registers registers (
    .clk              (clk),
    .reset            (reset),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_word         (reg_word),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .error_summary    (error_summary),
    .overrun          (overrun),
    .illegal_slot     (illegal_slot),
    .disarmed_slot    (disarmed_slot),
    .completion_error (completion_error),
    .stall            (stall_local),
    .slot_busy        (slot_busy),
    .slot_disarmed    (slot_disarmed),
    .slot_count       (slot_count),
    .slot_expected    (slot_expected),
    .slot_expect      (slot_expect),
    .control_write    (control_write),
    .control_data     (control_data)
  );

  // AHB-Lite register bridge
  rre_ahb_bridge u_ahb_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hmastlock      (hmastlock),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .clk            (clk),
    .compute_reset  (reset),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_word       (reg_word),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .error_summary  (error_summary)
  );

  // Lane tiles
  for (genvar k = 0; k < LANES; k++) begin : u_tile_gen
    rre_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_reset_n),
      .stall          (stall),
      .write_valid    (write_valid),
      .issue_valid    (issue_valid),
      .issue_slot     (issue_slot),
      .issue_complete (complete),
      .issue_discard  (issue_discard),
      .ing0_data      (ing0_data[ELEMENT_BITS*k +: ELEMENT_BITS]),
      .ing1_data      (ing1_data[ELEMENT_BITS*k +: ELEMENT_BITS]),
      .ing2_data      (ing2_data[ELEMENT_BITS*k +: ELEMENT_BITS]),
      .ing3_data      (ing3_data[ELEMENT_BITS*k +: ELEMENT_BITS]),
      .refill_in      (refill_in[REFILL_LANE_BITS*k +: REFILL_LANE_BITS]),
      .refill_out     (refill_out[REFILL_LANE_BITS*k +: REFILL_LANE_BITS]),
      .egr_data       (egr_data[ELEMENT_BITS*k +: ELEMENT_BITS]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TILE_CHAINS*k +: TILE_CHAINS]),
      .scan_out       (scan_out[TILE_CHAINS*k +: TILE_CHAINS])
    );
  end

  // Tie off the strip chains
  // Scan insertion stitches chains 32 and 33 and replaces this tie-off.
  assign scan_out[CHAINS-1:TILE_SCAN_BITS] = '0;

endmodule
