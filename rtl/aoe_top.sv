module aoe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // link channels
  input  logic         link_req_valid,
  output logic         link_req_ready,
  input  logic [511:0] link_req_hdr,
  input  logic [3:0]   link_req_hdr_valid,
  input  logic         link_wr_valid,
  output logic         link_wr_ready,
  input  logic [511:0] link_wr_data,
  input  logic [63:0]  link_wr_mask,
  output logic         link_cpl_valid,
  input  logic         link_cpl_ready,
  output logic [511:0] link_cpl_data,
  output logic [3:0]   link_cpl_rec_valid,

  // memory channels
  output logic         mem_req_valid,
  output logic [511:0] mem_req_hdr,
  output logic [3:0]   mem_req_hdr_valid,
  input  logic         mem_req_credit,
  output logic         mem_wr_valid,
  output logic [511:0] mem_wr_data,
  output logic [63:0]  mem_wr_mask,
  input  logic         mem_wr_credit,
  input  logic         mem_rd_valid,
  input  logic [511:0] mem_rd_data,
  input  logic [4:0]   mem_rd_tag,
  output logic         mem_rd_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);
  // resets
  logic reset_n;
  logic ring_reset_n;
  logic slice_reset_stage;
  logic slice_reset_n;

  aoe_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset_n     (reset_n)
  );

  aoe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .reset_n     (ring_reset_n)
  );

  // The slices leave reset two cycles after the top, so every header credit that they
  // return reaches a counter that is already running.
  always_ff @(posedge clk) begin
    slice_reset_stage <= reset_n;
    slice_reset_n <= slice_reset_stage;
  end

  // slice headers
  logic [3:0]        hdr_valid;
  logic [3:0][3:0]   hdr_opcode;
  logic [3:0][3:0]   hdr_stream;
  logic [3:0][5:0]   hdr_tag;
  logic [3:0][48:0]  hdr_addr;
  logic [3:0][63:0]  hdr_operand;
  logic [3:0][5:0]   hdr_set;
  logic [3:0][6:0]   hdr_slot;
  logic [3:0][6:0]   hdr_cpl;
  logic [3:0][1:0]   hdr_epoch;
  logic [3:0]        hdr_drained;
  logic [3:0]        hdr_cmp_valid;
  logic [63:0]       hdr_cmp_data;
  logic [3:0]        hdr_credit;
  logic [63:0]       ord_drained;

  // slice commands
  logic [3:0]        cmd_valid;
  logic [3:0][2:0]   cmd_kind;
  logic [3:0][45:0]  cmd_line;
  logic [3:0][6:0]   cmd_slot;
  logic [3:0][6:0]   cmd_src_slot;
  logic [3:0][2:0]   cmd_word;
  logic [3:0][63:0]  cmd_data;
  logic [3:0][2:0]   cmd_atag;
  logic [3:0][3:0]   cmd_stream;
  logic [3:0][1:0]   cmd_epoch;
  logic [3:0][4:0]   cmd_count;
  logic [3:0]        cmd_release;
  logic [3:0]        cmd_complete;
  logic [3:0]        cmd_credit;

  // slice records and read returns
  logic [3:0]        cpl_valid;
  logic [3:0][6:0]   cpl_index;
  logic [3:0][78:0] cpl_record;
  logic [3:0]        cpl_credit;
  logic [3:0]        rd_valid;
  logic [2:0]        rd_atag;
  logic [63:0]       rd_data;

  // registers and status
  logic [1:0]        hold_threshold;
  logic [63:0]       slice_merges;
  logic [63:0]       slice_blocks;
  logic [3:0]        parity_errors;
  logic [7:0]        free_slots;
  logic [7:0]        cpl_in_use;
  logic [2:0]        headers_accepted;
  logic              write_sent;
  logic              atomic_done;
  logic              error_header;

  // merge buffer
  logic              alloc_take;
  logic              alloc_valid_next;
  logic [6:0]        alloc_slot;
  logic              beat_next;
  logic              beat_valid;
  logic [6:0]        beat_slot;
  logic [511:0]      beat_data;
  logic [63:0]       beat_mask;
  logic              beat_written;
  logic              compare_reserve;
  logic [6:0]        compare_slot;
  logic              compare_free_valid;
  logic [6:0]        compare_free_slot;
  logic              issue_read;
  logic [6:0]        issue_slot;
  logic              merge_start;
  logic [6:0]        merge_start_dest;
  logic              free_valid;
  logic [6:0]        free_slot;
  logic [511:0]      read_data;
  logic [63:0]       read_mask;

  // ordering and completion
  logic              performed_valid;
  logic [3:0]        performed_stream;
  logic [1:0]        performed_epoch;
  logic [4:0]        performed_count;
  logic              performed_release;
  logic              completion_valid;
  logic [6:0]        completion_index;
  logic [79:0]       completion_record;
  logic              record_valid;
  logic [6:0]        record_index;
  logic [79:0]       record_data;
  logic              record_taken;
  logic [2:0]        allocated;
  logic              written_valid;
  logic [6:0]        written_index;

  aoe_ingress u_ingress (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_hdr       (link_req_hdr),
    .link_req_hdr_valid (link_req_hdr_valid),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_data       (link_wr_data),
    .link_wr_mask       (link_wr_mask),
    .hdr_valid          (hdr_valid),
    .hdr_opcode         (hdr_opcode),
    .hdr_stream         (hdr_stream),
    .hdr_tag            (hdr_tag),
    .hdr_addr           (hdr_addr),
    .hdr_operand        (hdr_operand),
    .hdr_set            (hdr_set),
    .hdr_slot           (hdr_slot),
    .hdr_cpl            (hdr_cpl),
    .hdr_epoch          (hdr_epoch),
    .hdr_drained        (hdr_drained),
    .hdr_cmp_valid      (hdr_cmp_valid),
    .hdr_cmp_data       (hdr_cmp_data),
    .hdr_credit         (hdr_credit),
    .ord_drained        (ord_drained),
    .alloc_take         (alloc_take),
    .alloc_valid_next   (alloc_valid_next),
    .alloc_slot         (alloc_slot),
    .beat_next          (beat_next),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_written       (beat_written),
    .compare_reserve    (compare_reserve),
    .compare_slot       (compare_slot),
    .read_data          (read_data),
    .compare_free_valid (compare_free_valid),
    .compare_free_slot  (compare_free_slot),
    .merge_start        (merge_start),
    .performed_valid    (performed_valid),
    .performed_stream   (performed_stream),
    .performed_epoch    (performed_epoch),
    .performed_count    (performed_count),
    .performed_release  (performed_release),
    .record_valid       (record_valid),
    .record_index       (record_index),
    .record_data        (record_data),
    .record_taken       (record_taken),
    .allocated          (allocated),
    .cpl_in_use         (cpl_in_use),
    .written_valid      (written_valid),
    .written_index      (written_index),
    .headers_accepted   (headers_accepted),
    .error_header       (error_header)
  );

  aoe_merge u_merge (
    .clk                (clk),
    .reset_n            (reset_n),
    .alloc_take         (alloc_take),
    .alloc_valid_next   (alloc_valid_next),
    .alloc_slot         (alloc_slot),
    .beat_next          (beat_next),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_written       (beat_written),
    .compare_reserve    (compare_reserve),
    .compare_slot       (compare_slot),
    .issue_read         (issue_read),
    .issue_slot         (issue_slot),
    .read_data          (read_data),
    .read_mask          (read_mask),
    .merge_start        (merge_start),
    .merge_start_dest   (merge_start_dest),
    .issue_free_valid   (free_valid),
    .issue_free_slot    (free_slot),
    .compare_free_valid (compare_free_valid),
    .compare_free_slot  (compare_free_slot),
    .free_slots         (free_slots)
  );

  aoe_issue u_issue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_kind          (cmd_kind),
    .cmd_line          (cmd_line),
    .cmd_slot          (cmd_slot),
    .cmd_src_slot      (cmd_src_slot),
    .cmd_word          (cmd_word),
    .cmd_data          (cmd_data),
    .cmd_atag          (cmd_atag),
    .cmd_stream        (cmd_stream),
    .cmd_epoch         (cmd_epoch),
    .cmd_count         (cmd_count),
    .cmd_release       (cmd_release),
    .cmd_complete      (cmd_complete),
    .cmd_credit        (cmd_credit),
    .cpl_valid         (cpl_valid),
    .cpl_index         (cpl_index),
    .cpl_record        (cpl_record),
    .cpl_credit        (cpl_credit),
    .rd_valid          (rd_valid),
    .rd_atag           (rd_atag),
    .rd_data           (rd_data),
    .compare_reserve   (compare_reserve),
    .issue_read        (issue_read),
    .issue_slot        (issue_slot),
    .merge_start       (merge_start),
    .merge_start_dest  (merge_start_dest),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .read_data         (read_data),
    .read_mask         (read_mask),
    .performed_valid   (performed_valid),
    .performed_stream  (performed_stream),
    .performed_epoch   (performed_epoch),
    .performed_count   (performed_count),
    .performed_release (performed_release),
    .completion_valid  (completion_valid),
    .completion_index  (completion_index),
    .completion_record (completion_record),
    .mem_req_valid     (mem_req_valid),
    .mem_req_hdr       (mem_req_hdr),
    .mem_req_hdr_valid (mem_req_hdr_valid),
    .mem_req_credit    (mem_req_credit),
    .mem_wr_valid      (mem_wr_valid),
    .mem_wr_data       (mem_wr_data),
    .mem_wr_mask       (mem_wr_mask),
    .mem_wr_credit     (mem_wr_credit),
    .mem_rd_valid      (mem_rd_valid),
    .mem_rd_data       (mem_rd_data),
    .mem_rd_tag        (mem_rd_tag),
    .mem_rd_credit     (mem_rd_credit),
    .write_sent        (write_sent),
    .atomic_done       (atomic_done)
  );

  aoe_completion u_completion (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .issue_write_valid    (completion_valid),
    .issue_write_index    (completion_index),
    .issue_write_record   (completion_record),
    .ingress_write_valid  (record_valid),
    .ingress_write_index  (record_index),
    .ingress_write_record (record_data),
    .ingress_write_taken  (record_taken),
    .allocated            (allocated),
    .in_use               (cpl_in_use),
    .written_valid        (written_valid),
    .written_index        (written_index),
    .link_cpl_valid       (link_cpl_valid),
    .link_cpl_ready       (link_cpl_ready),
    .link_cpl_data        (link_cpl_data),
    .link_cpl_rec_valid   (link_cpl_rec_valid)
  );

  // register ring
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_unmapped;

  aoe_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .clk            (clk),
    .reset_n        (reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .reg_unmapped   (reg_unmapped)
  );

  aoe_regs u_regs (
    .clk              (clk),
    .reset_n          (reset_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .reg_unmapped     (reg_unmapped),
    .hold_threshold   (hold_threshold),
    .free_slots       (free_slots),
    .cpl_in_use       (cpl_in_use),
    .parity_error     (|parity_errors),
    .headers_accepted (headers_accepted),
    .write_sent       (write_sent),
    .atomic_done      (atomic_done),
    .error_header     (error_header),
    .slice_merges     (slice_merges),
    .slice_blocks     (slice_blocks)
  );

  // slices
  aoe_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_reset_n),
    .hdr_valid          (hdr_valid[0]),
    .hdr_opcode         (hdr_opcode[0]),
    .hdr_stream         (hdr_stream[0]),
    .hdr_tag            (hdr_tag[0]),
    .hdr_addr           (hdr_addr[0]),
    .hdr_operand        (hdr_operand[0]),
    .hdr_set            (hdr_set[0]),
    .hdr_slot           (hdr_slot[0]),
    .hdr_cpl            (hdr_cpl[0]),
    .hdr_epoch          (hdr_epoch[0]),
    .hdr_drained        (hdr_drained[0]),
    .hdr_cmp_valid      (hdr_cmp_valid[0]),
    .hdr_cmp_data       (hdr_cmp_data),
    .hdr_credit         (hdr_credit[0]),
    .cmd_valid          (cmd_valid[0]),
    .cmd_kind           (cmd_kind[0]),
    .cmd_line           (cmd_line[0]),
    .cmd_slot           (cmd_slot[0]),
    .cmd_src_slot       (cmd_src_slot[0]),
    .cmd_word           (cmd_word[0]),
    .cmd_data           (cmd_data[0]),
    .cmd_atag           (cmd_atag[0]),
    .cmd_stream         (cmd_stream[0]),
    .cmd_epoch          (cmd_epoch[0]),
    .cmd_count          (cmd_count[0]),
    .cmd_release        (cmd_release[0]),
    .cmd_complete       (cmd_complete[0]),
    .cmd_credit         (cmd_credit[0]),
    .cpl_valid          (cpl_valid[0]),
    .cpl_index          (cpl_index[0]),
    .cpl_record         (cpl_record[0]),
    .cpl_credit         (cpl_credit[0]),
    .rd_valid           (rd_valid[0]),
    .rd_atag            (rd_atag),
    .rd_data            (rd_data),
    .ord_drained        (ord_drained),
    .cfg_hold_threshold (hold_threshold),
    .sts_merges         (slice_merges[15:0]),
    .sts_blocks         (slice_blocks[15:0]),
    .sts_parity_error   (parity_errors[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  aoe_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_reset_n),
    .hdr_valid          (hdr_valid[1]),
    .hdr_opcode         (hdr_opcode[1]),
    .hdr_stream         (hdr_stream[1]),
    .hdr_tag            (hdr_tag[1]),
    .hdr_addr           (hdr_addr[1]),
    .hdr_operand        (hdr_operand[1]),
    .hdr_set            (hdr_set[1]),
    .hdr_slot           (hdr_slot[1]),
    .hdr_cpl            (hdr_cpl[1]),
    .hdr_epoch          (hdr_epoch[1]),
    .hdr_drained        (hdr_drained[1]),
    .hdr_cmp_valid      (hdr_cmp_valid[1]),
    .hdr_cmp_data       (hdr_cmp_data),
    .hdr_credit         (hdr_credit[1]),
    .cmd_valid          (cmd_valid[1]),
    .cmd_kind           (cmd_kind[1]),
    .cmd_line           (cmd_line[1]),
    .cmd_slot           (cmd_slot[1]),
    .cmd_src_slot       (cmd_src_slot[1]),
    .cmd_word           (cmd_word[1]),
    .cmd_data           (cmd_data[1]),
    .cmd_atag           (cmd_atag[1]),
    .cmd_stream         (cmd_stream[1]),
    .cmd_epoch          (cmd_epoch[1]),
    .cmd_count          (cmd_count[1]),
    .cmd_release        (cmd_release[1]),
    .cmd_complete       (cmd_complete[1]),
    .cmd_credit         (cmd_credit[1]),
    .cpl_valid          (cpl_valid[1]),
    .cpl_index          (cpl_index[1]),
    .cpl_record         (cpl_record[1]),
    .cpl_credit         (cpl_credit[1]),
    .rd_valid           (rd_valid[1]),
    .rd_atag            (rd_atag),
    .rd_data            (rd_data),
    .ord_drained        (ord_drained),
    .cfg_hold_threshold (hold_threshold),
    .sts_merges         (slice_merges[31:16]),
    .sts_blocks         (slice_blocks[31:16]),
    .sts_parity_error   (parity_errors[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  aoe_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_reset_n),
    .hdr_valid          (hdr_valid[2]),
    .hdr_opcode         (hdr_opcode[2]),
    .hdr_stream         (hdr_stream[2]),
    .hdr_tag            (hdr_tag[2]),
    .hdr_addr           (hdr_addr[2]),
    .hdr_operand        (hdr_operand[2]),
    .hdr_set            (hdr_set[2]),
    .hdr_slot           (hdr_slot[2]),
    .hdr_cpl            (hdr_cpl[2]),
    .hdr_epoch          (hdr_epoch[2]),
    .hdr_drained        (hdr_drained[2]),
    .hdr_cmp_valid      (hdr_cmp_valid[2]),
    .hdr_cmp_data       (hdr_cmp_data),
    .hdr_credit         (hdr_credit[2]),
    .cmd_valid          (cmd_valid[2]),
    .cmd_kind           (cmd_kind[2]),
    .cmd_line           (cmd_line[2]),
    .cmd_slot           (cmd_slot[2]),
    .cmd_src_slot       (cmd_src_slot[2]),
    .cmd_word           (cmd_word[2]),
    .cmd_data           (cmd_data[2]),
    .cmd_atag           (cmd_atag[2]),
    .cmd_stream         (cmd_stream[2]),
    .cmd_epoch          (cmd_epoch[2]),
    .cmd_count          (cmd_count[2]),
    .cmd_release        (cmd_release[2]),
    .cmd_complete       (cmd_complete[2]),
    .cmd_credit         (cmd_credit[2]),
    .cpl_valid          (cpl_valid[2]),
    .cpl_index          (cpl_index[2]),
    .cpl_record         (cpl_record[2]),
    .cpl_credit         (cpl_credit[2]),
    .rd_valid           (rd_valid[2]),
    .rd_atag            (rd_atag),
    .rd_data            (rd_data),
    .ord_drained        (ord_drained),
    .cfg_hold_threshold (hold_threshold),
    .sts_merges         (slice_merges[47:32]),
    .sts_blocks         (slice_blocks[47:32]),
    .sts_parity_error   (parity_errors[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  aoe_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_reset_n),
    .hdr_valid          (hdr_valid[3]),
    .hdr_opcode         (hdr_opcode[3]),
    .hdr_stream         (hdr_stream[3]),
    .hdr_tag            (hdr_tag[3]),
    .hdr_addr           (hdr_addr[3]),
    .hdr_operand        (hdr_operand[3]),
    .hdr_set            (hdr_set[3]),
    .hdr_slot           (hdr_slot[3]),
    .hdr_cpl            (hdr_cpl[3]),
    .hdr_epoch          (hdr_epoch[3]),
    .hdr_drained        (hdr_drained[3]),
    .hdr_cmp_valid      (hdr_cmp_valid[3]),
    .hdr_cmp_data       (hdr_cmp_data),
    .hdr_credit         (hdr_credit[3]),
    .cmd_valid          (cmd_valid[3]),
    .cmd_kind           (cmd_kind[3]),
    .cmd_line           (cmd_line[3]),
    .cmd_slot           (cmd_slot[3]),
    .cmd_src_slot       (cmd_src_slot[3]),
    .cmd_word           (cmd_word[3]),
    .cmd_data           (cmd_data[3]),
    .cmd_atag           (cmd_atag[3]),
    .cmd_stream         (cmd_stream[3]),
    .cmd_epoch          (cmd_epoch[3]),
    .cmd_count          (cmd_count[3]),
    .cmd_release        (cmd_release[3]),
    .cmd_complete       (cmd_complete[3]),
    .cmd_credit         (cmd_credit[3]),
    .cpl_valid          (cpl_valid[3]),
    .cpl_index          (cpl_index[3]),
    .cpl_record         (cpl_record[3]),
    .cpl_credit         (cpl_credit[3]),
    .rd_valid           (rd_valid[3]),
    .rd_atag            (rd_atag),
    .rd_data            (rd_data),
    .ord_drained        (ord_drained),
    .cfg_hold_threshold (hold_threshold),
    .sts_merges         (slice_merges[63:48]),
    .sts_blocks         (slice_blocks[63:48]),
    .sts_parity_error   (parity_errors[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );
endmodule
