// Brent-Kung adder

module rre_brent_kung_adder #(
  parameter int WIDTH = 320
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate [2*LEVELS];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Form bit generate and propagate
  assign bit_propagate = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = bit_propagate;

  // Sweep up in spans of 2^level
  for (genvar level = 0; level < LEVELS; level++) begin : up
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if ((position + 1) % (2 * SPAN) == 0) begin : black
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-SPAN]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
      end else begin : wire_through
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // Fill the remaining prefixes
  for (genvar step = 0; step < LEVELS - 1; step++) begin : down
    localparam int LEVEL = LEVELS - 2 - step;
    localparam int SPAN = 1 << LEVEL;
    localparam int STAGE = LEVELS + step;
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if ((position + 1) % (2 * SPAN) == SPAN && position + 1 > 2 * SPAN) begin : gray
        assign group_generate[STAGE+1][position] = group_generate[STAGE][position] | (group_propagate[LEVELS][position] & group_generate[STAGE][position-SPAN]);
      end else begin : wire_through
        assign group_generate[STAGE+1][position] = group_generate[STAGE][position];
      end
    end
  end

  // Add the carries
  assign carry = {group_generate[2*LEVELS-1][WIDTH-2:0], 1'b0};
  assign sum = bit_propagate ^ carry;

endmodule
