// Two-chain scan netlist, one flip-flop without scan enable

module scan_mini (clk,
    link_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input link_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain0_4;
 wire chain0_5;
 wire chain0_6;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire chain1_4;
 wire chain1_5;
 wire chain1_6;
 wire gated_clk;
 wire scan_chain_out_0;

 DLLx1_ASAP7_75t_L scan_lockup_in_0 (.CLK(clk),
    .D(scan_in[0]),
    .Q(chain0_1));
 SDFHx1_ASAP7_75t_L flop_a (.CLK(clk),
    .D(1'b0),
    .QN(chain0_2),
    .SE(scan_en),
    .SI(chain0_1));
 BUFx2_ASAP7_75t_L buffer_a (.A(chain0_2),
    .Y(chain0_3));
 ICGx1_ASAP7_75t_L gate_b (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop_b (.CLK(gated_clk),
    .D(1'b0),
    .QN(chain0_4),
    .SE(1'b0),
    .SI(chain0_3));
 INVx1_ASAP7_75t_SL inverter_b (.A(chain0_4),
    .Y(chain0_5));
 SDFHx2_ASAP7_75t_SL flop_c (.CLK(clk),
    .D(chain0_2),
    .QN(chain0_6),
    .SE(scan_en),
    .SI(chain0_5));
 DLLx2_ASAP7_75t_L scan_lockup_out_0 (.CLK(clk),
    .D(chain0_6),
    .Q(scan_chain_out_0));
 SDFHx1_ASAP7_75t_L flop_d (.CLK(link_clk),
    .D(1'b1),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_e (.CLK(link_clk),
    .D(chain1_1),
    .QN(chain1_2),
    .SE(scan_en),
    .SI(chain1_1));
 DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(link_clk),
    .D(chain1_2),
    .Q(chain1_3));
 SDFHx1_ASAP7_75t_L flop_f (.CLK(clk),
    .D(1'b0),
    .QN(chain1_4),
    .SE(scan_en),
    .SI(chain1_3));
 SDFHx1_ASAP7_75t_L flop_g (.CLK(clk),
    .D(chain1_4),
    .QN(chain1_5),
    .SE(scan_en),
    .SI(chain1_4));
 SDFHx1_ASAP7_75t_L flop_h (.CLK(clk),
    .D(1'b1),
    .QN(chain1_6),
    .SE(scan_en),
    .SI(chain1_5));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(chain1_6),
    .B(test_mode),
    .Y(scan_out[1]));
 assign scan_out[0] = scan_chain_out_0;
endmodule
