module aoe_top (clk,
    ring_clk,
    rst_n,
    ring_rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire clk_root;
 wire gated_clk;
 wire r1_q;
 wire r1_lockup;
 wire t0_q;
 wire t1_q;
 wire t2_q;
 wire t3_q;
 wire t4_q;
 wire t5_q;
 wire t6_q;
 wire t7_q;
 wire chain0;
 wire chain1;
 wire chain2;
 wire chain3;
 wire chain4;
 wire chain5;
 wire chain6;
 wire chain7;
 wire slice_data0;
 wire slice_data1;
 wire slice_data2;
 wire slice_data3;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(data_in),
    .GCLK(gated_clk),
    .SE(scan_en));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk_root),
    .D(chain0),
    .Q(t0_q));
 SDFHx1_ASAP7_75t_R t0 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(t0_q));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(clk_root),
    .D(chain1),
    .Q(r1_lockup));
 SDFHx1_ASAP7_75t_R r1 (.CLK(ring_clk),
    .D(data_in),
    .QN(r1_q),
    .SE(scan_en),
    .SI(r1_lockup));
 DLLx1_ASAP7_75t_R scan_lockup_1a (.CLK(ring_clk),
    .D(r1_q),
    .Q(t1_q));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(t1_q));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(clk_root),
    .D(chain2),
    .Q(t2_q));
 SDFHx1_ASAP7_75t_R t2 (.CLK(gated_clk),
    .D(data_in),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(t2_q));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(clk_root),
    .D(chain3),
    .Q(t3_q));
 SDFHx1_ASAP7_75t_R t3 (.CLK(gated_clk),
    .D(data_in),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(t3_q));
 DLLx1_ASAP7_75t_R scan_lockup_4 (.CLK(clk_root),
    .D(chain4),
    .Q(t4_q));
 SDFHx1_ASAP7_75t_R t4 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[4]),
    .SE(scan_en),
    .SI(t4_q));
 DLLx1_ASAP7_75t_R scan_lockup_5 (.CLK(clk_root),
    .D(chain5),
    .Q(t5_q));
 SDFHx1_ASAP7_75t_R t5 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[5]),
    .SE(scan_en),
    .SI(t5_q));
 DLLx1_ASAP7_75t_R scan_lockup_6 (.CLK(clk_root),
    .D(chain6),
    .Q(t6_q));
 SDFHx1_ASAP7_75t_R t6 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[6]),
    .SE(scan_en),
    .SI(t6_q));
 DLLx1_ASAP7_75t_R scan_lockup_7 (.CLK(clk_root),
    .D(chain7),
    .Q(t7_q));
 SDFHx1_ASAP7_75t_R t7 (.CLK(clk_root),
    .D(data_in),
    .QN(scan_out[7]),
    .SE(scan_en),
    .SI(t7_q));
 aoe_slice u_slice0 (.clk(clk_root),
    .scan_en(scan_en),
    .data_in(data_in),
    .data_out(slice_data0),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({chain1, chain0}));
 aoe_slice u_slice1 (.clk(clk_root),
    .scan_en(scan_en),
    .data_in(data_in),
    .data_out(slice_data1),
    .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({chain3, chain2}));
 aoe_slice u_slice2 (.clk(clk_root),
    .scan_en(scan_en),
    .data_in(data_in),
    .data_out(slice_data2),
    .scan_in({scan_in[5], scan_in[4]}),
    .scan_out({chain5, chain4}));
 aoe_slice u_slice3 (.clk(clk_root),
    .scan_en(scan_en),
    .data_in(data_in),
    .data_out(slice_data3),
    .scan_in({scan_in[7], scan_in[6]}),
    .scan_out({chain7, chain6}));
 AND4x1_ASAP7_75t_R data_gate (.A(slice_data0),
    .B(slice_data1),
    .C(slice_data2),
    .D(slice_data3),
    .Y(data_out));
endmodule
