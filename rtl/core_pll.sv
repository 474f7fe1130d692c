// Port-only stand-in for the PLL hard macro; simulations use its behavioural model instead

/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module core_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic       bypass,
  input  logic [3:0] mult,
  output logic       clk_out,
  output logic       lock
);

  assign clk_out = 1'b0;
  assign lock = 1'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
