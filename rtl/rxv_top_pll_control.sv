// PLL configuration, lock filter and apply sequence in the reference clock domain.
// The multiplier lives only here and is reset to the default by pll_rst_n. An apply request from the ring
// clears clock good, which resets the core, writes the held value to the PLL four reference cycles later
// and then acknowledges; the acknowledge falls when the request does. Clock good returns after 64
// consecutive locked samples. The domain's registered reset goes to the ring side as well, so that the
// ring can tell a reset that clears the acknowledge from the end of the handshake.

module rxv_top_pll_control
  import rxv_pkg::*;
(
  input  logic       ref_clk,
  input  logic       pll_rst_n,
  input  logic       test_mode,
  input  logic       apply_request,
  input  logic [3:0] apply_value,
  output logic       apply_acknowledge,
  output logic       reference_active,
  output logic       pll_reset,
  output logic [3:0] pll_mult,
  input  logic       pll_lock,
  output logic       lock_sample,
  output logic       clock_good
);

  localparam int FILTER_BITS = $clog2(LOCK_FILTER_CYCLES);
  localparam logic [FILTER_BITS-1:0] FILTER_LAST = FILTER_BITS'(LOCK_FILTER_CYCLES - 1);
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  typedef enum logic [1:0] {
    APPLY_IDLE,
    APPLY_SETTLE,
    APPLY_DONE
  } apply_state_t;

  logic                   reset_sync_n;
  logic                   reset_n;
  logic                   request_sync;
  apply_state_t           apply_state;
  logic [1:0]             settle_count;
  logic                   apply_start;
  logic                   apply_write;
  logic                   apply_hold;
  logic [FILTER_BITS-1:0] locked_count;

  // Reference reset
  rxv_reset_sync u_reset_sync (
    .clk       (ref_clk),
    .rst_n     (pll_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_sync_n)
  );

  always_ff @(posedge ref_clk) begin
    reset_n <= reset_sync_n;
  end

  assign reference_active = reset_n;

  // PLL reset pin, released at the first edge after the domain leaves reset
  always_ff @(posedge ref_clk) begin
    pll_reset <= ~reset_n;
  end

  // Apply request from the ring domain; left without reset, so a request held across a reference reset
  // is seen again as soon as the reset ends
  rxv_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (apply_request),
    .q     (request_sync)
  );

  // Apply sequence
  assign apply_start = (apply_state == APPLY_IDLE) & request_sync & ~apply_acknowledge;
  assign apply_write = (apply_state == APPLY_SETTLE) & request_sync & (settle_count == SETTLE_LAST);
  assign apply_hold = apply_start | (apply_state == APPLY_SETTLE);

  always_ff @(posedge ref_clk) begin
    if (!reset_n) begin
      apply_state <= APPLY_IDLE;
      settle_count <= '0;
      apply_acknowledge <= 1'b0;
    end else begin
      case (apply_state)
        APPLY_IDLE: begin
          settle_count <= '0;
          if (apply_start) begin
            apply_state <= APPLY_SETTLE;
          end
        end
        APPLY_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          // A request withdrawn by a ring reset abandons the apply before the pins change.
          if (!request_sync) begin
            apply_state <= APPLY_IDLE;
          end else if (apply_write) begin
            apply_state <= APPLY_DONE;
            apply_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            apply_state <= APPLY_IDLE;
            apply_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Multiplier; apply_value is held by the ring side while the request is high.
  always_ff @(posedge ref_clk) begin
    if (!reset_n) begin
      pll_mult <= PLL_DEFAULT_MULT;
    end else if (apply_write) begin
      pll_mult <= apply_value;
    end
  end

  // Lock capture, a timed path from the PLL's lock pin
  always_ff @(posedge ref_clk) begin
    if (!reset_n) begin
      lock_sample <= 1'b0;
    end else begin
      lock_sample <= pll_lock;
    end
  end

  // Lock filter; the apply holds it clear until the new multiplier is on the pins.
  always_ff @(posedge ref_clk) begin
    if (!reset_n || !lock_sample || apply_hold) begin
      locked_count <= '0;
      clock_good <= 1'b0;
    end else if (locked_count == FILTER_LAST) begin
      clock_good <= 1'b1;
    end else begin
      locked_count <= locked_count + 1'b1;
    end
  end

endmodule
