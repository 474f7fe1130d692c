// Top level: PLL and clock control, the hub, four slices, the result merge and the ring ends.
// Results of each stream are captured beside every slice, merged in pairs in the north and south strips,
// merged again at the east edge and registered at the pins. Completions wait at the east edge until
// their slice's placements have left the dma pins.

module rxv_top
  import rxv_pkg::*;
(
  input  logic                       ref_clk,
  input  logic                       pll_rst_n,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  // The top's own chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,
  output logic                       core_clk_out,
  input  logic                       hdr_valid,
  input  logic [127:0]               hdr_data,
  output logic                       hdr_ready,
  output logic                       dma_valid,
  output logic [127:0]               dma_data,
  input  logic                       dma_ready,
  output logic                       ack_valid,
  output logic [127:0]               ack_data,
  input  logic                       ack_ready,
  output logic                       cpl_valid,
  output logic [63:0]                cpl_data,
  input  logic                       cpl_ready,
  input  logic [47:0]                ring_in,
  output logic [47:0]                ring_out
);

  localparam int HUB_SCAN_LSB = OWN_SCAN_CHAINS;
  localparam int SLICE_SCAN_LSB = OWN_SCAN_CHAINS + HUB_SCAN_CHAINS;
  localparam int CPL_WIDTH = 64;

  // Clocks and resets
  logic               core_clk;
  logic               pll_reset;
  logic [3:0]         pll_mult;
  logic               pll_lock;
  logic               lock_sample;
  logic               clock_good;
  logic               core_reset_raw_n;
  logic               core_reset_sync_n;
  logic               core_reset_n;
  logic [SLICES-1:0]  slice_clk;
  logic [SLICES-1:0]  slice_clock_enable;
  logic               merge_clk;
  logic               merge_clock_enable;

  // PLL apply crossing
  logic               apply_request;
  logic [3:0]         apply_value;
  logic               apply_acknowledge;
  logic               reference_active;

  // Sleep
  logic [SLICES-1:0]  queue_busy;
  logic               queue_sleep;
  logic [SLICES-1:0]  sleep_req;
  logic [SLICES-1:0]  sleep_ack;
  logic [SLICES-1:0]  result_valid;
  logic [SLICES:0]    gate_state;
  logic               merge_busy;

  // Ring chain
  logic [47:0]        ring_top_to_hub;
  logic [47:0]        ring_hub_to_slice0;
  logic [47:0]        ring_slice0_to_slice1;
  logic [47:0]        ring_slice1_to_slice2;
  logic [47:0]        ring_slice2_to_slice3;
  logic [47:0]        ring_slice3_to_top;

  // Hub to slices
  logic [SLICES-1:0]  slice_hdr_valid;
  logic [127:0]       slice_hdr_data [SLICES];
  logic [SLICES-1:0]  slice_hdr_ready;

  // Slice results
  logic [SLICES-1:0]  res_dma_valid;
  logic [127:0]       res_dma_data [SLICES];
  logic [SLICES-1:0]  res_dma_ready;
  logic [SLICES-1:0]  res_ack_valid;
  logic [127:0]       res_ack_data [SLICES];
  logic [SLICES-1:0]  res_ack_ready;
  logic [SLICES-1:0]  res_cpl_valid;
  logic [CPL_WIDTH-1:0] res_cpl_data [SLICES];
  logic [SLICES-1:0]  res_cpl_ready;

  // Capture stages
  logic [SLICES-1:0]  dma_capture_valid;
  logic [127:0]       dma_capture_data [SLICES];
  logic [SLICES-1:0]  dma_capture_ready;
  logic [SLICES-1:0]  ack_capture_valid;
  logic [127:0]       ack_capture_data [SLICES];
  logic [SLICES-1:0]  ack_capture_ready;
  logic [SLICES-1:0]  cpl_capture_valid;
  logic [CPL_WIDTH-1:0] cpl_capture_data [SLICES];
  logic [SLICES-1:0]  cpl_capture_ready;
  logic [SLICES-1:0]  capture_busy;

  // Pair merges, index 0 north (slices 0 and 1), index 1 south (slices 2 and 3)
  logic [1:0]         dma_pair_valid;
  logic [128:0]       dma_pair_data [2];
  logic [1:0]         dma_pair_ready;
  logic [1:0]         ack_pair_valid;
  logic [127:0]       ack_pair_data [2];
  logic [1:0]         ack_pair_ready;
  logic [1:0]         cpl_pair_valid;
  logic [CPL_WIDTH:0] cpl_pair_data [2];
  logic [1:0]         cpl_pair_ready;
  logic [1:0]         pair_busy;

  // East merges, ordering and output stages
  logic               dma_final_valid;
  logic [129:0]       dma_final_data;
  logic               dma_final_ready;
  logic               ack_final_valid;
  logic [127:0]       ack_final_data;
  logic               ack_final_ready;
  logic               cpl_final_valid;
  logic [CPL_WIDTH+1:0] cpl_final_data;
  logic               cpl_final_ready;
  logic               cpl_order_valid;
  logic               cpl_order_ready;
  logic [129:0]       dma_out_data;
  logic [CPL_WIDTH-1:0] cpl_out_data;
  logic [2:0]         final_busy;
  logic [2:0]         output_busy;
  logic               order_busy;

  // Core PLL, bypassed to ref_clk in test mode
  core_pll u_pll (
    .ref_clk (ref_clk),
    .reset   (pll_reset),
    .bypass  (test_mode),
    .mult    (pll_mult),
    .clk_out (core_clk),
    .lock    (pll_lock)
  );

  assign core_clk_out = core_clk;

  // Reference domain
  rxv_top_pll_control u_pll_control (
    .ref_clk           (ref_clk),
    .pll_rst_n         (pll_rst_n),
    .test_mode         (test_mode),
    .apply_request     (apply_request),
    .apply_value       (apply_value),
    .apply_acknowledge (apply_acknowledge),
    .reference_active  (reference_active),
    .pll_reset         (pll_reset),
    .pll_mult          (pll_mult),
    .pll_lock          (pll_lock),
    .lock_sample       (lock_sample),
    .clock_good        (clock_good)
  );

  // Core reset; scan takes the pin alone
  assign core_reset_raw_n = rst_n & (clock_good | test_mode);

  rxv_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_reset_raw_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // Sleep control
  assign result_valid = res_dma_valid | res_ack_valid | res_cpl_valid;
  assign merge_busy = (|capture_busy) | (|pair_busy) | (|final_busy) | (|output_busy) | order_busy;

  rxv_top_sleep u_sleep (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .queue_busy         (queue_busy),
    .result_valid       (result_valid),
    .sleep_ack          (sleep_ack),
    .merge_busy         (merge_busy),
    .sleep_req          (sleep_req),
    .slice_clock_enable (slice_clock_enable),
    .merge_clock_enable (merge_clock_enable),
    .queue_sleep        (queue_sleep),
    .gate_state         (gate_state)
  );

  // Root clock gates beside the PLL
  rxv_clock_gate u_slice_gate0 (
    .clk         (core_clk),
    .enable      (slice_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[0])
  );

  rxv_clock_gate u_slice_gate1 (
    .clk         (core_clk),
    .enable      (slice_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[1])
  );

  rxv_clock_gate u_slice_gate2 (
    .clk         (core_clk),
    .enable      (slice_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[2])
  );

  rxv_clock_gate u_slice_gate3 (
    .clk         (core_clk),
    .enable      (slice_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[3])
  );

  rxv_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  // Ring ends and top registers
  rxv_top_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .chain_out         (ring_top_to_hub),
    .chain_in          (ring_slice3_to_top),
    .apply_request     (apply_request),
    .apply_value       (apply_value),
    .apply_acknowledge (apply_acknowledge),
    .reference_active  (reference_active),
    .pll_mult          (pll_mult),
    .lock_sample       (lock_sample),
    .clock_good        (clock_good),
    .gate_state        (gate_state)
  );

  // Own scan chains stay low until scan insertion.
  assign scan_out[OWN_SCAN_CHAINS-1:0] = '0;

  // Hub
  rxv_hub u_hub (
    .clk          (core_clk),
    .ring_clk     (ring_clk),
    .rst_n        (core_reset_raw_n),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[HUB_SCAN_LSB +: HUB_SCAN_CHAINS]),
    .scan_out     (scan_out[HUB_SCAN_LSB +: HUB_SCAN_CHAINS]),
    .hdr_valid    (hdr_valid),
    .hdr_data     (hdr_data),
    .hdr_ready    (hdr_ready),
    .slice0_valid (slice_hdr_valid[0]),
    .slice0_data  (slice_hdr_data[0]),
    .slice0_ready (slice_hdr_ready[0]),
    .slice1_valid (slice_hdr_valid[1]),
    .slice1_data  (slice_hdr_data[1]),
    .slice1_ready (slice_hdr_ready[1]),
    .slice2_valid (slice_hdr_valid[2]),
    .slice2_data  (slice_hdr_data[2]),
    .slice2_ready (slice_hdr_ready[2]),
    .slice3_valid (slice_hdr_valid[3]),
    .slice3_data  (slice_hdr_data[3]),
    .slice3_ready (slice_hdr_ready[3]),
    .queue_busy   (queue_busy),
    .queue_sleep  (queue_sleep),
    .ring_in      (ring_top_to_hub),
    .ring_out     (ring_hub_to_slice0)
  );

  // Slices
  rxv_slice u_slice0 (
    .clk           (slice_clk[0]),
    .ring_clk      (ring_clk),
    .rst_n         (core_reset_raw_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .hdr_valid     (slice_hdr_valid[0]),
    .hdr_data      (slice_hdr_data[0]),
    .hdr_ready     (slice_hdr_ready[0]),
    .res_dma_valid (res_dma_valid[0]),
    .res_dma_data  (res_dma_data[0]),
    .res_dma_ready (res_dma_ready[0]),
    .res_ack_valid (res_ack_valid[0]),
    .res_ack_data  (res_ack_data[0]),
    .res_ack_ready (res_ack_ready[0]),
    .res_cpl_valid (res_cpl_valid[0]),
    .res_cpl_data  (res_cpl_data[0]),
    .res_cpl_ready (res_cpl_ready[0]),
    .sleep_req     (sleep_req[0]),
    .sleep_ack     (sleep_ack[0]),
    .ring_in       (ring_hub_to_slice0),
    .ring_out      (ring_slice0_to_slice1)
  );

  rxv_slice u_slice1 (
    .clk           (slice_clk[1]),
    .ring_clk      (ring_clk),
    .rst_n         (core_reset_raw_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .hdr_valid     (slice_hdr_valid[1]),
    .hdr_data      (slice_hdr_data[1]),
    .hdr_ready     (slice_hdr_ready[1]),
    .res_dma_valid (res_dma_valid[1]),
    .res_dma_data  (res_dma_data[1]),
    .res_dma_ready (res_dma_ready[1]),
    .res_ack_valid (res_ack_valid[1]),
    .res_ack_data  (res_ack_data[1]),
    .res_ack_ready (res_ack_ready[1]),
    .res_cpl_valid (res_cpl_valid[1]),
    .res_cpl_data  (res_cpl_data[1]),
    .res_cpl_ready (res_cpl_ready[1]),
    .sleep_req     (sleep_req[1]),
    .sleep_ack     (sleep_ack[1]),
    .ring_in       (ring_slice0_to_slice1),
    .ring_out      (ring_slice1_to_slice2)
  );

  rxv_slice u_slice2 (
    .clk           (slice_clk[2]),
    .ring_clk      (ring_clk),
    .rst_n         (core_reset_raw_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .hdr_valid     (slice_hdr_valid[2]),
    .hdr_data      (slice_hdr_data[2]),
    .hdr_ready     (slice_hdr_ready[2]),
    .res_dma_valid (res_dma_valid[2]),
    .res_dma_data  (res_dma_data[2]),
    .res_dma_ready (res_dma_ready[2]),
    .res_ack_valid (res_ack_valid[2]),
    .res_ack_data  (res_ack_data[2]),
    .res_ack_ready (res_ack_ready[2]),
    .res_cpl_valid (res_cpl_valid[2]),
    .res_cpl_data  (res_cpl_data[2]),
    .res_cpl_ready (res_cpl_ready[2]),
    .sleep_req     (sleep_req[2]),
    .sleep_ack     (sleep_ack[2]),
    .ring_in       (ring_slice1_to_slice2),
    .ring_out      (ring_slice2_to_slice3)
  );

  rxv_slice u_slice3 (
    .clk           (slice_clk[3]),
    .ring_clk      (ring_clk),
    .rst_n         (core_reset_raw_n),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_SCAN_LSB + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out      (scan_out[SLICE_SCAN_LSB + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .hdr_valid     (slice_hdr_valid[3]),
    .hdr_data      (slice_hdr_data[3]),
    .hdr_ready     (slice_hdr_ready[3]),
    .res_dma_valid (res_dma_valid[3]),
    .res_dma_data  (res_dma_data[3]),
    .res_dma_ready (res_dma_ready[3]),
    .res_ack_valid (res_ack_valid[3]),
    .res_ack_data  (res_ack_data[3]),
    .res_ack_ready (res_ack_ready[3]),
    .res_cpl_valid (res_cpl_valid[3]),
    .res_cpl_data  (res_cpl_data[3]),
    .res_cpl_ready (res_cpl_ready[3]),
    .sleep_req     (sleep_req[3]),
    .sleep_ack     (sleep_ack[3]),
    .ring_in       (ring_slice2_to_slice3),
    .ring_out      (ring_slice3_to_top)
  );

  // Capture beside each slice
  for (genvar k = 0; k < SLICES; k++) begin : g_capture
    logic [2:0] stream_busy;
    logic [2:0] ready_reset_n;

    // Twins of the registered core reset for the three ready pins of this slice, one beside each
    // capture. They keep the reset tree off the short paths to the partition pins.
    always_ff @(posedge core_clk) begin
      ready_reset_n <= {3{core_reset_sync_n}};
    end

    rxv_top_capture #(
      .WIDTH (128)
    ) u_dma_capture (
      .clk       (merge_clk),
      .rst_n     (core_reset_n),
      .ready_rst_n (ready_reset_n[0]),
      .in_valid  (res_dma_valid[k]),
      .in_data   (res_dma_data[k]),
      .in_ready  (res_dma_ready[k]),
      .out_valid (dma_capture_valid[k]),
      .out_data  (dma_capture_data[k]),
      .out_ready (dma_capture_ready[k]),
      .busy      (stream_busy[0])
    );

    rxv_top_capture #(
      .WIDTH (128)
    ) u_ack_capture (
      .clk       (merge_clk),
      .rst_n     (core_reset_n),
      .ready_rst_n (ready_reset_n[1]),
      .in_valid  (res_ack_valid[k]),
      .in_data   (res_ack_data[k]),
      .in_ready  (res_ack_ready[k]),
      .out_valid (ack_capture_valid[k]),
      .out_data  (ack_capture_data[k]),
      .out_ready (ack_capture_ready[k]),
      .busy      (stream_busy[1])
    );

    rxv_top_capture #(
      .WIDTH (CPL_WIDTH)
    ) u_cpl_capture (
      .clk       (merge_clk),
      .rst_n     (core_reset_n),
      .ready_rst_n (ready_reset_n[2]),
      .in_valid  (res_cpl_valid[k]),
      .in_data   (res_cpl_data[k]),
      .in_ready  (res_cpl_ready[k]),
      .out_valid (cpl_capture_valid[k]),
      .out_data  (cpl_capture_data[k]),
      .out_ready (cpl_capture_ready[k]),
      .busy      (stream_busy[2])
    );

    assign capture_busy[k] = |stream_busy;
  end

  // Pair merges in the north and south strips; dma and cpl mark the slice within the pair.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [2:0] stream_busy;
    logic       dma_source;
    logic       cpl_source;

    rxv_top_merge #(
      .WIDTH       (128),
      .MARK_SOURCE (1'b1)
    ) u_dma_merge (
      .clk        (merge_clk),
      .rst_n      (core_reset_n),
      .a_valid    (dma_capture_valid[2 * p]),
      .a_data     (dma_capture_data[2 * p]),
      .a_ready    (dma_capture_ready[2 * p]),
      .b_valid    (dma_capture_valid[2 * p + 1]),
      .b_data     (dma_capture_data[2 * p + 1]),
      .b_ready    (dma_capture_ready[2 * p + 1]),
      .out_valid  (dma_pair_valid[p]),
      .out_data   (dma_pair_data[p][127:0]),
      .out_source (dma_source),
      .out_ready  (dma_pair_ready[p]),
      .busy       (stream_busy[0])
    );

    assign dma_pair_data[p][128] = dma_source;

    rxv_top_merge #(
      .WIDTH       (128),
      .MARK_SOURCE (1'b0)
    ) u_ack_merge (
      .clk        (merge_clk),
      .rst_n      (core_reset_n),
      .a_valid    (ack_capture_valid[2 * p]),
      .a_data     (ack_capture_data[2 * p]),
      .a_ready    (ack_capture_ready[2 * p]),
      .b_valid    (ack_capture_valid[2 * p + 1]),
      .b_data     (ack_capture_data[2 * p + 1]),
      .b_ready    (ack_capture_ready[2 * p + 1]),
      .out_valid  (ack_pair_valid[p]),
      .out_data   (ack_pair_data[p]),
      // ACK requests need no source, so this merge builds no source register.
      // verilator lint_off PINCONNECTEMPTY
      .out_source (),
      // verilator lint_on PINCONNECTEMPTY
      .out_ready  (ack_pair_ready[p]),
      .busy       (stream_busy[1])
    );

    rxv_top_merge #(
      .WIDTH       (CPL_WIDTH),
      .MARK_SOURCE (1'b1)
    ) u_cpl_merge (
      .clk        (merge_clk),
      .rst_n      (core_reset_n),
      .a_valid    (cpl_capture_valid[2 * p]),
      .a_data     (cpl_capture_data[2 * p]),
      .a_ready    (cpl_capture_ready[2 * p]),
      .b_valid    (cpl_capture_valid[2 * p + 1]),
      .b_data     (cpl_capture_data[2 * p + 1]),
      .b_ready    (cpl_capture_ready[2 * p + 1]),
      .out_valid  (cpl_pair_valid[p]),
      .out_data   (cpl_pair_data[p][CPL_WIDTH-1:0]),
      .out_source (cpl_source),
      .out_ready  (cpl_pair_ready[p]),
      .busy       (stream_busy[2])
    );

    assign cpl_pair_data[p][CPL_WIDTH] = cpl_source;
    assign pair_busy[p] = |stream_busy;
  end

  // East merges; the south pair is input b, so the slice number is {final source, pair source}.
  rxv_top_merge #(
    .WIDTH       (129),
    .MARK_SOURCE (1'b1)
  ) u_dma_final (
    .clk        (merge_clk),
    .rst_n      (core_reset_n),
    .a_valid    (dma_pair_valid[0]),
    .a_data     (dma_pair_data[0]),
    .a_ready    (dma_pair_ready[0]),
    .b_valid    (dma_pair_valid[1]),
    .b_data     (dma_pair_data[1]),
    .b_ready    (dma_pair_ready[1]),
    .out_valid  (dma_final_valid),
    .out_data   (dma_final_data[128:0]),
    .out_source (dma_final_data[129]),
    .out_ready  (dma_final_ready),
    .busy       (final_busy[0])
  );

  rxv_top_merge #(
    .WIDTH       (128),
    .MARK_SOURCE (1'b0)
  ) u_ack_final (
    .clk        (merge_clk),
    .rst_n      (core_reset_n),
    .a_valid    (ack_pair_valid[0]),
    .a_data     (ack_pair_data[0]),
    .a_ready    (ack_pair_ready[0]),
    .b_valid    (ack_pair_valid[1]),
    .b_data     (ack_pair_data[1]),
    .b_ready    (ack_pair_ready[1]),
    .out_valid  (ack_final_valid),
    .out_data   (ack_final_data),
    // ACK requests need no source, so this merge builds no source register.
    // verilator lint_off PINCONNECTEMPTY
    .out_source (),
    // verilator lint_on PINCONNECTEMPTY
    .out_ready  (ack_final_ready),
    .busy       (final_busy[1])
  );

  rxv_top_merge #(
    .WIDTH       (CPL_WIDTH + 1),
    .MARK_SOURCE (1'b1)
  ) u_cpl_final (
    .clk        (merge_clk),
    .rst_n      (core_reset_n),
    .a_valid    (cpl_pair_valid[0]),
    .a_data     (cpl_pair_data[0]),
    .a_ready    (cpl_pair_ready[0]),
    .b_valid    (cpl_pair_valid[1]),
    .b_data     (cpl_pair_data[1]),
    .b_ready    (cpl_pair_ready[1]),
    .out_valid  (cpl_final_valid),
    .out_data   (cpl_final_data[CPL_WIDTH:0]),
    .out_source (cpl_final_data[CPL_WIDTH+1]),
    .out_ready  (cpl_final_ready),
    .busy       (final_busy[2])
  );

  // Completion ordering against placements taken at the dma pins
  rxv_top_order u_cpl_order (
    .clk              (merge_clk),
    .rst_n            (core_reset_n),
    .placement_valid  (dma_valid),
    .placement_ready  (dma_ready),
    .placement_marked (dma_out_data[DMA_COMPLETION_FOLLOWS]),
    .placement_source (dma_out_data[129:128]),
    .in_valid         (cpl_final_valid),
    .in_source        (cpl_final_data[CPL_WIDTH+1:CPL_WIDTH]),
    .in_ready         (cpl_final_ready),
    .out_valid        (cpl_order_valid),
    .out_ready        (cpl_order_ready),
    .busy             (order_busy)
  );

  // Output registers at the east pins
  rxv_top_output #(
    .WIDTH (130)
  ) u_dma_output (
    .clk       (merge_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .in_valid  (dma_final_valid),
    .in_data   (dma_final_data),
    .in_ready  (dma_final_ready),
    .out_valid (dma_valid),
    .out_data  (dma_out_data),
    .out_ready (dma_ready),
    .busy      (output_busy[0])
  );

  // The completion mark ends at the pins
  assign dma_data = {1'b0, dma_out_data[126:0]};

  rxv_top_output #(
    .WIDTH (128)
  ) u_ack_output (
    .clk       (merge_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .in_valid  (ack_final_valid),
    .in_data   (ack_final_data),
    .in_ready  (ack_final_ready),
    .out_valid (ack_valid),
    .out_data  (ack_data),
    .out_ready (ack_ready),
    .busy      (output_busy[1])
  );

  rxv_top_output #(
    .WIDTH (CPL_WIDTH)
  ) u_cpl_output (
    .clk       (merge_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .in_valid  (cpl_order_valid),
    .in_data   (cpl_final_data[CPL_WIDTH-1:0]),
    .in_ready  (cpl_order_ready),
    .out_valid (cpl_valid),
    .out_data  (cpl_out_data),
    .out_ready (cpl_ready),
    .busy      (output_busy[2])
  );

  assign cpl_data = cpl_out_data;

endmodule
