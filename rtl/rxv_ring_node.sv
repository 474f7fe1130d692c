// One registered hop of the register ring

module rxv_ring_node
  import rxv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] frame_in,
  output logic [47:0] frame_out,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic [2:0]  hop;
  logic [31:0] response_data;
  logic [47:0] frame;

  // Request decode
  assign request = frame_in[RING_VALID] & ~frame_in[RING_RESPONSE];
  assign hop = frame_in[RING_HOP_LSB +: 3];

  // The access is held off during reset, so that registers without a reset behind the node keep their value.
  assign access_valid = request & (hop == 3'd0) & rst_n;
  assign access_write = frame_in[RING_WRITE];
  assign access_address = frame_in[RING_ADDRESS_LSB +: 10];
  assign access_write_data = frame_in[31:0];

  assign response_data = access_write ? access_write_data : access_read_data;

  // Hop register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (access_valid) begin
      frame <= {1'b1, 1'b1, access_write, hop, access_address, response_data};
    end else if (request) begin
      frame <= {frame_in[RING_VALID:RING_WRITE], hop - 3'd1, frame_in[RING_HOP_LSB-1:0]};
    end else begin
      frame <= frame_in;
    end
  end

  // Idle frames from the edge at which the reset takes effect
  assign frame_out = frame & {48{rst_n}};

endmodule
