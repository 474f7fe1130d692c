// PLL simulation model whose oscillator loop reads a continuous assignment, which may be unknown at time 0
`timescale 1ps/1ps

module core_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire       bypass,
  input  wire [3:0] mult,
  output wire       clk_out,
  output wire       lock
);
  localparam integer LOCK_CYCLES = 8;
  localparam integer DEFAULT_MULT = 7;
  localparam real NOMINAL_PERIOD = 6667.0;

  real ref_period = NOMINAL_PERIOD;
  real last_rise = -1.0;
  real next_edge = 0.0;
  real half_period;
  reg  vco = 1'b0;
  reg  [3:0] mult_counted = 4'd0;
  integer lock_count = 0;
  integer rate;

  wire mult_valid = (^mult !== 1'bx) && (mult != 4'd0);

  // reference period
  always @(posedge ref_clk) begin
    if (last_rise >= 0.0)
      ref_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // Before lock the oscillator already runs at the rate of the current mult (the
  // default 7 while mult is unknown or zero) and never stops; it is not phase-aligned.
  always begin
    rate = mult_valid ? {28'd0, mult} : DEFAULT_MULT;
    half_period = ref_period / (2.0 * rate);
    if (half_period < 1.0)
      half_period = 1.0;
    next_edge = next_edge + half_period;
    if (next_edge < $realtime + 1.0)
      next_edge = $realtime + 1.0;
    #(next_edge - $realtime) vco = ~vco;
  end

  // lock counter
  always @(posedge ref_clk) begin
    if (reset !== 1'b0 || !mult_valid) begin
      lock_count <= 0;
      mult_counted <= mult;
    end else if (mult !== mult_counted) begin
      lock_count <= 1;
      mult_counted <= mult;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end
  end

  // Lock drops as soon as reset rises or mult leaves the value that was counted.
  assign lock = (lock_count == LOCK_CYCLES) && (reset === 1'b0) && (mult === mult_counted);
  assign clk_out = bypass ? ref_clk : vco;
endmodule
