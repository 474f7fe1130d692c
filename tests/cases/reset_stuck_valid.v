// Broken copy of reset_small.v: the valid register holds without the registered reset, so it stays unknown
module reset_small (clk, rst_n, in_valid, in_data, in_ready, out_valid, out_data, out_ready);
  input clk;
  input rst_n;
  input in_valid;
  input [1:0] in_data;
  output in_ready;
  output out_valid;
  output [1:0] out_data;
  input out_ready;
  wire sync_first_qn;
  wire sync_first;
  wire sync_second_qn;
  wire sync_second;
  wire reset_qn;
  wire reset_n;
  wire ready_n;
  wire hold;
  wire valid_raw;
  wire valid_next;
  wire valid_qn;
  wire ready_or;
  wire in_valid_n;
  wire [1:0] take;
  wire [1:0] keep;
  wire [1:0] data_next;
  wire [1:0] data_qn;

  DFFHQNx1_ASAP7_75t_R \u_reset_sync.sync_first  (.CLK(clk), .D(rst_n), .QN(sync_first_qn));
  INVx1_ASAP7_75t_R sync_first_inverter (.A(sync_first_qn), .Y(sync_first));
  DFFHQNx1_ASAP7_75t_R \u_reset_sync.sync_second  (.CLK(clk), .D(sync_first), .QN(sync_second_qn));
  INVx1_ASAP7_75t_R sync_second_inverter (.A(sync_second_qn), .Y(sync_second));
  DFFHQNx1_ASAP7_75t_R reset_reg (.CLK(clk), .D(sync_second), .QN(reset_qn));
  INVx1_ASAP7_75t_R reset_inverter (.A(reset_qn), .Y(reset_n));

  INVx1_ASAP7_75t_R ready_inverter (.A(out_ready), .Y(ready_n));
  AND2x2_ASAP7_75t_R hold_gate (.A(out_valid), .B(ready_n), .Y(hold));
  OR2x2_ASAP7_75t_R valid_gate (.A(in_valid), .B(hold), .Y(valid_raw));
  BUFx2_ASAP7_75t_R valid_reset_gate (.A(valid_raw), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_next), .QN(valid_qn));
  INVx2_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(out_valid));

  OR2x2_ASAP7_75t_R ready_gate (.A(valid_qn), .B(out_ready), .Y(ready_or));
  AND2x2_ASAP7_75t_R ready_reset_gate (.A(ready_or), .B(reset_n), .Y(in_ready));

  INVx1_ASAP7_75t_R in_valid_inverter (.A(in_valid), .Y(in_valid_n));
  AND2x2_ASAP7_75t_R take_0 (.A(in_valid), .B(in_data[0]), .Y(take[0]));
  AND2x2_ASAP7_75t_R keep_0 (.A(in_valid_n), .B(out_data[0]), .Y(keep[0]));
  OR2x2_ASAP7_75t_R next_0 (.A(take[0]), .B(keep[0]), .Y(data_next[0]));
  DFFHQNx1_ASAP7_75t_R \data_reg[0]  (.CLK(clk), .D(data_next[0]), .QN(data_qn[0]));
  INVx1_ASAP7_75t_R data_inverter_0 (.A(data_qn[0]), .Y(out_data[0]));
  AND2x2_ASAP7_75t_R take_1 (.A(in_valid), .B(in_data[1]), .Y(take[1]));
  AND2x2_ASAP7_75t_R keep_1 (.A(in_valid_n), .B(out_data[1]), .Y(keep[1]));
  OR2x2_ASAP7_75t_R next_1 (.A(take[1]), .B(keep[1]), .Y(data_next[1]));
  DFFHQNx1_ASAP7_75t_R \data_reg[1]  (.CLK(clk), .D(data_next[1]), .QN(data_qn[1]));
  INVx1_ASAP7_75t_R data_inverter_1 (.A(data_qn[1]), .Y(out_data[1]));
endmodule
