// Hub partition: steers west headers and ring QP setups into one queue per slice.
// The input stage, its ready and busy logic, the setup crossing and the ring stay on the free clocks. The
// queues and their output stages run on a gated copy of clk that closes only while the top asks for sleep
// and nothing is held for any slice.

module rxv_hub
  import rxv_pkg::*;
(
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       test_mode,
  // Scan is inserted after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       scan_en,
  input  logic [HUB_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [HUB_SCAN_CHAINS-1:0] scan_out,
  input  logic                       hdr_valid,
  // Bits above the command bit are reserved and dropped here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]               hdr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       hdr_ready,
  output logic                       slice0_valid,
  output logic [127:0]               slice0_data,
  input  logic                       slice0_ready,
  output logic                       slice1_valid,
  output logic [127:0]               slice1_data,
  input  logic                       slice1_ready,
  output logic                       slice2_valid,
  output logic [127:0]               slice2_data,
  input  logic                       slice2_ready,
  output logic                       slice3_valid,
  output logic [127:0]               slice3_data,
  input  logic                       slice3_ready,
  output logic [3:0]                 queue_busy,
  input  logic                       queue_sleep,
  input  logic [47:0]                ring_in,
  output logic [47:0]                ring_out
);

  localparam int WIDTH = HDR_COMMAND + 1;

  logic             core_reset_sync_n;
  logic             core_reset_n;
  logic [SLICES:0]  port_reset_n;
  logic             ring_reset_sync_n;
  logic             ring_reset_n;

  logic             setup_request;
  logic [10:0]      setup_qpn;
  logic [23:0]      setup_psn;
  logic             setup_acknowledge;
  logic             setup_pending;
  logic             setup_pending_next;
  logic             setup_insert;

  logic [3:0]       push_valid;
  logic [WIDTH-1:0] push_data;
  logic [3:0]       almost_full;
  logic [3:0]       occupied;
  logic             queue_clock_enable;
  logic             queue_clk;

  assign scan_out = '0;

  // Core reset
  rxv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // Twins of the registered reset for the port valids and ready, one beside each queue and one at the
  // input stage. They keep the reset tree off the short paths to the partition pins.
  always_ff @(posedge clk) begin
    port_reset_n <= {(SLICES + 1){core_reset_sync_n}};
  end

  // Ring reset
  rxv_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  // Ring node and setup registers
  rxv_hub_ring u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .setup_request     (setup_request),
    .setup_qpn         (setup_qpn),
    .setup_psn         (setup_psn),
    .setup_acknowledge (setup_acknowledge),
    .core_active       (core_reset_n)
  );

  // Setup crossing, core side
  rxv_hub_setup u_setup (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .setup_request      (setup_request),
    .target_queue       (setup_qpn[1:0]),
    .almost_full        (almost_full),
    .setup_pending      (setup_pending),
    .setup_pending_next (setup_pending_next),
    .setup_insert       (setup_insert),
    .setup_acknowledge  (setup_acknowledge)
  );

  // Input stage
  rxv_hub_input #(
    .WIDTH (WIDTH)
  ) u_input (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (port_reset_n[SLICES]),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data[WIDTH-1:0]),
    .hdr_ready          (hdr_ready),
    .setup_insert       (setup_insert),
    .setup_pending_next (setup_pending_next),
    .setup_qpn          (setup_qpn),
    .setup_psn          (setup_psn),
    .almost_full        (almost_full),
    .occupied           (occupied),
    .push_valid         (push_valid),
    .push_data          (push_data),
    .queue_busy         (queue_busy)
  );

  // Queue clock gate, open in reset and while anything is held for a slice
  assign queue_clock_enable = ~core_reset_n | ~queue_sleep | (|push_valid) | setup_pending | (|occupied);

  rxv_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  // Slice queues
  rxv_hub_queue #(
    .WIDTH (WIDTH)
  ) u_queue0 (
    .clk         (queue_clk),
    .rst_n       (core_reset_n),
    .port_rst_n  (port_reset_n[0]),
    .push_valid  (push_valid[0]),
    .push_data   (push_data),
    .almost_full (almost_full[0]),
    .occupied    (occupied[0]),
    .slice_valid (slice0_valid),
    .slice_data  (slice0_data),
    .slice_ready (slice0_ready)
  );

  rxv_hub_queue #(
    .WIDTH (WIDTH)
  ) u_queue1 (
    .clk         (queue_clk),
    .rst_n       (core_reset_n),
    .port_rst_n  (port_reset_n[1]),
    .push_valid  (push_valid[1]),
    .push_data   (push_data),
    .almost_full (almost_full[1]),
    .occupied    (occupied[1]),
    .slice_valid (slice1_valid),
    .slice_data  (slice1_data),
    .slice_ready (slice1_ready)
  );

  rxv_hub_queue #(
    .WIDTH (WIDTH)
  ) u_queue2 (
    .clk         (queue_clk),
    .rst_n       (core_reset_n),
    .port_rst_n  (port_reset_n[2]),
    .push_valid  (push_valid[2]),
    .push_data   (push_data),
    .almost_full (almost_full[2]),
    .occupied    (occupied[2]),
    .slice_valid (slice2_valid),
    .slice_data  (slice2_data),
    .slice_ready (slice2_ready)
  );

  rxv_hub_queue #(
    .WIDTH (WIDTH)
  ) u_queue3 (
    .clk         (queue_clk),
    .rst_n       (core_reset_n),
    .port_rst_n  (port_reset_n[3]),
    .push_valid  (push_valid[3]),
    .push_data   (push_data),
    .almost_full (almost_full[3]),
    .occupied    (occupied[3]),
    .slice_valid (slice3_valid),
    .slice_data  (slice3_data),
    .slice_ready (slice3_ready)
  );

endmodule
