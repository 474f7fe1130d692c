// State sweep after a core reset: one word of both state SRAMs per cycle, valid flag clear

module rxv_slice_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_write,
  output logic [7:0] sweep_address,
  output logic       sweep_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 1'b1;
      sweep_done <= (sweep_address == 8'hff);
    end
  end

  assign sweep_write = ~sweep_done & rst_n;

endmodule
