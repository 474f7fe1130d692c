// Hub input stage: west header register, hdr_ready and queue_busy.
// Every entry held here is written into its queue at the next edge, so the stage never stalls. hdr_ready
// is registered from the queues' almost-full flags, which leave room for the three entries that can still
// arrive before a fall of hdr_ready takes effect. A setup entry takes the place of a header, with
// hdr_ready held low for the edge at which it is inserted.

module rxv_hub_input
  import rxv_pkg::*;
#(
  parameter int WIDTH = HDR_COMMAND + 1
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             hdr_valid,
  input  logic [WIDTH-1:0] hdr_data,
  output logic             hdr_ready,
  input  logic             setup_insert,
  input  logic             setup_pending_next,
  input  logic [10:0]      setup_qpn,
  input  logic [23:0]      setup_psn,
  input  logic [3:0]       almost_full,
  input  logic [3:0]       occupied,
  output logic [3:0]       push_valid,
  output logic [WIDTH-1:0] push_data,
  output logic [3:0]       queue_busy
);

  logic             ready;
  logic             accept;
  logic [3:0]       header_target;
  logic [3:0]       setup_target;
  logic [3:0]       stage_next;
  logic [WIDTH-1:0] header_entry;
  logic [WIDTH-1:0] command_entry;

  assign hdr_ready = ready & port_rst_n;
  assign accept = hdr_valid & hdr_ready;

  // Queue select by qpn[1:0]
  assign header_target = 4'b0001 << hdr_data[HDR_QPN_LSB +: 2];
  assign setup_target = 4'b0001 << setup_qpn[1:0];

  // hdr_ready is low whenever a setup is pending, so the two loads never meet.
  assign stage_next = setup_insert ? setup_target : (accept ? header_target : 4'b0000);

  // Entry formats
  always_comb begin
    header_entry = hdr_data;
    header_entry[HDR_COMMAND] = 1'b0;
    command_entry = '0;
    command_entry[HDR_COMMAND] = 1'b1;
    command_entry[HDR_QPN_LSB +: 11] = setup_qpn;
    command_entry[HDR_PSN_LSB +: 24] = setup_psn;
  end

  // Stage registers
  // The data register loads every cycle, because push_valid alone marks an entry and it never waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      push_valid <= '0;
      push_data <= '0;
      queue_busy <= '0;
    end else begin
      ready <= ~(|almost_full) & ~setup_pending_next;
      push_valid <= stage_next;
      push_data <= setup_insert ? command_entry : header_entry;
      queue_busy <= stage_next | push_valid | occupied | (setup_pending_next ? setup_target : 4'b0000);
    end
  end

endmodule
