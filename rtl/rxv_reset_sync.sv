// Reset synchronizer, assertion and release both on clock edges

module rxv_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first;
  logic sync_second;

  // No asynchronous clear here: an asynchronous assertion reaching synchronously reset flops could
  // clear some bits of a result and not its valid, so the assertion is taken on an edge as well.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  // Scan drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n : sync_second;

endmodule
