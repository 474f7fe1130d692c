// Slice partition: the receive window of 512 QPs, from the hub's entries to the three result buffers.
// The front takes one entry at a time and reads it into the eight-stage loop at an even edge, the loop
// classifies it against its QP's SRAM word and writes the word back at the odd edge seven cycles later,
// and the results wait in buffers that the front has reserved. After a core reset the state SRAMs are
// swept before the first entry is taken.

module rxv_slice
  import rxv_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic                         test_mode,
  // Scan is inserted after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         hdr_valid,
  // Bits above the command bit are reserved.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                 hdr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                         hdr_ready,
  output logic                         res_dma_valid,
  output logic [127:0]                 res_dma_data,
  input  logic                         res_dma_ready,
  output logic                         res_ack_valid,
  output logic [127:0]                 res_ack_data,
  input  logic                         res_ack_ready,
  output logic                         res_cpl_valid,
  output logic [63:0]                  res_cpl_data,
  input  logic                         res_cpl_ready,
  input  logic                         sleep_req,
  output logic                         sleep_ack,
  input  logic [47:0]                  ring_in,
  output logic [47:0]                  ring_out
);

  logic                   core_reset_sync_n;
  logic                   core_reset_n;
  logic [3:0]             port_reset_n;
  logic                   ring_reset_sync_n;
  logic                   ring_reset_n;
  logic                   read_slot;

  logic                   sweep_write;
  logic [7:0]             sweep_address;
  logic                   sweep_done;

  logic                   issue;
  logic [HDR_COMMAND:0]   entry;
  logic                   credit_available;
  logic                   results_empty;
  logic                   loop_empty;
  logic [2:0]             busy_valid;
  logic [8:0]             busy_qp [3];

  logic                   read_bank;
  logic [WINDOW-1:0]      read_bitmap;
  logic [63:0]            read_state;
  logic [63:0]            read_records;
  logic                   write_enable;
  logic [8:0]             write_qp;
  logic [WINDOW-1:0]      write_bitmap;
  logic [63:0]            write_state;
  logic [63:0]            write_records;

  logic                   dma_push;
  logic                   dma_release;
  logic [HDR_USED_BITS:0] dma_word;
  logic                   ack_push;
  logic                   ack_release;
  logic [114:0]           ack_word;
  logic                   cpl_push;
  logic                   cpl_release;
  logic [37:0]            cpl_word;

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

  // Twins of the registered reset for hdr_ready and the three result valids, beside their pins
  always_ff @(posedge clk) begin
    port_reset_n <= {4{core_reset_sync_n}};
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

  // Read slots on every second edge
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // State sweep
  rxv_slice_sweep u_sweep (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address),
    .sweep_done    (sweep_done)
  );

  // Front
  rxv_slice_front u_front (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .port_rst_n       (port_reset_n[3]),
    .test_mode        (test_mode),
    .hdr_valid        (hdr_valid),
    .hdr_data         (hdr_data[HDR_COMMAND:0]),
    .hdr_ready        (hdr_ready),
    .read_slot        (read_slot),
    .credit_available (credit_available),
    .loop_valid       (busy_valid),
    .loop_qp          (busy_qp),
    .loop_empty       (loop_empty),
    .results_empty    (results_empty),
    .sweep_done       (sweep_done),
    .sleep_req        (sleep_req),
    .sleep_ack        (sleep_ack),
    .issue            (issue),
    .entry            (entry)
  );

  // QP tables
  rxv_slice_tables u_tables (
    .clk           (clk),
    .read_enable   (issue),
    .read_qp       (entry[HDR_QPN_LSB + 2 +: 9]),
    .read_bank     (read_bank),
    .read_bitmap   (read_bitmap),
    .read_state    (read_state),
    .read_records  (read_records),
    .write_enable  (write_enable),
    .write_qp      (write_qp),
    .write_bitmap  (write_bitmap),
    .write_state   (write_state),
    .write_records (write_records),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address)
  );

  // Loop
  rxv_slice_loop u_loop (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .issue         (issue),
    .entry         (entry),
    .read_bank     (read_bank),
    .read_bitmap   (read_bitmap),
    .read_state    (read_state),
    .read_records  (read_records),
    .write_enable  (write_enable),
    .write_qp      (write_qp),
    .write_bitmap  (write_bitmap),
    .write_state   (write_state),
    .write_records (write_records),
    .busy_valid    (busy_valid),
    .busy_qp       (busy_qp),
    .empty         (loop_empty),
    .dma_push      (dma_push),
    .dma_release   (dma_release),
    .dma_word      (dma_word),
    .ack_push      (ack_push),
    .ack_release   (ack_release),
    .ack_word      (ack_word),
    .cpl_push      (cpl_push),
    .cpl_release   (cpl_release),
    .cpl_word      (cpl_word)
  );

  // Result buffers and credits
  rxv_slice_results u_results (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .port_rst_n       (port_reset_n[2:0]),
    .test_mode        (test_mode),
    .reserve          (issue),
    .credit_available (credit_available),
    .empty            (results_empty),
    .dma_push         (dma_push),
    .dma_release      (dma_release),
    .dma_word         (dma_word),
    .ack_push         (ack_push),
    .ack_release      (ack_release),
    .ack_word         (ack_word),
    .cpl_push         (cpl_push),
    .cpl_release      (cpl_release),
    .cpl_word         (cpl_word),
    .res_dma_valid    (res_dma_valid),
    .res_dma_data     (res_dma_data),
    .res_dma_ready    (res_dma_ready),
    .res_ack_valid    (res_ack_valid),
    .res_ack_data     (res_ack_data),
    .res_ack_ready    (res_ack_ready),
    .res_cpl_valid    (res_cpl_valid),
    .res_cpl_data     (res_cpl_data),
    .res_cpl_ready    (res_cpl_ready)
  );

  // Ring node and registers
  rxv_slice_ring u_ring (
    .clk        (ring_clk),
    .rst_n      (ring_reset_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .sweep_done (sweep_done),
    .asleep     (sleep_ack)
  );

endmodule
