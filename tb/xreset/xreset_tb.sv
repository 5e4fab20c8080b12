`timescale 1ps/1ps

module xreset_tb;
  localparam int RESET_PS = 100_123;
  localparam int IN_RESET_PS = 80_000;
  localparam int RUN_CYCLES = 200;

  // clocks: clk at 1.0625 GHz, ring_clk at 200 MHz
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end
  always begin
    #2500 ring_clk = 1'b1;
    #2500 ring_clk = 1'b0;
  end

  // idle inputs
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         link_req_valid = 1'b0;
  logic [511:0] link_req_hdr = '0;
  logic [3:0]   link_req_hdr_valid = '0;
  logic         link_wr_valid = 1'b0;
  logic [511:0] link_wr_data = '0;
  logic [63:0]  link_wr_mask = '0;
  logic         link_cpl_ready = 1'b1;
  logic         mem_req_credit = 1'b0;
  logic         mem_wr_credit = 1'b0;
  logic         mem_rd_valid = 1'b0;
  logic [511:0] mem_rd_data = '0;
  logic [4:0]   mem_rd_tag = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;

  wire          link_req_ready;
  wire          link_wr_ready;
  wire          link_cpl_valid;
  wire [511:0]  link_cpl_data;
  wire [3:0]    link_cpl_rec_valid;
  wire          mem_req_valid;
  wire [511:0]  mem_req_hdr;
  wire [3:0]    mem_req_hdr_valid;
  wire          mem_wr_valid;
  wire [511:0]  mem_wr_data;
  wire [63:0]   mem_wr_mask;
  wire          mem_rd_credit;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [31:0]   scan_out;

  aoe_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_hdr       (link_req_hdr),
    .link_req_hdr_valid (link_req_hdr_valid),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_data       (link_wr_data),
    .link_wr_mask       (link_wr_mask),
    .link_cpl_valid     (link_cpl_valid),
    .link_cpl_ready     (link_cpl_ready),
    .link_cpl_data      (link_cpl_data),
    .link_cpl_rec_valid (link_cpl_rec_valid),
    .mem_req_valid      (mem_req_valid),
    .mem_req_hdr        (mem_req_hdr),
    .mem_req_hdr_valid  (mem_req_hdr_valid),
    .mem_req_credit     (mem_req_credit),
    .mem_wr_valid       (mem_wr_valid),
    .mem_wr_data        (mem_wr_data),
    .mem_wr_mask        (mem_wr_mask),
    .mem_wr_credit      (mem_wr_credit),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_data        (mem_rd_data),
    .mem_rd_tag         (mem_rd_tag),
    .mem_rd_credit      (mem_rd_credit),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Each domain is judged from the 80 ns mark of its reset, and again from the first cycle after its
  // synchronizer releases (the second rising edge after the pin rises). The first clk cycle is only
  // reported, to show that the registers start unknown.
  int clk_rises = 0;
  int ring_rises = 0;
  int samples[5];

  always @(posedge clk) if (rst_n) clk_rises++;
  always @(posedge ring_clk) if (ring_rst_n) ring_rises++;
  string phase_names[5] = '{"clk_reset", "clk_run", "ring_reset", "ring_run", "power_up"};

  task automatic judge(input int phase, input string name, input logic [3:0] value);
    samples[phase]++;
    if ((^value) === 1'bx) begin
      $display("UNKNOWN %0t %s %s %b", $time, phase_names[phase], name, value);
    end
  endtask

  always @(negedge clk) begin
    int phase;
    phase = !rst_n && $time >= IN_RESET_PS ? 0 : rst_n && clk_rises >= 2 ? 1 : $time < 1000 ? 4 : -1;
    if (phase >= 0) begin
      judge(phase, "link_req_ready", link_req_ready);
      judge(phase, "link_wr_ready", link_wr_ready);
      judge(phase, "link_cpl_valid", link_cpl_valid);
      judge(phase, "link_cpl_rec_valid", link_cpl_rec_valid);
      judge(phase, "mem_req_valid", mem_req_valid);
      judge(phase, "mem_req_hdr_valid", mem_req_hdr_valid);
      judge(phase, "mem_wr_valid", mem_wr_valid);
      judge(phase, "mem_rd_credit", mem_rd_credit);
    end
  end

  always @(negedge ring_clk) begin
    int phase;
    phase = !ring_rst_n && $time >= IN_RESET_PS ? 2 : ring_rst_n && ring_rises >= 2 ? 3 : -1;
    if (phase >= 0) begin
      judge(phase, "ring_out_valid", ring_out_valid);
    end
  end

  initial begin
    #RESET_PS;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int phase = 0; phase < 5; phase++) begin
      $display("SAMPLES %s %0d", phase_names[phase], samples[phase]);
    end
    $display("END %0t", $time);
    $finish;
  end
endmodule
