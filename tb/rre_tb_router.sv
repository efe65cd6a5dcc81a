// Ingress router model

`timescale 1ns/1ps

module rre_tb_router #(
  parameter int LINK = 0,
  parameter int CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         pause,
  output logic         link_valid,
  output logic [9:0]   link_head,
  output logic [511:0] link_data,
  input  logic         link_credit,
  output int           sent_tag,
  output logic         sent_final,
  output logic         starved,
  output int           credits
);

  typedef struct {
    logic         uncredited;
    logic         final_flit;
    int           tag;
    logic [9:0]   head;
    logic [511:0] data;
  } flit_t;

  flit_t flits [$];
  logic  sent_since_reset = 1'b0;
  int    available;
  logic  send;

  initial begin
    link_valid = 1'b0;
    link_head = '0;
    link_data = '0;
    sent_tag = -1;
    sent_final = 1'b0;
    starved = 1'b0;
    credits = 0;
  end

  function automatic int queued();
    return flits.size();
  endfunction

  task automatic push(input logic [9:0] head, input logic [511:0] data, input int tag, input logic final_flit);
    flits.push_back('{uncredited: 1'b0, final_flit: final_flit, tag: tag, head: head, data: data});
  endtask

  // A flit that the router sends only while it holds no credit
  task automatic push_uncredited(input logic [9:0] head, input logic [511:0] data);
    flits.push_back('{uncredited: 1'b1, final_flit: 1'b0, tag: -1, head: head, data: data});
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      flits.delete();
      credits <= 0;
      link_valid <= 1'b0;
      sent_final <= 1'b0;
      starved <= 1'b0;
      sent_since_reset <= 1'b0;
    end else begin
      // Count the returned credit
      available = credits + int'(link_credit);
      if (available > CREDITS) begin
        $display("BENCH FAIL at cycle %0d: link %0d router holds %0d credits, more than %0d", cycle, LINK, available, CREDITS);
        $finish;
      end

      // Choose the next flit
      send = 1'b0;
      if (flits.size() > 0 && !pause) begin
        if (flits[0].uncredited) send = available == 0;
        else send = available > 0;
      end
      starved <= sent_since_reset && flits.size() > 0 && !pause && !flits[0].uncredited && !send;

      link_valid <= send;
      if (send) begin
        link_head <= flits[0].head;
        link_data <= flits[0].data;
        sent_tag <= flits[0].tag;
        sent_final <= flits[0].final_flit;
        sent_since_reset <= 1'b1;
        if (!flits[0].uncredited) available = available - 1;
        void'(flits.pop_front());
      end
      credits <= available;
    end
  end

endmodule
