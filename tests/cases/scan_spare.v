// The small stitched block with a spare flop off the chains and a spare clock gate
module scan_small (clk, ring_clk, rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input ring_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [3:0] data_in;
  output [1:0] data_out;
  wire gated_clk;
  wire ring_clk_buffered;
  wire enable;
  wire chain_0_in;
  wire [4:0] core_q;
  wire [3:0] ring_q;
  wire ring_hold;
  wire [4:0] core_d;
  wire [3:0] ring_d;
  wire spare_g000_low;

  BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]), .Y(chain_0_in));
  AND2x2_ASAP7_75t_R enable_gate (.A(data_in[0]), .B(rst_n), .Y(enable));
  ICGx1_ASAP7_75t_R core_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_L ring_clock_buffer (.A(ring_clk), .Y(ring_clk_buffered));

  NAND2xp5_ASAP7_75t_R core_logic_0 (.A(data_in[1]), .B(core_q[4]), .Y(core_d[0]));
  XOR2xp5_ASAP7_75t_R core_logic_1 (.A(core_q[0]), .B(data_in[2]), .Y(core_d[1]));
  INVx1_ASAP7_75t_SL core_logic_2 (.A(core_q[1]), .Y(core_d[2]));
  OR2x2_ASAP7_75t_R core_logic_3 (.A(core_q[2]), .B(data_in[3]), .Y(core_d[3]));
  AND2x2_ASAP7_75t_L core_logic_4 (.A(core_q[3]), .B(rst_n), .Y(core_d[4]));
  SDFHx1_ASAP7_75t_R core_reg_0 (.CLK(clk), .D(core_d[0]), .SE(scan_en), .SI(chain_0_in), .QN(core_q[0]));
  SDFHx2_ASAP7_75t_L core_reg_1 (.CLK(clk), .D(core_d[1]), .SE(scan_en), .SI(core_q[0]), .QN(core_q[1]));
  SDFHx1_ASAP7_75t_R core_reg_2 (.CLK(gated_clk), .D(core_d[2]), .SE(scan_en), .SI(core_q[1]), .QN(core_q[2]));
  SDFHx1_ASAP7_75t_R core_reg_3 (.CLK(gated_clk), .D(core_d[3]), .SE(scan_en), .SI(core_q[2]), .QN(core_q[3]));
  SDFHx3_ASAP7_75t_R core_reg_4 (.CLK(gated_clk), .D(core_d[4]), .SE(scan_en), .SI(core_q[3]), .QN(core_q[4]));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(core_q[4]), .Y(scan_out[0]));

  INVx1_ASAP7_75t_R ring_logic_0 (.A(data_in[0]), .Y(ring_d[0]));
  NOR2xp33_ASAP7_75t_R ring_logic_1 (.A(ring_q[0]), .B(data_in[1]), .Y(ring_d[1]));
  INVx1_ASAP7_75t_R ring_logic_2 (.A(ring_q[1]), .Y(ring_d[2]));
  INVx1_ASAP7_75t_R ring_logic_3 (.A(ring_q[2]), .Y(ring_d[3]));
  SDFHx1_ASAP7_75t_R ring_reg_0 (.CLK(ring_clk_buffered), .D(ring_d[0]), .SE(scan_en), .SI(scan_in[1]), .QN(ring_q[0]));
  SDFHx1_ASAP7_75t_R ring_reg_1 (.CLK(ring_clk_buffered), .D(ring_d[1]), .SE(scan_en), .SI(ring_q[0]), .QN(ring_q[1]));
  BUFx2_ASAP7_75t_R hold_buffer (.A(ring_q[1]), .Y(ring_hold));
  SDFHx1_ASAP7_75t_R ring_reg_2 (.CLK(ring_clk_buffered), .D(ring_d[2]), .SE(scan_en), .SI(ring_hold), .QN(ring_q[2]));
  SDFHx1_ASAP7_75t_R ring_reg_3 (.CLK(ring_clk_buffered), .D(ring_d[3]), .SE(scan_en), .SI(ring_q[2]), .QN(ring_q[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(ring_q[3]), .Y(scan_out[1]));

  BUFx2_ASAP7_75t_R data_out_buffer_0 (.A(core_q[4]), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R data_out_buffer_1 (.A(ring_q[3]), .Y(data_out[1]));

  TIELOx1_ASAP7_75t_L spare_g000_tielo (.L(spare_g000_low));
  SDFHx1_ASAP7_75t_R spare_g000_sdf (.CLK(clk), .D(spare_g000_low), .SE(spare_g000_low), .SI(spare_g000_low), .QN());
  ICGx1_ASAP7_75t_R spare_g000_icg (.CLK(spare_g000_low), .ENA(spare_g000_low), .SE(spare_g000_low), .GCLK());
endmodule
