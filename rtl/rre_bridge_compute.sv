// Register bridge, compute half

module rre_bridge_compute (
  input  logic        clk,
  input  logic        compute_reset,
  input  logic        request_sync,
  output logic        ready,
  output logic        acknowledge,
  output logic        reg_request,
  input  logic [31:0] reg_read_data,
  output logic [31:0] response_data
);

  logic        ready_q;
  logic        acknowledge_q;
  logic [31:0] response_data_q;

  // Perform each request once
  assign reg_request = ready_q & request_sync & ~acknowledge_q & ~compute_reset;

  // Step the handshake. Ready rises only while the request is low, so that a
  // request raised before a compute reset is never performed after it.
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      ready_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (!request_sync) begin
        ready_q <= 1'b1;
      end
      if (reg_request) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Hold the response without a reset, so that a compute reset cannot change
  // it while the acknowledge of a read is still crossing to hclk.
  always_ff @(posedge clk) begin
    if (reg_request) begin
      response_data_q <= reg_read_data;
    end
  end

  // Outputs
  assign ready = ready_q;
  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;

endmodule
