// Output register of one east port, with a skid entry behind it.
// The upstream stage sees the skid entry's empty flag as its ready, so the port's ready pin never reaches
// back into the merge. The pin ready decides only the two valid flags and the enable of this stage's own
// clock gate, so the pin carries a few loads instead of the whole data bank's enable.

module rxv_top_output #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             busy
);

  logic             held_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             main_free;
  logic             data_clk;

  // Handshake
  assign in_ready = ~skid_valid;
  assign in_accept = in_valid & in_ready;
  assign main_free = ~held_valid | out_ready;
  assign out_valid = held_valid & rst_n;
  assign busy = held_valid | skid_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      held_valid <= skid_valid | in_accept;
      skid_valid <= 1'b0;
    end else if (in_accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Data
  rxv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (main_free),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
