// Core side of the QP setup crossing.
// A request seen through the synchronizer makes the setup pending, and the entry is inserted at the next
// edge at which its queue has room. The acknowledge rises with the insertion and falls with the request.
// A request that falls before the insertion (ring reset) is abandoned, because its hold registers are then
// no longer guaranteed to be stable.

module rxv_hub_setup (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       setup_request,
  input  logic [1:0] target_queue,
  input  logic [3:0] almost_full,
  output logic       setup_pending,
  output logic       setup_pending_next,
  output logic       setup_insert,
  output logic       setup_acknowledge
);

  logic request_sync;
  logic target_full;

  // The synchronizer has no reset, so a request is seen as soon as the core leaves reset.
  rxv_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (setup_request),
    .q     (request_sync)
  );

  // Insertion
  assign target_full = almost_full[target_queue];
  assign setup_insert = setup_pending & request_sync & ~target_full;
  assign setup_pending_next = request_sync & ~setup_acknowledge & (~setup_pending | target_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      setup_acknowledge <= 1'b0;
    end else begin
      setup_pending <= setup_pending_next;
      setup_acknowledge <= setup_insert | (setup_acknowledge & request_sync);
    end
  end

endmodule
