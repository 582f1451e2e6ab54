// Two scan chains with one scan flop left out
module scan_loose_flop (clk, rst_n, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [6:0] q;

  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(q[0]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(clk), .D(q[2]), .SE(scan_en), .SI(q[2]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(q[3]), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(clk), .D(q[4]), .SE(scan_en), .SI(q[4]), .QN(scan_out[1]));

  // The stitch missed this flop: its scan input still takes its D
  SDFHx1_ASAP7_75t_R loose_flop (.CLK(clk), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(data_out));
endmodule
