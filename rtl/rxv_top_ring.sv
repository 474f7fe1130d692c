// Ring side of the top: pin registers, the top's ring node and its registers, and the request half of
// the PLL apply crossing. A PLL_APPLY write while idle holds the value and raises the request until the
// reference domain acknowledges; busy lasts until that acknowledge has fallen again. When the reference
// domain is seen in reset before that, the request is raised once more, so the apply is carried out after
// the reference reset. Status from the reference and core domains is read through synchronizers.

module rxv_top_ring
  import rxv_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic [47:0]   ring_in,
  output logic [47:0]   ring_out,
  output logic [47:0]   chain_out,
  input  logic [47:0]   chain_in,
  output logic          apply_request,
  output logic [3:0]    apply_value,
  input  logic          apply_acknowledge,
  input  logic          reference_active,
  input  logic [3:0]    pll_mult,
  input  logic          lock_sample,
  input  logic          clock_good,
  input  logic [SLICES:0] gate_state
);

  localparam logic [31:0] TOP_ID = ID_BASE;

  logic          reset_sync_n;
  logic          reset_n;

  logic [47:0]   frame_in;
  logic [47:0]   frame_out;

  logic          access_valid;
  logic          access_write;
  logic [9:0]    access_address;
  logic [31:0]   access_write_data;
  logic [31:0]   access_read_data;

  logic [31:0]   scratch;
  logic          release_wait;
  logic          dropped;
  logic          busy;
  logic          register_write;
  logic          apply_write;
  logic          start;

  logic          acknowledge_sync;
  logic          reference_active_sync;
  logic [3:0]    mult_sync;
  logic [3:0]    mult_previous;
  logic [3:0]    mult_status;
  logic [1:0]    lock_status;
  logic [SLICES:0] gate_status;

  // Ring reset
  rxv_reset_sync u_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    reset_n <= reset_sync_n;
  end

  // Pin registers; the node and the output AND clear the frames while in reset.
  always_ff @(posedge ring_clk) begin
    frame_in <= ring_in;
  end

  always_ff @(posedge ring_clk) begin
    frame_out <= chain_in;
  end

  assign ring_out = frame_out & {48{reset_n}};

  // Top node, hop 0
  rxv_ring_node u_node (
    .clk               (ring_clk),
    .rst_n             (reset_n),
    .frame_in          (frame_in),
    .frame_out         (chain_out),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  assign register_write = access_valid & access_write;

  // Status crossings, without reset so that they are current when the ring leaves reset
  rxv_sync #(
    .WIDTH (4)
  ) u_mult_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (pll_mult),
    .q     (mult_sync)
  );

  rxv_sync #(
    .WIDTH (2)
  ) u_lock_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({clock_good, lock_sample}),
    .q     (lock_status)
  );

  rxv_sync #(
    .WIDTH (SLICES + 1)
  ) u_gate_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (gate_state),
    .q     (gate_status)
  );

  // The multiplier is a bus: take a new value only when two synchronized samples agree.
  always_ff @(posedge ring_clk) begin
    mult_previous <= mult_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (mult_sync == mult_previous) begin
      mult_status <= mult_sync;
    end
  end

  // Reference domain state, synchronized without reset, so an apply that the reference side is still
  // finishing keeps busy high across a ring reset. Both bits pass one synchronizer to be seen at one edge.
  rxv_sync #(
    .WIDTH (2)
  ) u_reference_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     ({apply_acknowledge, reference_active}),
    .q     ({acknowledge_sync, reference_active_sync})
  );

  // Apply handshake. The reference reset clears the acknowledge one reference edge after the domain
  // reports the reset, so the ring sees the reset first and raises the request again.
  assign apply_write = register_write & (access_address == REG_PLL_APPLY);
  assign busy = apply_request | release_wait | acknowledge_sync;
  assign start = apply_write & ~busy;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      apply_request <= 1'b0;
      release_wait <= 1'b0;
    end else if (start) begin
      apply_request <= 1'b1;
    end else if (apply_request & acknowledge_sync & reference_active_sync) begin
      apply_request <= 1'b0;
      release_wait <= 1'b1;
    end else if (release_wait & ~reference_active_sync) begin
      apply_request <= 1'b1;
      release_wait <= 1'b0;
    end else if (release_wait & ~acknowledge_sync) begin
      release_wait <= 1'b0;
    end
  end

  // PLL_APPLY has no reset; a write that is dropped leaves the value being applied.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      apply_value <= access_write_data[3:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      dropped <= 1'b0;
    end else if (register_write && access_address == REG_PLL_STATUS) begin
      dropped <= 1'b0;
    end else if (apply_write & busy) begin
      dropped <= 1'b1;
    end
  end

  // Scratch
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      scratch <= '0;
    end else if (register_write && access_address == REG_SCRATCH) begin
      scratch <= access_write_data;
    end
  end

  // Read data
  always_comb begin
    case (access_address)
      REG_ID:           access_read_data = TOP_ID;
      REG_SCRATCH:      access_read_data = scratch;
      REG_PLL_APPLY:    access_read_data = {28'd0, apply_value};
      REG_PLL_STATUS:   access_read_data = {24'd0, dropped, busy, lock_status, mult_status};
      REG_SLEEP_STATUS: access_read_data = {{(31 - SLICES){1'b0}}, gate_status};
      default:          access_read_data = '0;
    endcase
  end

endmodule
