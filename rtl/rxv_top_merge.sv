// Round-robin merge of two result streams into one registered output.
// Each input has one skid entry, and its ready is that entry's empty flag, so neither neighbour sees a
// combinational ready. An input's candidate is its skid entry when full, otherwise the incoming item.
// When the output register is free the arbiter takes one candidate and a losing incoming item drops
// into its skid entry. With MARK_SOURCE set, out_source records which input the output came from.

module rxv_top_merge #(
  parameter int WIDTH = 128,
  parameter bit MARK_SOURCE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             a_valid,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_ready,
  input  logic             b_valid,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_source,
  input  logic             out_ready,
  output logic             busy
);

  logic [1:0]       in_valid;
  logic [WIDTH-1:0] in_data [2];
  logic [1:0]       skid_valid;
  logic [WIDTH-1:0] skid_data [2];
  logic [1:0]       candidate;
  logic [WIDTH-1:0] candidate_data [2];
  logic [1:0]       grant;
  logic             prefer_b;
  logic             out_free;

  assign in_valid = {b_valid, a_valid};
  assign in_data[0] = a_data;
  assign in_data[1] = b_data;

  assign a_ready = ~skid_valid[0];
  assign b_ready = ~skid_valid[1];
  assign busy = out_valid | (|skid_valid);

  // Candidates
  assign candidate = skid_valid | in_valid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      candidate_data[i] = skid_valid[i] ? skid_data[i] : in_data[i];
    end
  end

  // Arbitration
  assign out_free = ~out_valid | out_ready;
  assign grant[0] = out_free & candidate[0] & (~candidate[1] | ~prefer_b);
  assign grant[1] = out_free & candidate[1] & (~candidate[0] | prefer_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_b <= 1'b0;
    end else if (|grant) begin
      prefer_b <= grant[0];
    end
  end

  // Skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
    end else begin
      skid_valid <= candidate & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!skid_valid[i]) begin
        skid_data[i] <= in_data[i];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      out_data <= grant[1] ? candidate_data[1] : candidate_data[0];
    end
  end

  if (MARK_SOURCE) begin : g_source
    always_ff @(posedge clk) begin
      if (|grant) begin
        out_source <= grant[1];
      end
    end
  end else begin : g_no_source
    assign out_source = 1'b0;
  end

endmodule
