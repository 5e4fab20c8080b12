module aoe_issue (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // slice command streams
  input  logic [3:0]        cmd_valid,
  input  logic [3:0][2:0]   cmd_kind,
  input  logic [3:0][45:0]  cmd_line,
  input  logic [3:0][6:0]   cmd_slot,
  input  logic [3:0][6:0]   cmd_src_slot,
  input  logic [3:0][2:0]   cmd_word,
  input  logic [3:0][63:0]  cmd_data,
  input  logic [3:0][2:0]   cmd_atag,
  input  logic [3:0][3:0]   cmd_stream,
  input  logic [3:0][1:0]   cmd_epoch,
  input  logic [3:0][4:0]   cmd_count,
  input  logic [3:0]        cmd_release,
  input  logic [3:0]        cmd_complete,
  output logic [3:0]        cmd_credit,

  // slice completion records
  input  logic [3:0]        cpl_valid,
  input  logic [3:0][6:0]   cpl_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][78:0] cpl_record,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]        cpl_credit,

  // read return
  output logic [3:0]        rd_valid,
  output logic [2:0]        rd_atag,
  output logic [63:0]       rd_data,

  // merge unit
  input  logic              compare_reserve,
  output logic              issue_read,
  output logic [6:0]        issue_slot,
  output logic              merge_start,
  output logic [6:0]        merge_start_dest,
  output logic              free_valid,
  output logic [6:0]        free_slot,
  input  logic [511:0]      read_data,
  input  logic [63:0]       read_mask,

  // performed operations
  output logic              performed_valid,
  output logic [3:0]        performed_stream,
  output logic [1:0]        performed_epoch,
  output logic [4:0]        performed_count,
  output logic              performed_release,

  // completion buffer
  output logic              completion_valid,
  output logic [6:0]        completion_index,
  output logic [79:0]       completion_record,

  // memory channels
  output logic              mem_req_valid,
  output logic [511:0]      mem_req_hdr,
  output logic [3:0]        mem_req_hdr_valid,
  input  logic              mem_req_credit,
  output logic              mem_wr_valid,
  output logic [511:0]      mem_wr_data,
  output logic [63:0]       mem_wr_mask,
  input  logic              mem_wr_credit,
  input  logic              mem_rd_valid,
  input  logic [511:0]      mem_rd_data,
  input  logic [4:0]        mem_rd_tag,
  output logic              mem_rd_credit,

  // event counts
  output logic              write_sent,
  output logic              atomic_done
);
  import aoe_pkg::*;

  // the fields that the arbitration needs come last, in the queue's fast bits
  typedef struct packed {
    logic [45:0] line;
    logic [2:0]  word;
    logic [63:0] data;
    logic [2:0]  atag;
    logic [3:0]  stream;
    logic [1:0]  epoch;
    logic [4:0]  count;
    logic        performs_release;
    logic [2:0]  kind;
    logic [6:0]  slot;
    logic [6:0]  src_slot;
    logic        complete;
  } command_t;

  typedef struct packed {
    logic [6:0]  index;
    logic [79:0] record;
  } record_t;

  localparam int COMMAND_WIDTH = 146;
  localparam int COMMAND_FAST = 18;
  localparam int RECORD_WIDTH = 87;

  command_t [3:0] head;
  logic [3:0]     head_valid;
  record_t [3:0]  record_head;
  logic [3:0]     record_valid;
  logic [3:0]     is_write;
  logic [3:0]     is_merge;
  logic [3:0]     is_read;
  logic [3:0]     is_write_back;
  logic [3:0]     is_done;
  logic [3:0]     needs_request;
  logic [3:0]     needs_data;
  logic [3:0]     needs_macro;
  logic [3:0]     hazard;
  logic [3:0]     eligible;
  logic [3:0]     grant;
  logic [1:0]     turn;
  logic [1:0]     picked;
  logic           fire;
  command_t       selected;
  record_t        selected_record;
  logic [6:0]     selected_read_slot;
  logic           selected_write;
  logic           selected_merge;
  logic           selected_read;
  logic           selected_write_back;
  logic           selected_done;
  logic [4:0]     request_credits;
  logic [4:0]     data_credits;
  logic           request_credit_in;
  logic           data_credit_in;
  logic           take_request;
  logic           take_data;
  logic [3:0]     merge_pending;
  logic [3:0]     merge_blocked;
  logic [4:0]     request_credits_next;
  logic [4:0]     data_credits_next;
  logic           request_credit_ok;
  logic           data_credit_ok;

  // per-slice queues
  for (genvar s = 0; s < 4; s++) begin : g_slice
    command_t push_command;
    record_t  push_record;

    assign push_command.kind = cmd_kind[s];
    assign push_command.line = cmd_line[s];
    assign push_command.slot = cmd_slot[s];
    assign push_command.src_slot = cmd_src_slot[s];
    assign push_command.word = cmd_word[s];
    assign push_command.data = cmd_data[s];
    assign push_command.atag = cmd_atag[s];
    assign push_command.stream = cmd_stream[s];
    assign push_command.epoch = cmd_epoch[s];
    assign push_command.count = cmd_count[s];
    assign push_command.performs_release = cmd_release[s];
    assign push_command.complete = cmd_complete[s];

    assign push_record.index = cpl_index[s];
    assign push_record.record = {1'b0, cpl_record[s]};

    aoe_queue #(
      .WIDTH (COMMAND_WIDTH),
      .DEPTH (CMD_DEPTH),
      .FAST  (COMMAND_FAST)
    ) u_command_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push_valid (cmd_valid[s]),
      .push_data  (push_command),
      .head_valid (head_valid[s]),
      .head_data  (head[s]),
      .pop        (grant[s])
    );

    aoe_queue #(
      .WIDTH (RECORD_WIDTH),
      .DEPTH (CPL_DEPTH)
    ) u_record_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push_valid (cpl_valid[s]),
      .push_data  (push_record),
      .head_valid (record_valid[s]),
      .head_data  (record_head[s]),
      .pop        (grant[s] & head[s].complete)
    );

    // what the head command needs
    assign is_write[s] = (head[s].kind == CMD_WRITE);
    assign is_merge[s] = (head[s].kind == CMD_MERGE);
    assign is_read[s] = (head[s].kind == CMD_READ);
    assign is_write_back[s] = (head[s].kind == CMD_WB);
    assign is_done[s] = (head[s].kind == CMD_DONE);
    assign needs_request[s] = is_write[s] | is_read[s] | is_write_back[s];
    assign needs_data[s] = is_write[s] | is_write_back[s];
    assign needs_macro[s] = is_write[s] | is_merge[s];

    // A merge writes its destination one cycle after it starts, and a read of the same
    // slot in that cycle would return the line from before the merge. The destination is a
    // line of the slice that sent the merge, so only that slice's WRITE waits the cycle.
    assign hazard[s] = is_write[s] & merge_pending[s];

    // A merge's write takes the macros' write port, and a data beat taken from the link
    // meanwhile waits in its port register with its slot already handed out. Two merges in
    // a row would keep it waiting while a later command reads that slot, so a merge never
    // follows a merge, and a waiting beat is written within a cycle.
    assign merge_blocked[s] = is_merge[s] & (|merge_pending);

    assign eligible[s] = head_valid[s]
                       & !merge_blocked[s]
                       & (!needs_request[s] | request_credit_ok)
                       & (!needs_data[s] | data_credit_ok)
                       & (!needs_macro[s] | !compare_reserve)
                       & !hazard[s]
                       & (!head[s].complete | record_valid[s]);
  end

  // round robin over the slices
  // ahead[t][s] is set when slice t comes before slice s this cycle; it is kept in flops, so
  // a grant is one gate deep after the eligibility.
  logic [3:0][3:0] ahead;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      grant[s] = eligible[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && ahead[t][s] && eligible[t]) begin
          grant[s] = 1'b0;
        end
      end
    end
    picked = {grant[3] | grant[2], grant[3] | grant[1]};
  end

  assign fire = |eligible;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= '0;
    end else if (fire) begin
      turn <= picked + 2'd1;
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < 4; s++) begin
        ahead[t][s] = (2'(t) - turn) < (2'(s) - turn);
      end
    end
  end

  // selected command
  always_comb begin
    selected = '0;
    selected_record = '0;
    selected_read_slot = '0;
    selected_write = 1'b0;
    selected_merge = 1'b0;
    selected_read = 1'b0;
    selected_write_back = 1'b0;
    selected_done = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        selected = selected | head[s];
        selected_record = selected_record | record_head[s];
        selected_read_slot = selected_read_slot | (is_merge[s] ? head[s].src_slot : head[s].slot);
        selected_write = selected_write | is_write[s];
        selected_merge = selected_merge | is_merge[s];
        selected_read = selected_read | is_read[s];
        selected_write_back = selected_write_back | is_write_back[s];
        selected_done = selected_done | is_done[s];
      end
    end
  end

  // merge buffer read: the line of a WRITE, the source of a MERGE
  // The read address is picked apart from the grant, whose net loads the whole command select.
  // It follows the first slice in turn whose head may read the macros, which is the granted one
  // whenever the read is enabled. The reservation is left to the port's select.
  logic [3:0] read_candidate;
  logic [3:0] read_pick;
  logic [6:0] read_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_candidate[s] = head_valid[s] & needs_macro[s]
                        & !merge_blocked[s]
                        & (!needs_request[s] | request_credit_ok)
                        & (!needs_data[s] | data_credit_ok)
                        & !hazard[s]
                        & (!head[s].complete | record_valid[s]);
    end
    read_slot = '0;
    for (int s = 0; s < 4; s++) begin
      read_pick[s] = read_candidate[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && ahead[t][s] && read_candidate[t]) begin
          read_pick[s] = 1'b0;
        end
      end
      if (read_pick[s]) begin
        read_slot = read_slot | (is_merge[s] ? head[s].src_slot : head[s].slot);
      end
    end
  end

  assign issue_read = selected_write | selected_merge;
  assign issue_slot = read_slot;
  assign merge_start = selected_merge;
  assign merge_start_dest = selected.slot;

  // one flop a slice, so that the hazard is a single gate in front of the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_pending <= '0;
    end else begin
      merge_pending <= grant & is_merge;
    end
  end

  // memory credits
  assign take_request = selected_write | selected_read | selected_write_back;
  assign take_data = selected_write | selected_write_back;

  assign request_credits_next = request_credits + {4'd0, request_credit_in} - {4'd0, take_request};
  assign data_credits_next = data_credits + {4'd0, data_credit_in} - {4'd0, take_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_credit_in <= 1'b0;
      data_credit_in <= 1'b0;
      request_credits <= 5'(MEM_REQ_CREDITS);
      data_credits <= 5'(MEM_WR_CREDITS);
      request_credit_ok <= 1'b1;
      data_credit_ok <= 1'b1;
    end else begin
      request_credit_in <= mem_req_credit;
      data_credit_in <= mem_wr_credit;
      request_credits <= request_credits_next;
      data_credits <= data_credits_next;
      request_credit_ok <= (request_credits_next != 5'd0);
      data_credit_ok <= (data_credits_next != 5'd0);
    end
  end

  // credits back to the slices
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_credit <= '0;
      cpl_credit <= '0;
    end else begin
      cmd_credit <= grant;
      cpl_credit <= grant & {head[3].complete, head[2].complete, head[1].complete, head[0].complete};
    end
  end

  // reports, slot frees and completion writes, one cycle after the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      performed_valid <= 1'b0;
      free_valid <= 1'b0;
      completion_valid <= 1'b0;
      atomic_done <= 1'b0;
    end else begin
      performed_valid <= fire & ((selected.count != 5'd0) | selected.performs_release);
      free_valid <= selected_write | selected_merge;
      completion_valid <= fire & selected.complete;
      atomic_done <= selected_write_back | selected_done;
    end
  end

  always_ff @(posedge clk) begin
    performed_stream <= selected.stream;
    performed_epoch <= selected.epoch;
    performed_count <= selected.count;
    performed_release <= selected.performs_release;
    free_slot <= selected_read_slot;
    completion_index <= selected_record.index;
    completion_record <= selected_record.record;
  end

  // request register
  logic        request_valid;
  logic        request_write;
  logic        request_from_macro;
  logic        request_from_command;
  logic [7:0]  request_lane;
  logic [45:0] request_line;
  logic [4:0]  request_tag;
  logic [2:0]  request_word;
  logic [63:0] request_data;
  logic        table_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      table_write <= 1'b0;
    end else begin
      request_valid <= take_request;
      table_write <= selected_read;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= take_data;
    request_from_macro <= selected_write;
    request_from_command <= !selected_write;
    request_lane <= selected_write ? 8'd0 : 8'd1 << selected.word;
    request_line <= selected.line;
    request_tag <= {picked, selected.atag};
    request_word <= selected.word;
    request_data <= selected.data;
  end

  // word of each outstanding read, by read tag
  logic [2:0] word_table [32];

  always_ff @(posedge clk) begin
    if (table_write) begin
      word_table[request_tag] <= request_word;
    end
  end

  // mem_req and mem_wr port registers
  logic [51:0]  request_record;
  logic [63:0]  word_mask;
  logic         data_clk;

  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_word_mask
    assign word_mask[byte_index] = request_lane[byte_index / 8];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_req_valid <= 1'b0;
      mem_wr_valid <= 1'b0;
    end else begin
      mem_req_valid <= request_valid;
      mem_wr_valid <= request_valid & request_write;
    end
  end

  always_ff @(posedge clk) begin
    request_record <= '0;
    request_record[45:0] <= request_line;
    request_record[REQ_WRITE_BIT] <= request_write;
    if (!request_write) begin
      request_record[REQ_RTAG_LSB+4:REQ_RTAG_LSB] <= request_tag;
    end
  end

  aoe_icg u_data_icg (
    .clk         (clk),
    .enable      ((request_valid & request_write) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // a write-back carries its word in its own lane and zeros elsewhere
  // The data and the mask take their selects from separate flops, each of which drives
  // half of the port register.
  for (genvar lane = 0; lane < 8; lane++) begin : g_write_lane
    always_ff @(posedge data_clk) begin
      mem_wr_data[64*lane+63:64*lane] <= (request_from_macro ? read_data[64*lane+63:64*lane] : 64'd0) | (request_lane[lane] ? request_data : 64'd0);
    end
  end

  always_ff @(posedge data_clk) begin
    mem_wr_mask <= request_from_command ? word_mask : read_mask;
  end

  assign mem_req_hdr = {460'd0, request_record};
  assign mem_req_hdr_valid = {3'b000, mem_req_valid};
  assign write_sent = mem_req_valid & request_record[REQ_WRITE_BIT];

  // mem_rd port register and word select
  // The word is looked up in two steps around the port register, because the tag arrives late:
  // the low tag bits pick one entry of each group of four ahead of the register, and the high
  // bits pick the group behind it.
  logic            return_valid;
  logic [4:0]      return_tag;
  logic [511:0]    return_data;
  logic [7:0][2:0] return_group;
  logic [2:0]      return_word;
  logic            return_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= mem_rd_tag;
    for (int g = 0; g < 8; g++) begin
      return_group[g] <= word_table[{3'(g), mem_rd_tag[1:0]}];
    end
  end

  assign return_word = return_group[return_tag[4:2]];

  aoe_icg u_return_icg (
    .clk         (clk),
    .enable      (mem_rd_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= mem_rd_data;
  end

  assign mem_rd_credit = return_valid;
  assign rd_atag = return_tag[2:0];

  always_comb begin
    rd_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (return_word == 3'(lane)) begin
        rd_data = rd_data | return_data[64*lane +: 64];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_return
    assign rd_valid[s] = return_valid & (return_tag[4:3] == 2'(s));
  end
endmodule
