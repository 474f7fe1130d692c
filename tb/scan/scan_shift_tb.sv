// Scan shift bench: drives pattern.mem into scan_in and writes scan_out to samples.txt

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_plan::*;

  localparam realtime PERIOD = 10.0;

  logic              shift_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int                samples;

  scan_dut u_dut (
    .shift_clk (shift_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Inputs change after the falling edge and scan_out is sampled just before the rising edge,
  // so sample t holds the bit that entered t cycles earlier in a chain of t flops.
  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("samples.txt", "w");
    for (int t = 0; t < CYCLES; t++) begin
      #(PERIOD * 0.1) scan_in = pattern[t];
      #(PERIOD * 0.3) $fwrite(samples, "%b\n", scan_out);
      #(PERIOD * 0.1) shift_clk = 1'b1;
      #(PERIOD * 0.5) shift_clk = 1'b0;
    end
    $fwrite(samples, "end\n");
    $fclose(samples);
    $finish;
  end

endmodule
