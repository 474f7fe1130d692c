// Loop stages E5 and E6: the first four SACK ranges of the shifted bitmap.
// A range starts at a set bit whose lower neighbour is clear and ends at a set bit whose upper neighbour
// is clear, so the k-th range is the k-th set bit of each of these two edge vectors. Two trees find them:
// each node keeps how many set bits its part holds (at least one to at least four) and the positions of
// the first four. E5 builds the trees up to eight groups and registers them, E6 finishes them.

module rxv_slice_sack
  import rxv_pkg::*;
#(
  parameter int WINDOW_BITS = $clog2(WINDOW)
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              load_groups,
  input  logic              load_ranges,
  input  logic [WINDOW-1:0] bitmap,
  output logic [2:0]        ranges,
  output logic [63:0]       sack
);

  localparam int GROUP_LEVELS = WINDOW_BITS - 3;
  localparam int GROUPS = 8;
  localparam int NODE_BITS = 4 + 4 * WINDOW_BITS;

  logic [WINDOW-1:0] run_start;
  logic [WINDOW-1:0] run_end;
  logic [1:0][WINDOW-1:0] edges;
  logic [3:0]        start_found;
  logic [7:0]        start_offset [4];
  logic [7:0]        end_offset [4];
  logic [2:0]        ranges_next;
  logic [63:0]       sack_next;
  logic              groups_clk;
  logic              ranges_clk;

  // Merge of two neighbouring parts of width 2^half_bit, the lower part first.
  // Node layout: bits 3:0 say the part holds at least 1, 2, 3, 4 set bits; position k sits at 4 + k * WINDOW_BITS.
  function automatic logic [NODE_BITS-1:0] merge(input logic [NODE_BITS-1:0] low, input logic [NODE_BITS-1:0] high,
                                                 input int half_bit);
    logic [4:0]             low_at_least;
    logic [4:0]             high_at_least;
    logic [3:0]             low_exactly;
    logic [WINDOW_BITS-1:0] low_position [4];
    logic [WINDOW_BITS-1:0] high_position [4];
    logic [WINDOW_BITS-1:0] position;
    logic [NODE_BITS-1:0]   result;

    low_at_least = {low[3:0], 1'b1};
    high_at_least = {high[3:0], 1'b1};
    for (int count = 0; count < 4; count++) begin
      low_exactly[count] = low_at_least[count] & ~low_at_least[count + 1];
      low_position[count] = low[4 + count * WINDOW_BITS +: WINDOW_BITS];
      high_position[count] = high[4 + count * WINDOW_BITS +: WINDOW_BITS] | (WINDOW_BITS'(1) << half_bit);
    end

    result = '0;
    for (int count = 1; count <= 4; count++) begin
      for (int low_part = 0; low_part <= count; low_part++) begin
        result[count - 1] = result[count - 1] | (low_at_least[low_part] & high_at_least[count - low_part]);
      end
    end

    for (int rank = 0; rank < 4; rank++) begin
      position = low_position[rank];
      if (!low_at_least[rank + 1]) begin
        position = '0;
        for (int low_part = 0; low_part <= rank; low_part++) begin
          position = position | ({WINDOW_BITS{low_exactly[low_part]}} & high_position[rank - low_part]);
        end
      end
      result[4 + rank * WINDOW_BITS +: WINDOW_BITS] = position;
    end
    return result;
  endfunction

  // Edge vectors; bit 0 of the bitmap is clear, so a run never starts at offset 0
  assign run_start = bitmap & ~(bitmap << 1);
  assign run_end = bitmap & ~(bitmap >> 1);
  assign edges[0] = run_start;
  assign edges[1] = run_end;

  rxv_clock_gate u_groups_gate (
    .clk         (clk),
    .enable      (load_groups),
    .test_enable (test_mode),
    .gated_clk   (groups_clk)
  );

  rxv_clock_gate u_ranges_gate (
    .clk         (clk),
    .enable      (load_ranges),
    .test_enable (test_mode),
    .gated_clk   (ranges_clk)
  );

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0]              group_count [GROUPS];
    logic [GROUP_LEVELS-1:0] group_position [GROUPS][4];
    logic [NODE_BITS-1:0]    group_node [GROUPS];

    // E5: trees up to the groups
    for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : g_low
      localparam int NODES = WINDOW >> level;

      logic [NODE_BITS-1:0] node [NODES];

      for (genvar index = 0; index < NODES; index++) begin : g_node
        if (level == 0) begin : g_leaf
          assign node[index] = NODE_BITS'(edges[side][index]);
        end else begin : g_merge
          assign node[index] = merge(g_low[level - 1].node[2 * index], g_low[level - 1].node[2 * index + 1], level - 1);
        end
      end
    end

    // Group registers
    always_ff @(posedge groups_clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= g_low[GROUP_LEVELS].node[group][3:0];
        for (int rank = 0; rank < 4; rank++) begin
          group_position[group][rank] <= g_low[GROUP_LEVELS].node[group][4 + rank * WINDOW_BITS +: GROUP_LEVELS];
        end
      end
    end

    // E6: trees from the groups to the whole window
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_node[group] = '0;
        group_node[group][3:0] = group_count[group];
        for (int rank = 0; rank < 4; rank++) begin
          group_node[group][4 + rank * WINDOW_BITS +: GROUP_LEVELS] = group_position[group][rank];
        end
      end
    end

    for (genvar level = 0; level <= 3; level++) begin : g_high
      localparam int NODES = GROUPS >> level;

      logic [NODE_BITS-1:0] node [NODES];

      for (genvar index = 0; index < NODES; index++) begin : g_node
        if (level == 0) begin : g_leaf
          assign node[index] = group_node[index];
        end else begin : g_merge
          assign node[index] = merge(g_high[level - 1].node[2 * index], g_high[level - 1].node[2 * index + 1],
                                     GROUP_LEVELS + level - 1);
        end
      end
    end
  end

  // Ranges word; both vectors hold one bit per run, so the starts give the count
  always_comb begin
    start_found = g_side[0].g_high[3].node[0][3:0];
    for (int rank = 0; rank < 4; rank++) begin
      start_offset[rank] = 8'(g_side[0].g_high[3].node[0][4 + rank * WINDOW_BITS +: WINDOW_BITS]);
      end_offset[rank] = 8'(g_side[1].g_high[3].node[0][4 + rank * WINDOW_BITS +: WINDOW_BITS]);
      sack_next[16 * rank +: 16] = start_found[rank] ? {end_offset[rank], start_offset[rank]} : 16'd0;
    end
    ranges_next = start_found[3] ? 3'd4 : start_found[2] ? 3'd3 : start_found[1] ? 3'd2 : start_found[0] ? 3'd1 : 3'd0;
  end

  // Range registers
  always_ff @(posedge ranges_clk) begin
    ranges <= ranges_next;
    sack <= sack_next;
  end

endmodule
