// Behavioural model of the fakeregfile_64x64 macro, one write and one read port
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out
);
  localparam integer DEPTH = 64;

  reg [63:0] memory [0:DEPTH-1];
  integer index;

  // The Liberty gives no polarity, so enables are taken active high and a mask bit of 1 writes that bit.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (index = 0; index < DEPTH; index = index + 1)
        memory[index] <= {64{1'bx}};
    end
  end

  // A read of the word being written returns the old word; without ren_in the output holds.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {64{1'bx}};
  end
endmodule
