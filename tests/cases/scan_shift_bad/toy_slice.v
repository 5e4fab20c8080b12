module aoe_slice (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 SDFHx1_ASAP7_75t_R s0 (.CLK(clk_root),
    .D(data_in),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R s1 (.CLK(clk_root),
    .D(q0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_SL s2 (.CLK(clk_root),
    .D(q1),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 BUFx2_ASAP7_75t_R scan_port_buffer_1 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R s3 (.CLK(clk_root),
    .D(q2),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R s4 (.CLK(clk_root),
    .D(q3),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 BUFx2_ASAP7_75t_R scan_port_buffer_2 (.A(q4),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_inverter (.A(q4),
    .Y(data_out));
endmodule
