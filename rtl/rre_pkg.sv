// Reduction engine sizes

package rre_pkg;

  // Array and link sizes
  localparam int LANES = 16;
  localparam int LINKS = 4;
  localparam int SLOTS = 4;
  localparam int CREDITS = 8;

  // Field widths
  localparam int SLOT_BITS = 3;
  localparam int RANK_BITS = 6;
  localparam int RANKS = 64;
  localparam int HEAD_BITS = 1 + SLOT_BITS + RANK_BITS;
  localparam int ELEMENT_BITS = 32;
  localparam int FLIT_BITS = LANES * ELEMENT_BITS;
  localparam int QUEUE_INDEX_BITS = $clog2(CREDITS);

  // Exact accumulator, least significant bit 2^-149
  localparam int ACC_BITS = 320;

  // Refill bus slice per tile
  localparam int REFILL_LANE_BITS = 36;
  localparam int REFILL_BITS = LANES * REFILL_LANE_BITS;

  // Scan chains: two a tile, then one for each strip clock
  localparam int TILE_CHAINS = 2;
  localparam int CHAINS = LANES * TILE_CHAINS + 2;

  // Expected count of last flags
  localparam int COUNT_BITS = 7;
  localparam int EXPECT_RESET = 64;

  // Egress credits the receiver may hold at the engine
  localparam int EGRESS_CREDIT_BITS = 5;

  // Cycles from the release of rst_n to the first link activity
  localparam int LINK_QUIET_EDGE = 16;

endpackage
