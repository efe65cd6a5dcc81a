// Compute reset and link quiet time

module rre_reset
  import rre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic tile_reset_n,
  output logic reset,
  output logic links_active
);

  localparam int QUIET_BITS = $clog2(LINK_QUIET_EDGE);

  logic                  released;
  logic [QUIET_BITS-1:0] quiet_count;

  // Synchronize rst_n
  rre_sync sync_reset (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (released)
  );

  // Broadcast to the tiles
  always_ff @(posedge clk) begin
    tile_reset_n <= released;
  end

  // Mirror the tiles' own reset register
  always_ff @(posedge clk) begin
    reset <= ~tile_reset_n;
  end

  // Count the quiet time
  // The counter leaves reset at edge 5 and holds n - 4 after edge n. It holds
  // LINK_QUIET_EDGE - 5 after edge 15, which loads links_active at edge 16,
  // and the links are first sampled at edge 17.
  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      links_active <= 1'b0;
    end else if (!links_active) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == QUIET_BITS'(LINK_QUIET_EDGE - 5)) begin
        links_active <= 1'b1;
      end
    end
  end

endmodule
