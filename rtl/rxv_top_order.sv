// Completion ordering at the east edge.
// A slice marks the placement of every header that also completes messages (bit 127 inside the block),
// and hands over each completion after that placement. Each slice's completions and marked placements
// therefore pair up in order, so the completion waiting in the final merge's output register may leave
// once its slice has a marked placement taken at the dma pins that no completion has used yet.

module rxv_top_order
  import rxv_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       placement_valid,
  input  logic       placement_ready,
  input  logic       placement_marked,
  input  logic [1:0] placement_source,
  input  logic       in_valid,
  input  logic [1:0] in_source,
  output logic       in_ready,
  output logic       out_valid,
  input  logic       out_ready,
  output logic       busy
);

  // The count of a slice is bounded by the completions in flight between the slice and the pins, which
  // the slice's completion buffer and the merge stages hold to well under 32.
  localparam int COUNT_BITS = 5;

  logic                  marked_taken;
  logic [1:0]            taken_source;
  logic [COUNT_BITS-1:0] released [SLICES];
  logic                  released_here;
  logic                  leaving;

  assign busy = marked_taken;

  // Marked placement taken at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_taken <= 1'b0;
    end else begin
      marked_taken <= placement_valid & placement_ready & placement_marked;
    end
  end

  always_ff @(posedge clk) begin
    taken_source <= placement_source;
  end

  // Release check
  assign released_here = released[in_source] != '0;
  assign out_valid = in_valid & released_here;
  assign in_ready = out_ready & released_here;
  assign leaving = in_valid & released_here & out_ready;

  // Released counts
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        released[s] <= '0;
      end else if (marked_taken && taken_source == s[1:0] && !(leaving && in_source == s[1:0])) begin
        released[s] <= released[s] + 1'b1;
      end else if (!(marked_taken && taken_source == s[1:0]) && leaving && in_source == s[1:0]) begin
        released[s] <= released[s] - 1'b1;
      end
    end
  end

endmodule
