module aoe_slice
  import aoe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          hdr_valid,
  input  logic [3:0]    hdr_opcode,
  input  logic [3:0]    hdr_stream,
  input  logic [5:0]    hdr_tag,
  input  logic [48:0]   hdr_addr,
  input  logic [63:0]   hdr_operand,
  input  logic [5:0]    hdr_set,
  input  logic [6:0]    hdr_slot,
  input  logic [6:0]    hdr_cpl,
  input  logic [1:0]    hdr_epoch,
  input  logic          hdr_drained,
  input  logic          hdr_cmp_valid,
  input  logic [63:0]   hdr_cmp_data,
  output logic          hdr_credit,

  output logic          cmd_valid,
  output logic [2:0]    cmd_kind,
  output logic [45:0]   cmd_line,
  output logic [6:0]    cmd_slot,
  output logic [6:0]    cmd_src_slot,
  output logic [2:0]    cmd_word,
  output logic [63:0]   cmd_data,
  output logic [2:0]    cmd_atag,
  output logic [3:0]    cmd_stream,
  output logic [1:0]    cmd_epoch,
  output logic [4:0]    cmd_count,
  output logic          cmd_release,
  output logic          cmd_complete,
  input  logic          cmd_credit,

  output logic          cpl_valid,
  output logic [6:0]    cpl_index,
  output logic [78:0]   cpl_record,
  input  logic          cpl_credit,

  input  logic          rd_valid,
  input  logic [2:0]    rd_atag,
  input  logic [63:0]   rd_data,
  input  logic [63:0]   ord_drained,
  input  logic [1:0]    cfg_hold_threshold,
  output logic [15:0]   sts_merges,
  output logic [15:0]   sts_blocks,
  output logic          sts_parity_error,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // the chains are stitched in the layout
  assign scan_out = '0;

  // input registers

  logic reset_n;
  logic cmd_credit_q;
  logic cpl_credit_q;
  logic rd_valid_q;
  logic [2:0] rd_atag_q;
  logic [63:0] rd_data_q;
  logic [63:0] ord_drained_q;
  logic [1:0] hold_threshold_q;

  // the reset has its own register too, which also takes its fan-out off the port
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_credit_q <= 1'b0;
      cpl_credit_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      cmd_credit_q <= cmd_credit;
      cpl_credit_q <= cpl_credit;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_atag_q <= rd_atag;
    rd_data_q <= rd_data;
    ord_drained_q <= ord_drained;
    hold_threshold_q <= cfg_hold_threshold;
  end

  // units

  logic atomic_free;
  logic atomic_ready;
  logic atomic_alloc;
  logic atomic_grant;
  logic [2:0] atomic_alloc_index;
  logic [2:0] atomic_issue_index;
  logic [45:0] atomic_line;
  logic [2:0] atomic_word;
  logic [63:0] atomic_new;
  logic [63:0] atomic_old;
  logic [3:0] atomic_stream;
  logic [1:0] atomic_epoch;
  logic [5:0] atomic_tag;
  logic [6:0] atomic_cpl;
  logic [3:0] atomic_opcode;
  logic atomic_cas_fail;
  logic [7:0] atomic_table_index;

  logic release_space;
  logic release_ready;
  logic release_pop;
  logic [45:0] release_line;
  logic [6:0] release_slot;
  logic [3:0] release_stream;
  logic [1:0] release_epoch;
  logic [5:0] release_tag;
  logic [6:0] release_cpl;
  logic [7:0] release_table_index;

  logic decision_valid;
  logic decision_from_header;
  logic decision_from_close;
  logic decision_from_atomic;
  logic decision_from_release;
  logic [2:0] decision_kind;
  logic [45:0] decision_line;
  logic [2:0] decision_word;
  logic [6:0] decision_slot;
  logic [6:0] decision_merge_slot;
  logic [3:0] decision_stream;
  logic [1:0] decision_epoch;
  logic [5:0] decision_tag;
  logic [6:0] decision_cpl;
  logic [3:0] decision_opcode;
  logic [63:0] decision_operand;
  logic [7:0] decision_table_index;
  logic decision_atomic_write;
  logic decision_release_push;
  logic decision_release_send;

  logic [45:0] close_line;
  logic [6:0] close_slot;
  logic [3:0] close_stream;
  logic [1:0] close_epoch;
  logic [3:0] close_merges;

  aoe_lookup u_lookup (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .hdr_valid             (hdr_valid),
    .hdr_opcode            (hdr_opcode),
    .hdr_stream            (hdr_stream),
    .hdr_tag               (hdr_tag),
    .hdr_addr              (hdr_addr),
    .hdr_operand           (hdr_operand),
    .hdr_set               (hdr_set),
    .hdr_slot              (hdr_slot),
    .hdr_cpl               (hdr_cpl),
    .hdr_epoch             (hdr_epoch),
    .hdr_drained           (hdr_drained),
    .hdr_credit            (hdr_credit),
    .cmd_credit            (cmd_credit_q),
    .cpl_credit            (cpl_credit_q),
    .hold_threshold        (hold_threshold_q),
    .atomic_free           (atomic_free),
    .atomic_ready          (atomic_ready),
    .atomic_alloc          (atomic_alloc),
    .atomic_grant          (atomic_grant),
    .atomic_retire_index   (atomic_table_index),
    .release_space         (release_space),
    .release_ready         (release_ready),
    .release_pop           (release_pop),
    .release_retire_index  (release_table_index),
    .decision_valid        (decision_valid),
    .decision_from_header  (decision_from_header),
    .decision_from_close   (decision_from_close),
    .decision_from_atomic  (decision_from_atomic),
    .decision_from_release (decision_from_release),
    .decision_kind         (decision_kind),
    .decision_line         (decision_line),
    .decision_word         (decision_word),
    .decision_slot         (decision_slot),
    .decision_merge_slot   (decision_merge_slot),
    .decision_stream       (decision_stream),
    .decision_epoch        (decision_epoch),
    .decision_tag          (decision_tag),
    .decision_cpl          (decision_cpl),
    .decision_opcode       (decision_opcode),
    .decision_operand      (decision_operand),
    .decision_table_index  (decision_table_index),
    .decision_atomic_write (decision_atomic_write),
    .decision_release_push (decision_release_push),
    .decision_release_send (decision_release_send),
    .close_line            (close_line),
    .close_slot            (close_slot),
    .close_stream          (close_stream),
    .close_epoch           (close_epoch),
    .close_merges          (close_merges),
    .merge_count           (sts_merges),
    .block_count           (sts_blocks),
    .parity_error          (sts_parity_error)
  );

  aoe_atomic u_atomic (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cmp_valid         (hdr_cmp_valid),
    .cmp_data          (hdr_cmp_data),
    .free              (atomic_free),
    .alloc             (atomic_alloc),
    .alloc_index       (atomic_alloc_index),
    .write             (decision_atomic_write),
    .write_line        (decision_line),
    .write_word        (decision_word),
    .write_opcode      (decision_opcode),
    .write_operand     (decision_operand),
    .write_stream      (decision_stream),
    .write_epoch       (decision_epoch),
    .write_tag         (decision_tag),
    .write_cpl         (decision_cpl),
    .write_table_index (decision_table_index),
    .rd_valid          (rd_valid_q),
    .rd_atag           (rd_atag_q),
    .rd_data           (rd_data_q),
    .ready             (atomic_ready),
    .grant             (atomic_grant),
    .issue_index       (atomic_issue_index),
    .issue_line        (atomic_line),
    .issue_word        (atomic_word),
    .issue_new         (atomic_new),
    .issue_old         (atomic_old),
    .issue_stream      (atomic_stream),
    .issue_epoch       (atomic_epoch),
    .issue_tag         (atomic_tag),
    .issue_cpl         (atomic_cpl),
    .issue_opcode      (atomic_opcode),
    .issue_cas_fail    (atomic_cas_fail),
    .issue_table_index (atomic_table_index)
  );

  aoe_release #(
    .RQ_DEPTH (RQ_DEPTH)
  ) u_release (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .ord_drained       (ord_drained_q),
    .space             (release_space),
    .push              (decision_release_push),
    .push_line         (decision_line),
    .push_slot         (decision_slot),
    .push_stream       (decision_stream),
    .push_epoch        (decision_epoch),
    .push_tag          (decision_tag),
    .push_cpl          (decision_cpl),
    .push_table_index  (decision_table_index),
    .ready             (release_ready),
    .pop               (release_pop),
    .issue_line        (release_line),
    .issue_slot        (release_slot),
    .issue_stream      (release_stream),
    .issue_epoch       (release_epoch),
    .issue_tag         (release_tag),
    .issue_cpl         (release_cpl),
    .issue_table_index (release_table_index)
  );

  // command and completion record of the decision

  logic [2:0] command_kind;
  logic [45:0] command_line;
  logic [6:0] command_slot;
  logic [6:0] command_src_slot;
  logic [2:0] command_word;
  logic [63:0] command_data;
  logic [2:0] command_atag;
  logic [3:0] command_stream;
  logic [1:0] command_epoch;
  logic [4:0] command_count;
  logic command_release;
  logic command_complete;
  logic [6:0] record_index;
  logic [63:0] record_result;
  logic [5:0] record_tag;
  logic [3:0] record_stream;
  logic [3:0] record_opcode;
  logic record_cas_fail;

  always_comb begin
    command_kind = CMD_WRITE;
    command_line = '0;
    command_slot = '0;
    command_src_slot = '0;
    command_word = '0;
    command_data = '0;
    command_atag = '0;
    command_stream = '0;
    command_epoch = '0;
    command_count = '0;
    command_release = 1'b0;
    command_complete = 1'b0;
    record_index = '0;
    record_result = '0;
    record_tag = '0;
    record_stream = '0;
    record_opcode = '0;
    record_cas_fail = 1'b0;

    if (decision_from_header) begin
      command_kind = decision_kind;
      command_line = decision_line;
      command_stream = decision_stream;
      command_epoch = decision_epoch;
      if (decision_kind == CMD_MERGE) begin
        command_slot = decision_merge_slot;
        command_src_slot = decision_slot;
      end else if (decision_kind == CMD_READ) begin
        command_word = decision_word;
        command_atag = atomic_alloc_index;
      end else begin
        command_slot = decision_slot;
        command_count = 5'd1;
      end
      if (decision_release_send) begin
        command_release = 1'b1;
        command_complete = 1'b1;
        record_index = decision_cpl;
        record_tag = decision_tag;
        record_stream = decision_stream;
        record_opcode = OP_WRITE_RELEASE;
      end
    end

    if (decision_from_close) begin
      command_line = close_line;
      command_slot = close_slot;
      command_stream = close_stream;
      command_epoch = close_epoch;
      command_count = {1'b0, close_merges} + 5'd1;
    end

    if (decision_from_atomic) begin
      command_kind = atomic_cas_fail ? CMD_DONE : CMD_WB;
      command_line = atomic_line;
      command_word = atomic_word;
      command_data = atomic_cas_fail ? 64'd0 : atomic_new;
      command_atag = atomic_issue_index;
      command_stream = atomic_stream;
      command_epoch = atomic_epoch;
      command_count = 5'd1;
      command_complete = 1'b1;
      record_index = atomic_cpl;
      record_result = atomic_old;
      record_tag = atomic_tag;
      record_stream = atomic_stream;
      record_opcode = atomic_opcode;
      record_cas_fail = atomic_cas_fail;
    end

    if (decision_from_release) begin
      command_line = release_line;
      command_slot = release_slot;
      command_stream = release_stream;
      command_epoch = release_epoch;
      command_count = 5'd1;
      command_release = 1'b1;
      command_complete = 1'b1;
      record_index = release_cpl;
      record_tag = release_tag;
      record_stream = release_stream;
      record_opcode = OP_WRITE_RELEASE;
    end
  end

  // output registers

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      cmd_valid <= decision_valid;
      cpl_valid <= command_complete;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind <= command_kind;
    cmd_line <= command_line;
    cmd_slot <= command_slot;
    cmd_src_slot <= command_src_slot;
    cmd_word <= command_word;
    cmd_data <= command_data;
    cmd_atag <= command_atag;
    cmd_stream <= command_stream;
    cmd_epoch <= command_epoch;
    cmd_count <= command_count;
    cmd_release <= command_release;
    cmd_complete <= command_complete;
    cpl_index <= record_index;
    cpl_record <= {record_cas_fail, record_opcode, record_stream, record_tag, record_result};
  end

endmodule
