// Loop stage E4: the cumulative point moves by n, the bitmap shifts down by n and the records count down.
// A record whose counter is below n has its end behind the new point, so it completes and is freed; the
// others fall by n. For any header but an in-order one n is zero and nothing changes.

module rxv_slice_advance
  import rxv_pkg::*;
#(
  parameter int WINDOW_BITS = $clog2(WINDOW)
) (
  input  logic [WINDOW-1:0]    bitmap,
  input  logic [WINDOW_BITS:0] advance,
  input  logic [23:0]          expected,
  input  logic [RECORDS-1:0]   record_valid,
  input  logic [7:0]           record_count [RECORDS],
  output logic [WINDOW-1:0]    shifted,
  output logic [23:0]          expected_next,
  output logic [RECORDS-1:0]   record_valid_next,
  output logic [7:0]           record_count_next [RECORDS],
  output logic [RECORDS-1:0]   completes,
  output logic [7:0]           completed_count [RECORDS]
);

  // Window shift and new point
  assign shifted = bitmap >> advance;
  assign expected_next = expected + 24'(advance);

  // Records
  always_comb begin
    for (int record = 0; record < RECORDS; record++) begin
      completes[record] = record_valid[record] & ((WINDOW_BITS + 1)'(record_count[record]) < advance);
      record_valid_next[record] = record_valid[record] & ~completes[record];
      record_count_next[record] = record_count[record] - 8'(advance);
      completed_count[record] = completes[record] ? record_count[record] : 8'd0;
    end
  end

endmodule
