// AHB-Lite register bridge

module rre_ahb_bridge
  import rre_pkg::*;
(
  // Fabric domain
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  // Compute domain
  input  logic        clk,
  input  logic        compute_reset,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_word,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        error_summary
);

  logic        hresetn_sync;
  logic        fabric_reset;
  logic        ready;
  logic        ready_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request;
  logic        request_sync;
  logic        error_sync;
  logic        irq_q;
  logic [31:0] response_data;

  // Fabric reset
  rre_sync u_sync_hresetn (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (hresetn_sync)
  );

  assign fabric_reset = ~hresetn_sync;

  // Crossings into hclk
  rre_sync u_sync_ready (
    .clk      (hclk),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  rre_sync u_sync_acknowledge (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  rre_sync u_sync_error (
    .clk      (hclk),
    .data_in  (error_summary),
    .data_out (error_sync)
  );

  // Crossing into clk
  rre_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Fabric side
  rre_ahb_slave u_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .fabric_reset     (fabric_reset),
    .hsel             (hsel),
    .haddr            (haddr[11:0]),
    .htrans_active    (htrans[1]),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hready           (hready),
    .hwdata           (hwdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .ready_sync       (ready_sync),
    .acknowledge_sync (acknowledge_sync),
    .request          (request),
    .request_write    (reg_write),
    .request_word     (reg_word),
    .request_data     (reg_write_data),
    .response_data    (response_data)
  );

  // Compute side
  rre_bridge_compute u_compute (
    .clk           (clk),
    .compute_reset (compute_reset),
    .request_sync  (request_sync),
    .ready         (ready),
    .acknowledge   (acknowledge),
    .reg_request   (reg_request),
    .reg_read_data (reg_read_data),
    .response_data (response_data)
  );

  // Interrupt
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= error_sync;
    end
  end

  assign irq = irq_q;

endmodule
