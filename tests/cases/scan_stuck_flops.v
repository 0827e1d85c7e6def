// Tiny slice netlist in which one flop of chain 3 and one of chain 5 do not shift
module pwo_slice (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .QN(chain0_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .QN(scan_out[0]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .QN(chain1_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .QN(scan_out[1]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk),
    .QN(chain2_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk),
    .QN(scan_out[2]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk),
    .QN(chain3_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk),
    .QN(scan_out[3]),
    .D(1'b0),
    .SE(1'b0),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk),
    .QN(chain4_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk),
    .QN(scan_out[4]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk),
    .QN(chain5_q0),
    .D(open_d),
    .SE(1'b0),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk),
    .QN(scan_out[5]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk),
    .QN(chain6_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk),
    .QN(scan_out[6]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(clk),
    .QN(chain7_q0),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(clk),
    .QN(scan_out[7]),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain7_q0));
endmodule
