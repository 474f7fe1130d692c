// Slice front: one entry register, the read issue decision and the sleep handshake.
// The entry is read into the loop at a read slot when no operation on its local QP is still in the loop
// and every result stream has a credit. hdr_ready is registered and only offered while the entry
// register will be empty, so the front never holds more than one entry and runs them in queue order.

module rxv_slice_front
  import rxv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   test_mode,
  input  logic                   hdr_valid,
  input  logic [HDR_COMMAND:0]   hdr_data,
  output logic                   hdr_ready,
  input  logic                   read_slot,
  input  logic                   credit_available,
  input  logic [2:0]             loop_valid,
  input  logic [8:0]             loop_qp [3],
  input  logic                   loop_empty,
  input  logic                   results_empty,
  input  logic                   sweep_done,
  input  logic                   sleep_req,
  output logic                   sleep_ack,
  output logic                   issue,
  output logic [HDR_COMMAND:0]   entry
);

  logic       ready;
  logic       accept;
  logic       entry_valid;
  logic       entry_valid_next;
  logic [8:0] entry_qp;
  logic [2:0] same_qp;
  logic       entry_clk;

  assign hdr_ready = ready & port_rst_n;
  assign accept = hdr_valid & hdr_ready;

  // Same-QP wait
  // At a read slot only E1, E3 and E5 can hold an operation, because reads are two cycles apart and an
  // operation leaves E6 with its odd write-back, so these three compares cover every operation in the loop.
  assign entry_qp = entry[HDR_QPN_LSB + 2 +: 9];

  for (genvar stage = 0; stage < 3; stage++) begin : g_same_qp
    assign same_qp[stage] = loop_valid[stage] & (loop_qp[stage] == entry_qp);
  end

  // Read issue
  assign issue = read_slot & entry_valid & ~(|same_qp) & credit_available;
  assign entry_valid_next = (entry_valid & ~issue) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      ready <= sweep_done & ~sleep_req & ~entry_valid_next;
    end
  end

  // Entry register, loaded on every cycle that offers hdr_ready
  rxv_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (ready),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= hdr_data;
  end

  // Sleep handshake
  // The acknowledge waits for a cycle with hdr_ready already low, so no header can arrive with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_ack <= 1'b0;
    end else begin
      sleep_ack <= sleep_req & ~ready & sweep_done & ~entry_valid & loop_empty & results_empty;
    end
  end

endmodule
