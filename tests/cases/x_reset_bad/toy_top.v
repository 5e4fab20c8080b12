module aoe_top (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    link_req_valid,
    link_req_ready,
    link_req_hdr,
    link_req_hdr_valid,
    link_wr_valid,
    link_wr_ready,
    link_wr_data,
    link_wr_mask,
    link_cpl_valid,
    link_cpl_ready,
    link_cpl_data,
    link_cpl_rec_valid,
    mem_req_valid,
    mem_req_hdr,
    mem_req_hdr_valid,
    mem_req_credit,
    mem_wr_valid,
    mem_wr_data,
    mem_wr_mask,
    mem_wr_credit,
    mem_rd_valid,
    mem_rd_data,
    mem_rd_tag,
    mem_rd_credit,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input link_req_valid;
 output link_req_ready;
 input [511:0] link_req_hdr;
 input [3:0] link_req_hdr_valid;
 input link_wr_valid;
 output link_wr_ready;
 input [511:0] link_wr_data;
 input [63:0] link_wr_mask;
 output link_cpl_valid;
 input link_cpl_ready;
 output [511:0] link_cpl_data;
 output [3:0] link_cpl_rec_valid;
 output mem_req_valid;
 output [511:0] mem_req_hdr;
 output [3:0] mem_req_hdr_valid;
 input mem_req_credit;
 output mem_wr_valid;
 output [511:0] mem_wr_data;
 output [63:0] mem_wr_mask;
 input mem_wr_credit;
 input mem_rd_valid;
 input [511:0] mem_rd_data;
 input [4:0] mem_rd_tag;
 output mem_rd_credit;
 input ring_in_valid;
 input [7:0] ring_in_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 input scan_en;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire stage_n;
 wire reset_n;
 wire ready_n;
 wire valid_qn;
 wire valid_next;
 wire ring_stage_n;
 wire ring_reset_n;
 wire ring_valid_qn;
 wire ring_valid_next;
 wire tie_low;

 DFFHQNx1_ASAP7_75t_R reset_stage1 (.CLK(clk),
    .D(rst_n),
    .QN(stage_n));
 DFFHQNx1_ASAP7_75t_R reset_stage2 (.CLK(clk),
    .D(stage_n),
    .QN(reset_n));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .D(reset_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_n),
    .Y(link_req_ready));
 AND2x2_ASAP7_75t_R valid_gate (.A(reset_n),
    .B(valid_qn),
    .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk),
    .D(valid_next),
    .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn),
    .Y(link_cpl_valid));
 DFFHQNx1_ASAP7_75t_R ring_stage1 (.CLK(ring_clk),
    .D(ring_rst_n),
    .QN(ring_stage_n));
 DFFHQNx1_ASAP7_75t_R ring_stage2 (.CLK(ring_clk),
    .D(ring_stage_n),
    .QN(ring_reset_n));
 AND2x2_ASAP7_75t_R ring_valid_gate (.A(ring_reset_n),
    .B(ring_valid_qn),
    .Y(ring_valid_next));
 DFFHQNx1_ASAP7_75t_R ring_valid_reg (.CLK(ring_clk),
    .D(ring_valid_next),
    .QN(ring_valid_qn));
 INVx1_ASAP7_75t_R ring_valid_inverter (.A(ring_valid_qn),
    .Y(ring_out_valid));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 assign link_wr_ready = tie_low;
 assign link_cpl_rec_valid = {tie_low, tie_low, tie_low, tie_low};
 assign mem_req_valid = tie_low;
 assign mem_req_hdr_valid = {tie_low, tie_low, tie_low, tie_low};
 assign mem_wr_valid = tie_low;
 assign mem_rd_credit = tie_low;
endmodule
