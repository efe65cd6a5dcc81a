// Ingress link control

module rre_ingress_link
  import rre_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 links_active,
  input  logic                 ing_valid,
  input  logic [HEAD_BITS-1:0] ing_head,
  output logic                 ing_credit,
  output logic                 write_valid,
  output logic                 overrun,
  output logic                 queue_ready,
  output logic [HEAD_BITS-1:0] queue_head,
  output logic [SLOTS-1:0]     queue_hit,
  input  logic                 queue_take,
  input  logic                 tile_read
);

  localparam int POINTER_BITS = QUEUE_INDEX_BITS + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0]      outstanding;
  logic [CREDIT_BITS-1:0]      pending;
  logic                        accept;
  logic                        credit_next;
  logic [HEAD_BITS-1:0]        head_capture;
  logic [HEAD_BITS-1:0]        entry [CREDITS];
  logic [SLOTS-1:0]            entry_hit [CREDITS];
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;

  // Accept a flit only against a credit
  assign accept = links_active & ing_valid & (outstanding != '0);
  assign overrun = links_active & ing_valid & (outstanding == '0);

  // Capture the header
  always_ff @(posedge clk) begin
    head_capture <= ing_head;
  end

  // Issue the write command
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // Count the router's credits
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_BITS'(ing_credit) - CREDIT_BITS'(accept);
    end
  end

  // Write the header queue
  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_pointer[QUEUE_INDEX_BITS-1:0]] <= head_capture;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign queue_ready = write_pointer != read_pointer;
  assign queue_head = entry[read_pointer[QUEUE_INDEX_BITS-1:0]];

  // Decode the slot of every entry ahead of the read
  // The scheduler compares heads by these one-hot slots, which keeps the
  // decode off its path. An illegal slot has none.
  always_comb begin
    for (int index = 0; index < CREDITS; index++) begin
      for (int s = 0; s < SLOTS; s++) begin
        entry_hit[index][s] = entry[index][HEAD_BITS-2 -: SLOT_BITS] == SLOT_BITS'(s);
      end
    end
  end

  assign queue_hit = entry_hit[read_pointer[QUEUE_INDEX_BITS-1:0]];

  // Return credits one a cycle
  // A credit goes back in the cycle after the tiles read the entry and not
  // when the scheduler takes the header, because the tiles free the entry
  // only at the read.
  assign credit_next = links_active & ((pending != '0) | tile_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= CREDIT_BITS'(CREDITS);
      ing_credit <= 1'b0;
    end else begin
      pending <= pending + CREDIT_BITS'(tile_read) - CREDIT_BITS'(credit_next);
      ing_credit <= credit_next;
    end
  end

endmodule
