// Two-chain scan block for the pattern check

module atpg_mini (clk, rst_n, scan_en, a, scan_in, y, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] a;
 input [1:0] scan_in;
 output [1:0] y;
 output [1:0] scan_out;

 wire se;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n4a;
 wire li0;
 wire li1;
 wire sb;
 wire so0;
 wire so1;
 wire gclk;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(se));
 NAND2xp5_ASAP7_75t_L g0 (.A(a[0]), .B(q3), .Y(n0));
 XOR2xp5_ASAP7_75t_L g1 (.A(q0), .B(a[1]), .Y(n1));
 AO21x1_ASAP7_75t_L g2 (.A1(a[2]), .A2(q1), .B(q4), .Y(n2));
 NOR2xp33_ASAP7_75t_L g3 (.A(a[3]), .B(q2), .Y(n3));
 OR2x2_ASAP7_75t_L g4a (.A(q0), .B(a[0]), .Y(n4a));
 AND2x2_ASAP7_75t_L g4 (.A(n4a), .B(rst_n), .Y(n4));
 INVx1_ASAP7_75t_L g5 (.A(q2), .Y(y[0]));
 XNOR2xp5_ASAP7_75t_L g6 (.A(q4), .B(a[3]), .Y(y[1]));
 BUFx2_ASAP7_75t_L scan_buffer (.A(q1), .Y(sb));
 ICGx1_ASAP7_75t_L \u_gate.u_cell  (.CLK(clk), .ENA(n1), .SE(se), .GCLK(gclk));

 DLLx1_ASAP7_75t_L scan_lockup_in_0 (.CLK(clk), .D(scan_in[0]), .Q(li0));
 SDFHx1_ASAP7_75t_L \u_state.f0  (.CLK(clk), .D(n0), .SE(se), .SI(li0), .QN(q0));
 SDFHx1_ASAP7_75t_L \u_state.f1  (.CLK(clk), .D(n1), .SE(se), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L \u_state.f2[0]  (.CLK(clk), .D(n2), .SE(se), .SI(sb), .QN(q2));
 DLLx1_ASAP7_75t_L scan_lockup_out_0 (.CLK(clk), .D(q2), .Q(so0));

 DLLx1_ASAP7_75t_L scan_lockup_in_1 (.CLK(clk), .D(scan_in[1]), .Q(li1));
 SDFHx1_ASAP7_75t_L \u_state.f3  (.CLK(gclk), .D(n3), .SE(se), .SI(li1), .QN(q3));
 SDFHx1_ASAP7_75t_L \u_state.f4  (.CLK(gclk), .D(n4), .SE(se), .SI(q3), .QN(q4));
 DLLx1_ASAP7_75t_L scan_lockup_out_1 (.CLK(clk), .D(q4), .Q(so1));

 assign scan_out[0] = so0;
 assign scan_out[1] = so1;
endmodule
