// Loop stage E2: classification of a header against its QP word, bit d set, H raised, record taken.
// The offset d = P - E decides between in order, out of order, duplicate, behind and beyond; a new
// out-of-order end takes the lowest free record or is refused when all four are in use. A setup entry
// replaces the word, and for a setup or an invalid QP the bitmap and records read from the SRAMs are
// cleared here, so nothing unswept travels further down the loop.

module rxv_slice_classify
  import rxv_pkg::*;
(
  input  logic               setup,
  input  logic [23:0]        psn,
  input  logic               last,
  input  logic [WINDOW-1:0]  bitmap,
  input  logic [23:0]        expected,
  input  logic [23:0]        highest,
  input  logic               qp_valid,
  input  logic [RECORDS-1:0] record_valid,
  input  logic [7:0]         record_count [RECORDS],
  output logic [WINDOW-1:0]  bitmap_next,
  output logic [23:0]        expected_next,
  output logic [23:0]        highest_next,
  output logic               qp_valid_next,
  output logic [RECORDS-1:0] record_valid_next,
  output logic [7:0]         record_count_next [RECORDS],
  output logic               placed,
  output logic               in_order,
  output logic               write,
  output logic [1:0]         kind,
  output logic [1:0]         syndrome
);

  localparam int WINDOW_BITS = $clog2(WINDOW);

  logic               invalid;
  logic [23:0]        distance;
  // Of H - E only the sign and the offset inside the window are used.
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0]        highest_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic               at_point;
  logic               behind;
  logic               in_window;
  logic               received;
  logic               records_full;
  logic               refused;
  logic               new_unless_received;
  logic               raise_highest;
  logic               take_record;
  logic [RECORDS-1:0] free_record;
  logic [WINDOW-1:0]  set_bit;

  // Offset from the cumulative point
  assign distance = psn - expected;
  assign highest_distance = highest - expected;
  assign at_point = (distance == '0);
  assign behind = distance[23];
  assign in_window = (distance[23:WINDOW_BITS] == '0);
  assign received = bitmap[distance[WINDOW_BITS-1:0]];
  assign records_full = &record_valid;

  // Classes
  assign invalid = ~setup & ~qp_valid;
  assign in_order = ~setup & qp_valid & at_point;
  assign refused = ~setup & qp_valid & in_window & ~at_point & ~received & last & records_full;
  assign placed = in_order | (~setup & qp_valid & in_window & ~at_point & ~received & ~refused);

  // New unless bit d is already set. Setting an already set bit changes nothing, and H never rises for a
  // received PSN, so bit d and H take this early term instead of waiting for the bit select.
  assign new_unless_received = ~setup & qp_valid & in_window & (at_point | ~(last & records_full));
  assign write = setup | placed;

  always_comb begin
    kind = KIND_ACK;
    syndrome = SYNDROME_NONE;
    if (invalid) begin
      kind = KIND_NAK;
      syndrome = SYNDROME_INVALID_QP;
    end else if (refused) begin
      kind = KIND_NAK;
      syndrome = SYNDROME_RESOURCE;
    end else if (~behind & ~in_window) begin
      kind = KIND_NAK;
      syndrome = SYNDROME_SEQUENCE;
    end else if (behind | (~at_point & received)) begin
      kind = KIND_DUPLICATE;
    end
  end

  // H is compared against E before the point moves. H never lies more than one PSN behind E, and a new
  // header lies inside the window, so the offsets inside the window decide.
  assign raise_highest = highest_distance[23] | (distance[WINDOW_BITS-1:0] > highest_distance[WINDOW_BITS-1:0]);

  // Lowest free record
  always_comb begin
    free_record = '0;
    for (int record = RECORDS - 1; record >= 0; record--) begin
      if (!record_valid[record]) begin
        free_record = '0;
        free_record[record] = 1'b1;
      end
    end
  end

  assign take_record = placed & ~at_point & last;

  // Bit d
  assign set_bit = new_unless_received ? (WINDOW'(1) << distance[WINDOW_BITS-1:0]) : '0;

  // Next word
  always_comb begin
    bitmap_next = bitmap | set_bit;
    expected_next = expected;
    highest_next = (new_unless_received & raise_highest) ? psn : highest;
    qp_valid_next = qp_valid;
    record_valid_next = record_valid | (take_record ? free_record : '0);
    // A free record's counter means nothing, so every free record takes d and only the valid bit waits
    // for the decision.
    for (int record = 0; record < RECORDS; record++) begin
      record_count_next[record] = record_valid[record] ? record_count[record] : 8'(distance[WINDOW_BITS-1:0]);
    end
    if (setup) begin
      bitmap_next = '0;
      expected_next = psn;
      highest_next = psn - 1'b1;
      qp_valid_next = 1'b1;
      record_valid_next = '0;
      for (int record = 0; record < RECORDS; record++) begin
        record_count_next[record] = '0;
      end
    end else if (!qp_valid) begin
      // The NAK for an invalid QP carries no state: E = 0 and H just behind it give zero fields.
      bitmap_next = '0;
      expected_next = '0;
      highest_next = '1;
      record_valid_next = '0;
      for (int record = 0; record < RECORDS; record++) begin
        record_count_next[record] = '0;
      end
    end
  end

endmodule
