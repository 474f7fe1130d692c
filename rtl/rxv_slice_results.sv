// Result buffers of the slice and their admission credits.
// The loop cannot stop, so each operation takes one credit of every stream when it is read, and gives
// it back either when its result leaves the buffer or, for a stream on which it has no result, when it
// passes that stream's push stage. An operation is read only while every stream has a credit left.

module rxv_slice_results
  import rxv_pkg::*;
#(
  parameter int DMA_WIDTH = HDR_USED_BITS + 1,
  parameter int ACK_WIDTH = 115,
  parameter int CPL_WIDTH = 38,
  parameter int DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           port_rst_n,
  input  logic                 test_mode,
  input  logic                 reserve,
  output logic                 credit_available,
  output logic                 empty,
  input  logic                 dma_push,
  input  logic                 dma_release,
  input  logic [DMA_WIDTH-1:0] dma_word,
  input  logic                 ack_push,
  input  logic                 ack_release,
  input  logic [ACK_WIDTH-1:0] ack_word,
  input  logic                 cpl_push,
  input  logic                 cpl_release,
  input  logic [CPL_WIDTH-1:0] cpl_word,
  output logic                 res_dma_valid,
  output logic [127:0]         res_dma_data,
  input  logic                 res_dma_ready,
  output logic                 res_ack_valid,
  output logic [127:0]         res_ack_data,
  input  logic                 res_ack_ready,
  output logic                 res_cpl_valid,
  output logic [63:0]          res_cpl_data,
  input  logic                 res_cpl_ready
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(DEPTH);

  logic [DMA_WIDTH-1:0]   dma_out;
  logic [ACK_WIDTH-1:0]   ack_out;
  logic [CPL_WIDTH-1:0]   cpl_out;
  logic [2:0]             taken;
  logic [2:0]             released;
  logic [2:0]             stream_empty;
  logic [CREDIT_BITS-1:0] credit [3];
  logic [2:0]             credit_left;

  // Buffers
  rxv_slice_fifo #(
    .WIDTH (DMA_WIDTH),
    .DEPTH (DEPTH)
  ) u_dma_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n[0]),
    .test_mode  (test_mode),
    .push_valid (dma_push),
    .push_data  (dma_word),
    .out_valid  (res_dma_valid),
    .out_data   (dma_out),
    .out_ready  (res_dma_ready),
    .taken      (taken[0]),
    .empty      (stream_empty[0])
  );

  rxv_slice_fifo #(
    .WIDTH (ACK_WIDTH),
    .DEPTH (DEPTH)
  ) u_ack_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n[1]),
    .test_mode  (test_mode),
    .push_valid (ack_push),
    .push_data  (ack_word),
    .out_valid  (res_ack_valid),
    .out_data   (ack_out),
    .out_ready  (res_ack_ready),
    .taken      (taken[1]),
    .empty      (stream_empty[1])
  );

  rxv_slice_fifo #(
    .WIDTH (CPL_WIDTH),
    .DEPTH (DEPTH)
  ) u_cpl_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n[2]),
    .test_mode  (test_mode),
    .push_valid (cpl_push),
    .push_data  (cpl_word),
    .out_valid  (res_cpl_valid),
    .out_data   (cpl_out),
    .out_ready  (res_cpl_ready),
    .taken      (taken[2]),
    .empty      (stream_empty[2])
  );

  // Port words; the completion mark stays in bit 127, the status is success and reserved bits are zero
  always_comb begin
    res_dma_data = '0;
    res_dma_data[HDR_USED_BITS-1:0] = dma_out[HDR_USED_BITS-1:0];
    res_dma_data[DMA_COMPLETION_FOLLOWS] = dma_out[DMA_WIDTH-1];
  end

  assign res_ack_data = {{(128 - ACK_WIDTH){1'b0}}, ack_out};
  always_comb begin
    res_cpl_data = '0;
    res_cpl_data[CPL_QPN_LSB +: 11] = cpl_out[10:0];
    res_cpl_data[CPL_COUNT_LSB +: 3] = cpl_out[13:11];
    res_cpl_data[CPL_LAST_PSN_LSB +: 24] = cpl_out[37:14];
  end

  // Credits
  assign released = {cpl_release, ack_release, dma_release};

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 3; stream++) begin
      if (!rst_n) begin
        credit[stream] <= FULL_CREDIT;
      end else begin
        credit[stream] <= credit[stream] - CREDIT_BITS'(reserve)
                          + CREDIT_BITS'(taken[stream]) + CREDIT_BITS'(released[stream]);
      end
    end
  end

  for (genvar stream = 0; stream < 3; stream++) begin : g_credit_left
    assign credit_left[stream] = (credit[stream] != '0);
  end

  assign credit_available = &credit_left;
  assign empty = &stream_empty;

endmodule
