// Behavioural simulation model of the core_pll hard macro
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
  localparam real LONGEST_WAIT = 1.0e9;

  real ref_period = NOMINAL_PERIOD;
  real last_rise = -1.0;
  real next_edge = 0.0;
  real half_period;
  reg  vco = 1'b0;
  reg  [3:0] mult_counted = 4'd0;
  integer lock_count = 0;
  integer rate;

  // A multiplier counts only when every bit is known and it is not zero. This is a function, not a
  // wire, because at time 0 a simulator may run the oscillator loop before any continuous assignment.
  function automatic known_mult(input [3:0] value);
    known_mult = (^value === 1'b0 || ^value === 1'b1) && value !== 4'd0;
  endfunction

  // reference period
  always @(posedge ref_clk) begin
    if (last_rise >= 0.0)
      ref_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  // Before lock the oscillator already runs at the rate of the current mult (the
  // default 7 while mult is unknown or zero) and never stops; it is not phase-aligned.
  // Every wait is at least 1 ps and at most 1 ms, whatever the inputs, so that time always advances.
  // The comparisons are written so that a NaN also takes the bound.
  always begin
    if (known_mult(mult))
      rate = mult;
    else
      rate = DEFAULT_MULT;
    if (ref_period >= 1.0 && ref_period <= LONGEST_WAIT)
      half_period = ref_period / (2.0 * rate);
    else
      half_period = NOMINAL_PERIOD / (2.0 * rate);
    if (!(half_period >= 1.0))
      half_period = 1.0;
    next_edge = next_edge + half_period;
    if (!(next_edge >= $realtime + 1.0 && next_edge <= $realtime + LONGEST_WAIT))
      next_edge = $realtime + half_period;
    #(next_edge - $realtime) vco = ~vco;
  end

  // lock counter
  always @(posedge ref_clk) begin
    if (reset !== 1'b0 || !known_mult(mult)) begin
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
