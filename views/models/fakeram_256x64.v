// Behavioural model of the fakeram_256x64 single-port macro
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  localparam integer DEPTH = 256;

  reg [63:0] memory [0:DEPTH-1];
  integer index;

  // A write replaces the word and leaves rd_out unknown, so that a read result
  // taken on a write cycle shows up as X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        for (index = 0; index < DEPTH; index = index + 1)
          memory[index] <= {64{1'bx}};
      end
    end
  end
endmodule
