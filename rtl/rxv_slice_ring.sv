// Ring side of the slice: its ring node, SCRATCH and the synchronized slice status

module rxv_slice_ring
  import rxv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  input  logic        sweep_done,
  input  logic        asleep
);

  localparam logic [31:0] SLICE_ID = ID_BASE + 32'd2;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic [31:0] scratch;
  logic [1:0]  status;

  // Ring hop
  rxv_ring_node u_node (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_in          (ring_in),
    .frame_out         (ring_out),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  // Core domain status, synchronized without reset so that it is current when the ring leaves reset
  rxv_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({asleep, sweep_done}),
    .q     (status)
  );

  // SCRATCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (access_valid & access_write & (access_address == REG_SCRATCH)) begin
      scratch <= access_write_data;
    end
  end

  // Read data
  always_comb begin
    case (access_address)
      REG_ID:           access_read_data = SLICE_ID;
      REG_SCRATCH:      access_read_data = scratch;
      REG_SLICE_STATUS: access_read_data = {30'd0, status};
      default:          access_read_data = '0;
    endcase
  end

endmodule
