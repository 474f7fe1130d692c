// Reference model of the queue-pair state and the results of one header

module rxv_tb_model;
  import rxv_pkg::*;

  localparam int QPS = 2048;
  localparam logic [23:0] HALF_SPACE = 24'h80_0000;

  // Classes of a header
  localparam int CLASS_IN_ORDER = 0;
  localparam int CLASS_OUT_OF_ORDER = 1;
  localparam int CLASS_REFUSED = 2;
  localparam int CLASS_DUPLICATE = 3;
  localparam int CLASS_BEHIND = 4;
  localparam int CLASS_BEYOND = 5;
  localparam int CLASS_INVALID = 6;
  localparam int CLASSES = 7;

  // Queue-pair state
  bit              qp_valid [QPS];
  bit [23:0]       qp_expected [QPS];
  bit [23:0]       qp_highest [QPS];
  bit [WINDOW-1:0] qp_bitmap [QPS];
  bit              record_used [QPS][RECORDS];
  bit [23:0]       record_distance [QPS][RECORDS];
  bit [23:0]       record_psn [QPS][RECORDS];

  // Results of the last header
  int         result_class;
  bit         result_place;
  bit [127:0] result_dma;
  bit         result_ack;
  bit [127:0] result_ack_data;
  bit [127:0] result_ack_mask;
  bit         result_cpl;
  bit [63:0]  result_cpl_data;

  // Statistics
  int class_count [CLASSES];
  int max_ranges_seen;
  int max_completion_count;

  initial begin
    clear_all();
    foreach (class_count[i])
      class_count[i] = 0;
    max_ranges_seen = 0;
    max_completion_count = 0;
  end

  function automatic string class_name(int value);
    case (value)
      CLASS_IN_ORDER: return "new in order";
      CLASS_OUT_OF_ORDER: return "new out of order";
      CLASS_REFUSED: return "refused";
      CLASS_DUPLICATE: return "duplicate";
      CLASS_BEHIND: return "duplicate behind";
      CLASS_BEYOND: return "beyond window";
      default: return "invalid QP";
    endcase
  endfunction

  // Core reset: every QP invalid
  function automatic void clear_all();
    for (int q = 0; q < QPS; q++) begin
      qp_valid[q] = 1'b0;
      qp_expected[q] = '0;
      qp_highest[q] = '0;
      qp_bitmap[q] = '0;
      for (int r = 0; r < RECORDS; r++) begin
        record_used[q][r] = 1'b0;
        record_distance[q][r] = '0;
        record_psn[q][r] = '0;
      end
    end
  endfunction

  function automatic void setup(int q, bit [23:0] psn);
    qp_valid[q] = 1'b1;
    qp_expected[q] = psn;
    qp_highest[q] = psn - 24'd1;
    qp_bitmap[q] = '0;
    for (int r = 0; r < RECORDS; r++)
      record_used[q][r] = 1'b0;
  endfunction

  function automatic int records_in_use(int q);
    int count = 0;
    for (int r = 0; r < RECORDS; r++)
      count += int'(record_used[q][r]);
    return count;
  endfunction

  // SACK ranges of the bitmap as it stands
  function automatic void sack_ranges(bit [WINDOW-1:0] bitmap, output bit [2:0] count, output bit [63:0] ranges);
    int runs = 0;
    int i = 1;
    int start;
    ranges = '0;
    while (i < WINDOW && runs < 4) begin
      if (bitmap[i]) begin
        start = i;
        while (i + 1 < WINDOW && bitmap[i + 1])
          i++;
        ranges[16 * runs +: 16] = {8'(i), 8'(start)};
        runs++;
      end
      i++;
    end
    count = 3'(runs);
  endfunction

  function automatic bit [127:0] ack_word(int q, bit [1:0] kind, bit [1:0] syndrome);
    bit [127:0] word = '0;
    bit [2:0]   count;
    bit [63:0]  ranges;
    bit [23:0]  highest;
    sack_ranges(qp_bitmap[q], count, ranges);
    highest = qp_highest[q] - qp_expected[q] + 24'd1;
    word[ACK_QPN_LSB +: 11] = 11'(q);
    word[ACK_CUMULATIVE_LSB +: 24] = qp_expected[q];
    word[ACK_KIND_LSB +: 2] = kind;
    word[ACK_SYNDROME_LSB +: 2] = syndrome;
    word[ACK_RANGES_LSB +: 3] = count;
    word[ACK_SACK_LSB +: 64] = ranges;
    word[ACK_HIGHEST_LSB +: 9] = 9'(highest);
    if (int'(count) > max_ranges_seen)
      max_ranges_seen = int'(count);
    if (highest > 24'(WINDOW))
      rxv_tb.fail($sformatf("model: highest offset %0d of QP %0d outside the window", highest, q));
    return word;
  endfunction

  function automatic void raise_highest(int q, bit [23:0] psn);
    bit [23:0] offset = psn - qp_expected[q];
    bit [23:0] highest_offset = qp_highest[q] - qp_expected[q];
    if (offset > highest_offset || highest_offset >= HALF_SPACE)
      qp_highest[q] = psn;
  endfunction

  // Classify one header and update the state
  function automatic void process(bit [127:0] header);
    int        q = int'(header[HDR_QPN_LSB +: 11]);
    bit [23:0] psn = header[HDR_PSN_LSB +: 24];
    bit        last = header[HDR_LAST];
    bit        ack_request = header[HDR_ACK_REQ];
    bit [23:0] distance;
    int        advance;
    int        completed;
    bit [23:0] newest_distance;
    bit [23:0] newest_psn;
    int        free_record;

    result_place = 1'b0;
    result_ack = 1'b0;
    result_cpl = 1'b0;
    result_dma = '0;
    result_dma[HDR_USED_BITS - 1:0] = header[HDR_USED_BITS - 1:0];
    result_ack_data = '0;
    result_ack_mask = '1;
    result_cpl_data = '0;

    if (!qp_valid[q]) begin
      result_class = CLASS_INVALID;
      result_ack = 1'b1;
      result_ack_data = '0;
      result_ack_data[ACK_QPN_LSB +: 11] = 11'(q);
      result_ack_data[ACK_KIND_LSB +: 2] = KIND_NAK;
      result_ack_data[ACK_SYNDROME_LSB +: 2] = SYNDROME_INVALID_QP;
      class_count[result_class]++;
      return;
    end

    distance = psn - qp_expected[q];

    if (distance == 24'd0) begin
      // New in order
      result_class = CLASS_IN_ORDER;
      raise_highest(q, psn);
      qp_bitmap[q][0] = 1'b1;
      advance = 0;
      while (advance < WINDOW && qp_bitmap[q][advance])
        advance++;
      qp_bitmap[q] = qp_bitmap[q] >> advance;

      completed = 0;
      newest_distance = '0;
      newest_psn = psn;
      if (last)
        completed = 1;
      for (int r = 0; r < RECORDS; r++) begin
        if (record_used[q][r]) begin
          if (record_distance[q][r] < 24'(advance)) begin
            completed++;
            if (record_distance[q][r] >= newest_distance) begin
              newest_distance = record_distance[q][r];
              newest_psn = record_psn[q][r];
            end
            record_used[q][r] = 1'b0;
          end else begin
            record_distance[q][r] = record_distance[q][r] - 24'(advance);
          end
        end
      end
      qp_expected[q] = qp_expected[q] + 24'(advance);

      result_place = 1'b1;
      result_ack = ack_request || (qp_bitmap[q] != '0);
      if (result_ack)
        result_ack_data = ack_word(q, KIND_ACK, SYNDROME_NONE);
      if (completed > 0) begin
        result_cpl = 1'b1;
        result_cpl_data[CPL_QPN_LSB +: 11] = 11'(q);
        result_cpl_data[CPL_COUNT_LSB +: 3] = 3'(completed);
        result_cpl_data[CPL_LAST_PSN_LSB +: 24] = newest_psn;
        if (completed > max_completion_count)
          max_completion_count = completed;
      end
    end else if (distance < 24'(WINDOW)) begin
      if (qp_bitmap[q][distance]) begin
        result_class = CLASS_DUPLICATE;
        result_ack = 1'b1;
        result_ack_data = ack_word(q, KIND_DUPLICATE, SYNDROME_NONE);
      end else begin
        free_record = -1;
        for (int r = RECORDS - 1; r >= 0; r--)
          if (!record_used[q][r])
            free_record = r;
        if (last && free_record < 0) begin
          result_class = CLASS_REFUSED;
          result_ack = 1'b1;
          result_ack_data = ack_word(q, KIND_NAK, SYNDROME_RESOURCE);
        end else begin
          result_class = CLASS_OUT_OF_ORDER;
          raise_highest(q, psn);
          qp_bitmap[q][distance] = 1'b1;
          if (last) begin
            record_used[q][free_record] = 1'b1;
            record_distance[q][free_record] = distance;
            record_psn[q][free_record] = psn;
          end
          result_place = 1'b1;
          result_ack = 1'b1;
          result_ack_data = ack_word(q, KIND_ACK, SYNDROME_NONE);
        end
      end
    end else if (distance >= HALF_SPACE) begin
      result_class = CLASS_BEHIND;
      result_ack = 1'b1;
      result_ack_data = ack_word(q, KIND_DUPLICATE, SYNDROME_NONE);
    end else begin
      result_class = CLASS_BEYOND;
      result_ack = 1'b1;
      result_ack_data = ack_word(q, KIND_NAK, SYNDROME_SEQUENCE);
    end
    class_count[result_class]++;
  endfunction

endmodule
