// Ingress queue slice of one link

module rre_link_queue
  import rre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    stall,
  input  logic                    scan_en,
  input  logic [ELEMENT_BITS-1:0] ingress_data,
  input  logic                    write_valid,
  input  logic                    read,
  input  logic                    operand_load,
  output logic [ELEMENT_BITS-1:0] operand
);

  logic [ELEMENT_BITS-1:0]     first_capture;
  logic [ELEMENT_BITS-1:0]     second_capture;
  logic                        write_command;
  logic [QUEUE_INDEX_BITS-1:0] write_pointer;
  logic [QUEUE_INDEX_BITS-1:0] read_pointer;
  logic [ELEMENT_BITS-1:0]     entry [CREDITS];
  logic                        second_capture_clk;
  logic                        write_pointer_clk;
  logic                        read_pointer_clk;
  logic                        operand_clk;

  // Capture every cycle
  always_ff @(posedge clk) begin
    first_capture <= ingress_data;
  end

  // Register the write command
  always_ff @(posedge clk) begin
    if (reset) begin
      write_command <= 1'b0;
    end else begin
      write_command <= write_valid;
    end
  end

  // Capture again for a write
  rre_clock_gate u_second_capture_gate (
    .clk        (clk),
    .enable     (write_valid | reset),
    .test_enable(scan_en),
    .clk_gated  (second_capture_clk)
  );

  always_ff @(posedge second_capture_clk) begin
    second_capture <= first_capture;
  end

  // Write the entry at the pointer
  for (genvar index = 0; index < CREDITS; index++) begin : queue_entry
    logic [ELEMENT_BITS-1:0] stored;
    logic                    entry_clk;

    rre_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((write_command & (write_pointer == QUEUE_INDEX_BITS'(index))) | reset),
      .test_enable(scan_en),
      .clk_gated  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= second_capture;
    end

    assign entry[index] = stored;
  end

  // Advance the write pointer
  rre_clock_gate u_write_pointer_gate (
    .clk        (clk),
    .enable     (write_command | reset),
    .test_enable(scan_en),
    .clk_gated  (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Advance the read pointer
  rre_clock_gate u_read_pointer_gate (
    .clk        (clk),
    .enable     ((read & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Read the operand
  // A discard frees its entry but leaves the operand register as it is.
  rre_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     ((operand_load & ~stall) | reset),
    .test_enable(scan_en),
    .clk_gated  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= entry[read_pointer];
  end

endmodule
