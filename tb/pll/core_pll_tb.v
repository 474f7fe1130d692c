// PLL simulation model from unknown inputs: time advances and the rate follows a known multiplier
`timescale 1ps/1ps

module core_pll_tb;
  localparam real REF_HALF = 3333.5;

  reg        ref_clk;
  reg        reset;
  reg        bypass;
  reg  [3:0] mult;
  reg        ref_running = 1'b0;
  wire       clk_out;
  wire       lock;

  integer errors = 0;
  integer edges = 0;
  real    last_edge = -1.0;
  real    period = 0.0;

  core_pll dut (
    .ref_clk (ref_clk),
    .reset   (reset),
    .bypass  (bypass),
    .mult    (mult),
    .clk_out (clk_out),
    .lock    (lock)
  );

  always @(posedge clk_out) begin
    if (last_edge >= 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    edges = edges + 1;
  end

  always begin
    wait (ref_running);
    #REF_HALF ref_clk = ~ref_clk;
  end

  task expect_period(input real expected, input [8*40-1:0] what);
    begin
      if (period < expected - 2.0 || period > expected + 2.0) begin
        $display("FAIL core_pll model: %0s, period %0.1f ps, expected %0.1f ps", what, period, expected);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    // Every input unknown at time 0, then the oscillator's output enabled with the rest unknown
    #20000;
    $display("reached %0.0f ps with every input unknown", $realtime);
    bypass = 1'b0;
    #20000;
    if (edges < 10) begin
      $display("FAIL core_pll model: %0d clock edges in 20 ns with unknown reference, reset and multiplier", edges);
      errors = errors + 1;
    end
    expect_period(2.0 * REF_HALF / 7.0, "unknown reference and multiplier");

    // Reference running, multiplier with unknown bits: the default rate
    reset = 1'b1;
    mult = 4'b1x01;
    ref_clk = 1'b0;
    ref_running = 1'b1;
    #(20 * 2 * REF_HALF);
    expect_period(2.0 * REF_HALF / 7.0, "unknown multiplier");

    // Known multiplier out of reset: locks at its rate
    mult = 4'd5;
    #(4 * 2 * REF_HALF);
    reset = 1'b0;
    #(20 * 2 * REF_HALF);
    expect_period(2.0 * REF_HALF / 5.0, "multiplier 5");
    if (lock !== 1'b1) begin
      $display("FAIL core_pll model: no lock at multiplier 5");
      errors = errors + 1;
    end

    // Multiplier of 0: the default rate, no lock
    mult = 4'd0;
    #(20 * 2 * REF_HALF);
    expect_period(2.0 * REF_HALF / 7.0, "multiplier 0");
    if (lock !== 1'b0) begin
      $display("FAIL core_pll model: lock at multiplier 0");
      errors = errors + 1;
    end

    if (errors == 0)
      $display("PASS core_pll model: %0d clock edges in %0.0f ps", edges, $realtime);
    $finish;
  end
endmodule
