// Ring side of the hub: its ring node, its registers and the request half of the QP setup crossing.
// A SETUP_CMD write while idle copies the QP and SETUP_PSN into hold registers and raises the request,
// which stays high until the core domain acknowledges. After the acknowledge has fallen the setup stays
// busy for RERUN_CYCLES more ring cycles, and a core reset seen before then raises the request once more,
// so the setup is carried out after the reset. A SETUP_CMD while busy is dropped, so nothing that a rerun
// needs is overwritten.

module rxv_hub_ring
  import rxv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  output logic        setup_request,
  output logic [10:0] setup_qpn,
  output logic [23:0] setup_psn,
  input  logic        setup_acknowledge,
  input  logic        core_active
);

  localparam logic [31:0] HUB_ID = ID_BASE + 32'd1;

  // A core reset is seen here two or three ring cycles after it takes effect, and a setup that finished
  // just before it was cleared from the queue with the rest. The window keeps the setup busy, so a reset in
  // all but its last three cycles is seen in time to run the setup again.
  localparam logic [3:0] RERUN_CYCLES = 4'd9;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic [31:0] scratch;
  logic [23:0] next_psn;
  logic [10:0] last_command;
  logic        release_wait;
  logic [3:0]  rerun_window;
  logic        dropped;
  logic        busy;
  logic        command_write;
  logic        status_write;
  logic        start;

  logic        acknowledge_sync;
  logic        core_active_sync;

  // Ring hop
  rxv_ring_node u_node (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_in          (ring_in),
    .frame_out         (ring_out),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // Core domain status, synchronized without reset so that it is current when the ring leaves reset
  rxv_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({setup_acknowledge, core_active}),
    .q     ({acknowledge_sync, core_active_sync})
  );

  // Register writes
  assign command_write = access_valid & access_write & (access_address == REG_SETUP_CMD);
  assign status_write = access_valid & access_write & (access_address == REG_SETUP_STATUS);
  assign busy = setup_request | release_wait | acknowledge_sync | (rerun_window != '0);
  assign start = command_write & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access_valid & access_write & (access_address == REG_SCRATCH)) begin
      scratch <= access_write_data;
    end
  end

  // SETUP_PSN, SETUP_CMD and the hold registers keep their value through a ring reset.
  always_ff @(posedge clk) begin
    if (access_valid & access_write & (access_address == REG_SETUP_PSN)) begin
      next_psn <= access_write_data[23:0];
    end
    if (command_write) begin
      last_command <= access_write_data[10:0];
    end
    if (start) begin
      setup_qpn <= access_write_data[10:0];
      setup_psn <= next_psn;
    end
  end

  // Setup handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_request <= 1'b0;
      release_wait <= 1'b0;
      rerun_window <= '0;
    end else if (start) begin
      setup_request <= 1'b1;
    end else if (setup_request & acknowledge_sync & core_active_sync) begin
      setup_request <= 1'b0;
      release_wait <= 1'b1;
    end else if ((release_wait | (rerun_window != '0)) & ~core_active_sync) begin
      setup_request <= 1'b1;
      release_wait <= 1'b0;
      rerun_window <= '0;
    end else if (release_wait & ~acknowledge_sync) begin
      release_wait <= 1'b0;
      rerun_window <= RERUN_CYCLES;
    end else if (rerun_window != '0) begin
      rerun_window <= rerun_window - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (command_write & busy) begin
      dropped <= 1'b1;
    end else if (status_write) begin
      dropped <= 1'b0;
    end
  end

  // Read data
  always_comb begin
    case (access_address)
      REG_ID:           access_read_data = HUB_ID;
      REG_SCRATCH:      access_read_data = scratch;
      REG_SETUP_PSN:    access_read_data = {8'd0, next_psn};
      REG_SETUP_CMD:    access_read_data = {21'd0, last_command};
      REG_SETUP_STATUS: access_read_data = {30'd0, dropped, busy};
      default:          access_read_data = '0;
    endcase
  end

endmodule
