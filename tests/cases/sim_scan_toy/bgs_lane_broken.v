// The toy stand-in for bgs_lane with the link into chain 2, flop 1 cut (its SI tied low)
module bgs_lane (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire chain0_q0;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_R chain0_flop1 (.QN(chain0_q1), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .CLK(clk));
  wire chain0_q2;
  SDFHx1_ASAP7_75t_R chain0_flop2 (.QN(chain0_q2), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .CLK(clk));
  BUFx2_ASAP7_75t_R chain0_out (.Y(scan_out[0]), .A(chain0_q2));

  wire chain1_q0;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(chain1_q1), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .CLK(clk));
  wire chain1_n1;
  INVx1_ASAP7_75t_R chain1_inv1 (.Y(chain1_n1), .A(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_R chain1_flop2 (.QN(chain1_q2), .D(1'b0), .SE(scan_en), .SI(chain1_n1), .CLK(clk));
  wire chain1_q3;
  SDFHx1_ASAP7_75t_R chain1_flop3 (.QN(chain1_q3), .D(1'b0), .SE(scan_en), .SI(chain1_q2), .CLK(clk));
  BUFx2_ASAP7_75t_R chain1_out (.Y(scan_out[1]), .A(chain1_q3));

  wire chain2_q0;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.QN(chain2_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_R chain2_flop1 (.QN(chain2_q1), .D(1'b0), .SE(scan_en), .SI(1'b0), .CLK(clk));
  BUFx2_ASAP7_75t_R chain2_out (.Y(scan_out[2]), .A(chain2_q1));

  wire chain3_q0;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.QN(chain3_q0), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_R chain3_flop1 (.QN(chain3_q1), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .CLK(clk));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_R chain3_flop2 (.QN(chain3_q2), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .CLK(clk));
  wire chain3_q3;
  SDFHx1_ASAP7_75t_R chain3_flop3 (.QN(chain3_q3), .D(1'b0), .SE(scan_en), .SI(chain3_q2), .CLK(clk));
  wire chain3_n3;
  INVx1_ASAP7_75t_R chain3_inv3 (.Y(chain3_n3), .A(chain3_q3));
  wire chain3_q4;
  SDFHx1_ASAP7_75t_R chain3_flop4 (.QN(chain3_q4), .D(1'b0), .SE(scan_en), .SI(chain3_n3), .CLK(clk));
  BUFx2_ASAP7_75t_R chain3_out (.Y(scan_out[3]), .A(chain3_q4));

endmodule
