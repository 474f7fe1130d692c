// Slice loop, stages E0 to E7: SRAM read, classify, advance, SACK ranges and write-back.
// An operation is read at an even edge (E0), moves one stage per cycle and is written back at the odd
// edge seven cycles later (E7); the placement leaves at E5, the ACK request and the completion at E7.
// Reads are two cycles apart, so a stage register that loads only behind an operation holds it for two
// cycles: E7 takes the write data and most ACK fields from E5, and E6 registers only what it computes.

module rxv_slice_loop
  import rxv_pkg::*;
#(
  parameter int WINDOW_BITS = $clog2(WINDOW)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Read issue
  input  logic                   issue,
  input  logic [HDR_COMMAND:0]   entry,
  output logic                   read_bank,

  // SRAM words of the read bank, the cycle after the read
  input  logic [WINDOW-1:0]      read_bitmap,
  // The state word's spare bits are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            read_state,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]            read_records,

  // Write-back
  output logic                   write_enable,
  output logic [8:0]             write_qp,
  output logic [WINDOW-1:0]      write_bitmap,
  output logic [63:0]            write_state,
  output logic [63:0]            write_records,

  // Same-QP compare and sleep
  output logic [2:0]             busy_valid,
  output logic [8:0]             busy_qp [3],
  output logic                   empty,

  // Results
  output logic                   dma_push,
  output logic                   dma_release,
  output logic [HDR_USED_BITS:0] dma_word,
  output logic                   ack_push,
  output logic                   ack_release,
  output logic [114:0]           ack_word,
  output logic                   cpl_push,
  output logic                   cpl_release,
  output logic [37:0]            cpl_word
);

  localparam int QP_LSB = HDR_QPN_LSB + 2;
  localparam int RECORD_BITS = 16;

  // Stage valid flags
  logic                       e0_valid;
  logic                       e1_valid;
  logic                       e2_valid;
  logic                       e3_valid;
  logic                       e4_valid;
  logic                       e5_valid;
  logic                       e6_valid;
  logic                       write_pending;

  // E0: read issued
  logic [HDR_COMMAND:0]       e0_entry;

  // E1: SRAM out
  logic [HDR_COMMAND:0]       e1_entry;
  logic [WINDOW-1:0]          e1_bitmap;
  logic [23:0]                e1_expected;
  logic [23:0]                e1_highest;
  logic                       e1_qp_valid;
  logic [RECORDS-1:0]         e1_record_valid;
  logic [7:0]                 e1_record_count [RECORDS];

  // E2: classified
  logic [HDR_USED_BITS-1:0]   e2_header;
  logic [WINDOW-1:0]          e2_bitmap;
  logic [23:0]                e2_expected;
  logic [23:0]                e2_highest;
  logic                       e2_qp_valid;
  logic [RECORDS-1:0]         e2_record_valid;
  logic [7:0]                 e2_record_count [RECORDS];
  logic                       e2_placed;
  logic                       e2_in_order;
  logic                       e2_write;
  logic                       e2_ack_always;
  logic [1:0]                 e2_kind;
  logic [1:0]                 e2_syndrome;

  // E3: advance found
  logic [HDR_USED_BITS-1:0]   e3_header;
  logic [WINDOW-1:0]          e3_bitmap;
  logic [WINDOW_BITS:0]       e3_advance;
  logic [23:0]                e3_expected;
  logic [23:0]                e3_highest;
  logic                       e3_qp_valid;
  logic [RECORDS-1:0]         e3_record_valid;
  logic [7:0]                 e3_record_count [RECORDS];
  logic                       e3_placed;
  logic                       e3_in_order;
  logic                       e3_write;
  logic                       e3_ack_always;
  logic [1:0]                 e3_kind;
  logic [1:0]                 e3_syndrome;

  // E4: shifted and counted down
  logic [HDR_USED_BITS-1:0]   e4_header;
  logic [WINDOW-1:0]          e4_bitmap;
  logic [23:0]                e4_expected;
  logic [23:0]                e4_start;
  logic [23:0]                e4_highest;
  logic                       e4_qp_valid;
  logic [RECORDS-1:0]         e4_record_valid;
  logic [7:0]                 e4_record_count [RECORDS];
  logic [7:0]                 e4_completed_count [RECORDS];
  logic [RECORDS-1:0]         e4_completes;
  logic                       e4_placed;
  logic                       e4_in_order;
  logic                       e4_write;
  logic                       e4_ack_always;
  logic [1:0]                 e4_kind;
  logic [1:0]                 e4_syndrome;

  // E5: write data and ACK fields, held until E7
  logic [10:0]                e5_qpn;
  logic [23:0]                e5_expected;
  logic [23:0]                e5_highest;
  logic                       e5_qp_valid;
  logic [RECORDS-1:0]         e5_record_valid;
  logic [7:0]                 e5_record_count [RECORDS];
  logic [WINDOW-1:0]          e5_bitmap;
  logic [8:0]                 e5_highest_field;
  logic [23:0]                e5_start;
  logic [7:0]                 e5_newest;
  logic [2:0]                 e5_messages;
  logic                       e5_write;
  logic                       e5_ack;
  logic [1:0]                 e5_kind;
  logic [1:0]                 e5_syndrome;

  // E6: last PSN and SACK ranges
  logic [23:0]                e6_last_psn;
  logic [2:0]                 e6_ranges;
  logic [63:0]                e6_sack;

  // Stage logic
  logic [WINDOW-1:0]          classify_bitmap;
  logic [23:0]                classify_expected;
  logic [23:0]                classify_highest;
  logic                       classify_qp_valid;
  logic [RECORDS-1:0]         classify_record_valid;
  logic [7:0]                 classify_record_count [RECORDS];
  logic                       classify_placed;
  logic                       classify_in_order;
  logic                       classify_write;
  logic [1:0]                 classify_kind;
  logic [1:0]                 classify_syndrome;
  logic [WINDOW_BITS:0]       advance;
  logic [WINDOW-1:0]          shifted;
  logic [23:0]                advanced_expected;
  logic [RECORDS-1:0]         advanced_record_valid;
  logic [7:0]                 advanced_record_count [RECORDS];
  logic [7:0]                 completed_count [RECORDS];
  logic [RECORDS-1:0]         completes;
  logic                       own_end;
  logic [2:0]                 messages;
  logic [RECORDS-1:0]         newest_record;
  logic [7:0]                 newest;
  // Only the sign and the offset inside the window are used: H lies at most one PSN behind E.
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0]                highest_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]                 highest_field;

  // Gated clocks of the stage registers
  logic                       e0_clk;
  logic                       e1_clk;
  logic                       e2_clk;
  logic                       e3_clk;
  logic                       e4_clk;
  logic                       e5_clk;
  logic                       e6_clk;

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      e0_valid <= issue;
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
      e5_valid <= e4_valid;
      e6_valid <= e5_valid;
      write_pending <= e5_valid & e5_write;
    end
  end

  assign empty = ~(e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid);

  // Stage clock gates, each open only when the stage before it holds an operation
  rxv_clock_gate u_e0_gate (.clk (clk), .enable (issue), .test_enable (test_mode), .gated_clk (e0_clk));
  rxv_clock_gate u_e1_gate (.clk (clk), .enable (e0_valid), .test_enable (test_mode), .gated_clk (e1_clk));
  rxv_clock_gate u_e2_gate (.clk (clk), .enable (e1_valid), .test_enable (test_mode), .gated_clk (e2_clk));
  rxv_clock_gate u_e3_gate (.clk (clk), .enable (e2_valid), .test_enable (test_mode), .gated_clk (e3_clk));
  rxv_clock_gate u_e4_gate (.clk (clk), .enable (e3_valid), .test_enable (test_mode), .gated_clk (e4_clk));
  rxv_clock_gate u_e5_gate (.clk (clk), .enable (e4_valid), .test_enable (test_mode), .gated_clk (e5_clk));
  rxv_clock_gate u_e6_gate (.clk (clk), .enable (e5_valid), .test_enable (test_mode), .gated_clk (e6_clk));

  // E0: read issue
  always_ff @(posedge e0_clk) begin
    e0_entry <= entry;
  end

  assign read_bank = e0_entry[HDR_QPN_LSB + 10];

  // E1: SRAM out, registered before any logic
  always_ff @(posedge e1_clk) begin
    e1_entry <= e0_entry;
    e1_bitmap <= read_bitmap;
    e1_expected <= read_state[23:0];
    e1_highest <= read_state[47:24];
    e1_qp_valid <= read_state[48];
    for (int record = 0; record < RECORDS; record++) begin
      e1_record_valid[record] <= read_records[RECORD_BITS * record + RECORD_BITS - 1];
      e1_record_count[record] <= read_records[RECORD_BITS * record +: 8];
    end
  end

  // E2: classify
  rxv_slice_classify u_classify (
    .setup             (e1_entry[HDR_COMMAND]),
    .psn               (e1_entry[HDR_PSN_LSB +: 24]),
    .last              (e1_entry[HDR_LAST]),
    .bitmap            (e1_bitmap),
    .expected          (e1_expected),
    .highest           (e1_highest),
    .qp_valid          (e1_qp_valid),
    .record_valid      (e1_record_valid),
    .record_count      (e1_record_count),
    .bitmap_next       (classify_bitmap),
    .expected_next     (classify_expected),
    .highest_next      (classify_highest),
    .qp_valid_next     (classify_qp_valid),
    .record_valid_next (classify_record_valid),
    .record_count_next (classify_record_count),
    .placed            (classify_placed),
    .in_order          (classify_in_order),
    .write             (classify_write),
    .kind              (classify_kind),
    .syndrome          (classify_syndrome)
  );

  always_ff @(posedge e2_clk) begin
    e2_header <= e1_entry[HDR_USED_BITS-1:0];
    e2_bitmap <= classify_bitmap;
    e2_expected <= classify_expected;
    e2_highest <= classify_highest;
    e2_qp_valid <= classify_qp_valid;
    e2_record_valid <= classify_record_valid;
    e2_record_count <= classify_record_count;
    e2_placed <= classify_placed;
    e2_in_order <= classify_in_order;
    e2_write <= classify_write;
    // Every header but an in-order one gets exactly one request; a setup gets none.
    e2_ack_always <= ~e1_entry[HDR_COMMAND] & ~classify_in_order;
    e2_kind <= classify_kind;
    e2_syndrome <= classify_syndrome;
  end

  // E3: find first zero
  rxv_slice_first_zero u_first_zero (
    .bitmap   (e2_bitmap),
    .in_order (e2_in_order),
    .advance  (advance)
  );

  always_ff @(posedge e3_clk) begin
    e3_header <= e2_header;
    e3_bitmap <= e2_bitmap;
    e3_advance <= advance;
    e3_expected <= e2_expected;
    e3_highest <= e2_highest;
    e3_qp_valid <= e2_qp_valid;
    e3_record_valid <= e2_record_valid;
    e3_record_count <= e2_record_count;
    e3_placed <= e2_placed;
    e3_in_order <= e2_in_order;
    e3_write <= e2_write;
    e3_ack_always <= e2_ack_always;
    e3_kind <= e2_kind;
    e3_syndrome <= e2_syndrome;
  end

  // E4: shift, new point and records
  rxv_slice_advance u_advance (
    .bitmap            (e3_bitmap),
    .advance           (e3_advance),
    .expected          (e3_expected),
    .record_valid      (e3_record_valid),
    .record_count      (e3_record_count),
    .shifted           (shifted),
    .expected_next     (advanced_expected),
    .record_valid_next (advanced_record_valid),
    .record_count_next (advanced_record_count),
    .completes         (completes),
    .completed_count   (completed_count)
  );

  always_ff @(posedge e4_clk) begin
    e4_header <= e3_header;
    e4_bitmap <= shifted;
    e4_expected <= advanced_expected;
    e4_start <= e3_expected;
    e4_highest <= e3_highest;
    e4_qp_valid <= e3_qp_valid;
    e4_record_valid <= advanced_record_valid;
    e4_record_count <= advanced_record_count;
    e4_completed_count <= completed_count;
    e4_completes <= completes;
    e4_placed <= e3_placed;
    e4_in_order <= e3_in_order;
    e4_write <= e3_write;
    e4_ack_always <= e3_ack_always;
    e4_kind <= e3_kind;
    e4_syndrome <= e3_syndrome;
  end

  // Placement, marked when the header also completes messages; an in-order end completes without a record
  assign own_end = e4_in_order & e4_header[HDR_LAST];
  assign dma_push = e4_valid & e4_placed;
  assign dma_release = e4_valid & ~e4_placed;
  assign dma_word = {own_end | (|e4_completes), e4_header};

  // E5: highest field, newest completed end, first half of the SACK trees
  assign highest_distance = e4_highest - e4_expected;
  assign highest_field = highest_distance[23] ? 9'd0 : 9'(highest_distance[WINDOW_BITS-1:0]) + 9'd1;

  // Messages completed, up to five with the own end
  always_comb begin
    messages = {2'b00, own_end};
    for (int record = 0; record < RECORDS; record++) begin
      messages = messages + {2'b00, e4_completes[record]};
    end
  end

  // Newest completed end: the record whose counter beats every other one, all compares side by side.
  // Counters of records that did not complete read as zero, and ties go to the lower record.
  always_comb begin
    newest = '0;
    for (int record = 0; record < RECORDS; record++) begin
      newest_record[record] = 1'b1;
      for (int other = 0; other < RECORDS; other++) begin
        if (other < record) begin
          newest_record[record] = newest_record[record] & (e4_completed_count[record] > e4_completed_count[other]);
        end else if (other > record) begin
          newest_record[record] = newest_record[record] & (e4_completed_count[record] >= e4_completed_count[other]);
        end
      end
      newest = newest | ({8{newest_record[record]}} & e4_completed_count[record]);
    end
  end

  always_ff @(posedge e5_clk) begin
    e5_qpn <= e4_header[HDR_QPN_LSB +: 11];
    e5_expected <= e4_expected;
    e5_highest <= e4_highest;
    e5_qp_valid <= e4_qp_valid;
    e5_record_valid <= e4_record_valid;
    e5_record_count <= e4_record_count;
    e5_bitmap <= e4_bitmap;
    e5_highest_field <= highest_field;
    e5_start <= e4_start;
    e5_newest <= newest;
    e5_messages <= messages;
    e5_write <= e4_write;
    e5_ack <= e4_ack_always | (e4_in_order & (e4_header[HDR_ACK_REQ] | (|e4_bitmap)));
    e5_kind <= e4_kind;
    e5_syndrome <= e4_syndrome;
  end

  rxv_slice_sack u_sack (
    .clk         (clk),
    .test_mode   (test_mode),
    .load_groups (e4_valid),
    .load_ranges (e5_valid),
    .bitmap      (e4_bitmap),
    .ranges      (e6_ranges),
    .sack        (e6_sack)
  );

  // E6: last PSN of the newest completed message
  always_ff @(posedge e6_clk) begin
    e6_last_psn <= e5_start + 24'(e5_newest);
  end

  // E7: write-back, ACK request and completion
  // The write flag has a register of its own, because it steers the address of all eight SRAMs.
  assign write_enable = write_pending;
  assign write_qp = e5_qpn[10:2];
  assign write_bitmap = e5_bitmap;
  assign write_state = {15'd0, e5_qp_valid, e5_highest, e5_expected};

  always_comb begin
    write_records = '0;
    for (int record = 0; record < RECORDS; record++) begin
      write_records[RECORD_BITS * record + RECORD_BITS - 1] = e5_record_valid[record];
      write_records[RECORD_BITS * record +: 8] = e5_record_count[record];
    end
  end

  assign ack_push = e6_valid & e5_ack;
  assign ack_release = e6_valid & ~e5_ack;
  always_comb begin
    ack_word = '0;
    ack_word[ACK_QPN_LSB +: 11] = e5_qpn;
    ack_word[ACK_CUMULATIVE_LSB +: 24] = e5_expected;
    ack_word[ACK_KIND_LSB +: 2] = e5_kind;
    ack_word[ACK_SYNDROME_LSB +: 2] = e5_syndrome;
    ack_word[ACK_RANGES_LSB +: 3] = e6_ranges;
    ack_word[ACK_SACK_LSB +: 64] = e6_sack;
    ack_word[ACK_HIGHEST_LSB +: 9] = e5_highest_field;
  end

  assign cpl_push = e6_valid & (e5_messages != 3'd0);
  assign cpl_release = e6_valid & (e5_messages == 3'd0);
  // The status field is always success, so the buffer stores the word without it.
  assign cpl_word = {e6_last_psn, e5_messages, e5_qpn};

  // Same-QP compare: the stages that can hold an operation at a read slot
  assign busy_valid = {e5_valid, e3_valid, e1_valid};
  assign busy_qp[0] = e1_entry[QP_LSB +: 9];
  assign busy_qp[1] = e3_header[QP_LSB +: 9];
  assign busy_qp[2] = e5_qpn[10:2];

endmodule
