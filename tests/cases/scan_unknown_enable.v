// One flop takes its scan enable from an undriven net
module dgr (clk, cfg_clk, rst_n, scan_en, scan_in, scan_out, data_in);
  input clk;
  input cfg_clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire clk_b, gated, enable, n1, n2, n3, n4, s1, s2, scan_en_open;
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_b));
  TIELOx1_ASAP7_75t_L enable_tie (.L(enable));
  ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk_b), .ENA(enable), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_L \u_a.q_reg[0]  (.CLK(clk_b), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  INVx1_ASAP7_75t_SL inverter (.A(n1), .Y(n2));
  SDFHx2_ASAP7_75t_L \u_a.q_reg[1]  (.CLK(gated), .D(data_in), .SE(scan_en_open), .SI(n2), .QN(n3));
  SDFHx1_ASAP7_75t_L \u_a.q_reg[2]  (.CLK(gated), .D(n3), .SE(scan_en), .SI(n3), .QN(n4));
  assign scan_out[0] = n4;
  SDFHx1_ASAP7_75t_L \u_sync.first_stage  (.CLK(cfg_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(s1));
  SDFHx1_ASAP7_75t_L \u_sync.q  (.CLK(cfg_clk), .D(s1), .SE(scan_en), .SI(s1), .QN(s2));
  BUFx2_ASAP7_75t_L out_buffer (.A(s2), .Y(scan_out[1]));
endmodule
