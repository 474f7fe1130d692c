// Loop stage E3: advance n, the count of consecutive set bits from bit 0 of an in-order header's bitmap.
// The lowest clear bit is found by a balanced tree of two-way choices, so the depth grows with the log
// of the window. A full bitmap gives n = WINDOW.

module rxv_slice_first_zero
  import rxv_pkg::*;
#(
  parameter int WINDOW_BITS = $clog2(WINDOW)
) (
  input  logic [WINDOW-1:0]  bitmap,
  input  logic               in_order,
  output logic [WINDOW_BITS:0] advance
);

  for (genvar level = 0; level <= WINDOW_BITS; level++) begin : g_level
    localparam int NODES = WINDOW >> level;

    logic [NODES-1:0]       found;
    logic [WINDOW_BITS-1:0] position [NODES];

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign found[node] = ~bitmap[node];
        assign position[node] = '0;
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                   low_found;
        logic [WINDOW_BITS-1:0] low_position;
        logic [WINDOW_BITS-1:0] high_position;

        assign low_found = g_level[level - 1].found[2 * node];
        assign low_position = g_level[level - 1].position[2 * node];
        assign high_position = g_level[level - 1].position[2 * node + 1];
        assign found[node] = low_found | g_level[level - 1].found[2 * node + 1];
        assign position[node] = low_found ? low_position : (high_position | (WINDOW_BITS'(1) << (level - 1)));
      end
    end
  end

  always_comb begin
    advance = '0;
    if (in_order) begin
      advance = g_level[WINDOW_BITS].found[0] ? {1'b0, g_level[WINDOW_BITS].position[0]}
                                              : (WINDOW_BITS + 1)'(WINDOW);
    end
  end

endmodule
