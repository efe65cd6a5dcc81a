// Han-Carlson adder

module rre_han_carlson_adder #(
  parameter int WIDTH = 320
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate [LEVELS+2];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // Form bit generate and propagate
  assign bit_propagate = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = bit_propagate;

  // Merge odd positions 2^level apart
  for (genvar level = 0; level < LEVELS; level++) begin : odd
    localparam int DISTANCE = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : node
      if (position % 2 == 1 && position >= DISTANCE) begin : black
        assign group_generate[level+1][position] = group_generate[level][position] | (group_propagate[level][position] & group_generate[level][position-DISTANCE]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-DISTANCE];
      end else begin : wire_through
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  // Extend to the even positions
  for (genvar position = 0; position < WIDTH; position++) begin : even
    if (position % 2 == 0 && position > 0) begin : gray
      assign group_generate[LEVELS+1][position] = group_generate[LEVELS][position] | (group_propagate[LEVELS][position] & group_generate[LEVELS][position-1]);
    end else begin : wire_through
      assign group_generate[LEVELS+1][position] = group_generate[LEVELS][position];
    end
  end

  // Add the carries
  assign carry = {group_generate[LEVELS+1][WIDTH-2:0], 1'b0};
  assign sum = bit_propagate ^ carry;

endmodule
