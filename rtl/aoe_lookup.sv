module aoe_lookup
  import aoe_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        hdr_valid,
  input  logic [3:0]  hdr_opcode,
  input  logic [3:0]  hdr_stream,
  input  logic [5:0]  hdr_tag,
  input  logic [48:0] hdr_addr,
  input  logic [63:0] hdr_operand,
  input  logic [5:0]  hdr_set,
  input  logic [6:0]  hdr_slot,
  input  logic [6:0]  hdr_cpl,
  input  logic [1:0]  hdr_epoch,
  input  logic        hdr_drained,
  output logic        hdr_credit,

  input  logic        cmd_credit,
  input  logic        cpl_credit,
  input  logic [1:0]  hold_threshold,

  input  logic        atomic_free,
  input  logic        atomic_ready,
  output logic        atomic_alloc,
  output logic        atomic_grant,
  input  logic [7:0]  atomic_retire_index,

  input  logic        release_space,
  input  logic        release_ready,
  output logic        release_pop,
  input  logic [7:0]  release_retire_index,

  output logic        decision_valid,
  output logic        decision_from_header,
  output logic        decision_from_close,
  output logic        decision_from_atomic,
  output logic        decision_from_release,
  output logic [2:0]  decision_kind,
  output logic [45:0] decision_line,
  output logic [2:0]  decision_word,
  output logic [6:0]  decision_slot,
  output logic [6:0]  decision_merge_slot,
  output logic [3:0]  decision_stream,
  output logic [1:0]  decision_epoch,
  output logic [5:0]  decision_tag,
  output logic [6:0]  decision_cpl,
  output logic [3:0]  decision_opcode,
  output logic [63:0] decision_operand,
  output logic [7:0]  decision_table_index,
  output logic        decision_atomic_write,
  output logic        decision_release_push,
  output logic        decision_release_send,

  output logic [45:0] close_line,
  output logic [6:0]  close_slot,
  output logic [3:0]  close_stream,
  output logic [1:0]  close_epoch,
  output logic [3:0]  close_merges,

  output logic [15:0] merge_count,
  output logic [15:0] block_count,
  output logic        parity_error
);

  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int OPEN_LINES = 1;
  localparam int OPEN_INDEX_BITS = OPEN_LINES > 1 ? $clog2(OPEN_LINES) : 1;
  localparam logic [3:0] MERGE_LIMIT = 4'd15;
  localparam logic [2:0] COMMAND_CREDITS = 3'(CMD_DEPTH);
  localparam logic [2:0] COMPLETION_CREDITS = 3'(CPL_DEPTH);
  localparam logic [2:0] HEADER_CREDITS = 3'(HDR_DEPTH);

  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  stream;
    logic [5:0]  tag;
    logic [48:0] addr;
    logic [63:0] operand;
    logic [5:0]  set;
    logic [6:0]  slot;
    logic [6:0]  cpl;
    logic [1:0]  epoch;
    logic        drained;
  } header_t;

  typedef struct packed {
    logic [45:0] line;
    logic [3:0]  stream;
    logic [1:0]  epoch;
    logic [6:0]  slot;
    logic [7:0]  table_index;
  } open_line_t;

  // input buffer

  header_t incoming;
  header_t buffer_entry [HDR_DEPTH];
  header_t buffer_first;
  logic [HDR_DEPTH-1:0] buffer_select;
  logic [1:0] buffer_tail;
  logic [2:0] buffer_count;
  logic buffer_pop;
  logic [2:0] credits_owed;
  logic credit_now;

  assign incoming.opcode = hdr_opcode;
  assign incoming.stream = hdr_stream;
  assign incoming.tag = hdr_tag;
  assign incoming.addr = hdr_addr;
  assign incoming.operand = hdr_operand;
  assign incoming.set = hdr_set;
  assign incoming.slot = hdr_slot;
  assign incoming.cpl = hdr_cpl;
  assign incoming.epoch = hdr_epoch;
  assign incoming.drained = hdr_drained;

  for (genvar i = 0; i < HDR_DEPTH; i++) begin : g_buffer
    logic entry_clk;
    header_t entry;

    // The free entry at the tail takes its input every cycle, valid or not, so that the gate's
    // enable comes from flops. From hdr_valid, with the port's 60% budget, it missed by 118 ps.
    aoe_icg u_icg (
      .clk         (clk),
      .enable      ((buffer_tail == 2'(i) && !buffer_count[2]) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign buffer_entry[i] = entry;
  end

  // one-hot head, since it selects 149 bits
  always_comb begin
    buffer_first = '0;
    for (int i = 0; i < HDR_DEPTH; i++) begin
      buffer_first = buffer_first | (buffer_select[i] ? buffer_entry[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_select <= HDR_DEPTH'(1);
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      buffer_select <= buffer_pop ? {buffer_select[HDR_DEPTH-2:0], buffer_select[HDR_DEPTH-1]} : buffer_select;
      buffer_tail <= buffer_tail + 2'(hdr_valid);
      buffer_count <= buffer_count + 3'(hdr_valid) - 3'(buffer_pop);
    end
  end

  // four header credits after reset, then one for each header that leaves the buffer
  assign credit_now = credits_owed != 3'd0 || buffer_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= HEADER_CREDITS;
      hdr_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(buffer_pop) - 3'(credit_now);
      hdr_credit <= credit_now;
    end
  end

  // read stage

  header_t lookup_header;
  logic lookup_valid;
  logic lookup_clk;
  logic advance;
  logic [4:0] read_address;
  logic [1:0] read_bank;
  logic [5:0] hit_address;
  logic [5:0] miss_address;
  logic hit_valid;
  logic miss_valid;
  logic advance_on_hit;
  logic advance_on_miss;
  logic table_hit;

  assign buffer_pop = advance && buffer_count != 3'd0;

  aoe_icg u_lookup_icg (
    .clk         (clk),
    .enable      (buffer_pop || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_header <= buffer_first;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= !advance || buffer_count != 3'd0;
    end
  end

  // a stalled header reads its set again, so that it sees every table write
  // both outcomes of the compare are prepared, and the table hit picks one late in the cycle
  assign hit_address = advance_on_hit ? buffer_first.set : lookup_header.set;
  assign miss_address = advance_on_miss ? buffer_first.set : lookup_header.set;
  assign hit_valid = advance_on_hit ? buffer_count != 3'd0 : lookup_valid;
  assign miss_valid = advance_on_miss ? buffer_count != 3'd0 : lookup_valid;

  assign read_address = table_hit ? hit_address[4:0] : miss_address[4:0];
  assign read_bank[0] = table_hit ? hit_valid && !hit_address[5] : miss_valid && !miss_address[5];
  assign read_bank[1] = table_hit ? hit_valid && hit_address[5] : miss_valid && miss_address[5];

  // pending-address table

  logic [SETS-1:0][WAYS-1:0] entry_valid;
  logic [SETS*WAYS-1:0] alloc_mask;
  logic [SETS*WAYS-1:0] retire_mask;
  logic [WAYS-1:0] lookup_ways;
  logic [45:0] table_data [2*WAYS];
  logic [45:0] table_write_data;
  logic decision_alloc;
  logic [5:0] decision_set;
  logic [1:0] decision_way;
  logic retire_valid;
  logic [7:0] retire_index;

  always_ff @(posedge clk) begin
    lookup_ways <= advance ? entry_valid[buffer_first.set] : entry_valid[lookup_header.set];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire_mask) | alloc_mask;
    end
  end

  assign alloc_mask = decision_alloc ? (SETS * WAYS)'(1) << decision_table_index : '0;
  assign retire_mask = retire_valid ? (SETS * WAYS)'(1) << retire_index : '0;

  assign table_write_data[37:0] = decision_line[45:8];
  assign table_write_data[44:38] = decision_slot;
  assign table_write_data[45] = ^table_write_data[44:0];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < 2; b++) begin : g_bank
      aoe_rf_32x46 u_table (
        .clk           (clk),
        .read_enable   (read_bank[b]),
        .read_address  (read_address),
        .read_data     (table_data[2*w+b]),
        .write_enable  (decision_alloc && decision_way == 2'(w) && decision_set[5] == 1'(b)),
        .write_address (decision_set[4:0]),
        .write_data    (table_write_data),
        .write_mask    ({46{1'b1}})
      );
    end
  end

  // same-line compare against the table and the two updates in flight

  logic [45:0] lookup_line;
  logic [37:0] lookup_tag;
  logic [2*WAYS-1:0] bank_hits;
  logic [2*WAYS-1:0] bank_parity;
  logic [WAYS-1:0] table_hits;
  logic [WAYS-1:0] way_parity;
  logic [45:0] first_line;
  logic first_same_line;
  logic first_same_set;
  logic allocate;
  logic [1:0] update_way;
  logic decision_same_set;
  logic decision_same_line;
  logic update_same_set;
  logic update_same_line;
  logic flight_hit;
  logic [WAYS-1:0] ways_taken;
  logic set_full;
  logic [1:0] free_way;

  assign lookup_line = lookup_header.addr[48:3];
  assign lookup_tag = lookup_header.addr[48:11];

  // both banks are compared and the bank is chosen after the compare, to keep the
  // bank select off the path from the macro outputs
  for (genvar m = 0; m < 2 * WAYS; m++) begin : g_compare
    assign bank_hits[m] = table_data[m][37:0] == lookup_tag;
    assign bank_parity[m] = ^table_data[m];
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_hit
    assign table_hits[w] = lookup_ways[w] && (lookup_header.set[5] ? bank_hits[2*w+1] : bank_hits[2*w]);
    assign way_parity[w] = lookup_ways[w] && (lookup_header.set[5] ? bank_parity[2*w+1] : bank_parity[2*w]);
  end

  assign table_hit = |table_hits;

  // compares with the updates in flight and the open lines are made a cycle early, on the
  // header entering the read stage, to keep them off the path behind the table hit
  assign first_line = buffer_first.addr[48:3];
  assign first_same_line = first_line == lookup_line;
  assign first_same_set = buffer_first.set == lookup_header.set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_same_set <= 1'b0;
      decision_same_line <= 1'b0;
      update_same_set <= 1'b0;
      update_same_line <= 1'b0;
    end else begin
      decision_same_set <= allocate && first_same_set;
      decision_same_line <= allocate && first_same_line;
      update_same_set <= advance ? decision_alloc && buffer_first.set == decision_set : decision_same_set;
      update_same_line <= advance ? decision_alloc && first_line == decision_line : decision_same_line;
    end
  end

  assign flight_hit = decision_same_line || update_same_line;

  for (genvar w = 0; w < WAYS; w++) begin : g_taken
    assign ways_taken[w] = lookup_ways[w]
                        || (decision_same_set && decision_way == 2'(w))
                        || (update_same_set && update_way == 2'(w));
  end

  assign set_full = &ways_taken;

  always_comb begin
    free_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!ways_taken[w]) begin
        free_way = 2'(w);
      end
    end
  end

  // open write lines

  open_line_t open_entry [OPEN_LINES];
  logic [6:0] open_slots [OPEN_LINES];
  logic [OPEN_LINES-1:0] open_valid;
  logic [3:0] open_merges [OPEN_LINES];
  logic [OPEN_LINES-1:0] open_blocked;
  logic [OPEN_LINES-1:0] open_hits;
  logic [OPEN_LINES-1:0] open_matches;
  logic [OPEN_LINES-1:0] open_full;
  logic [OPEN_LINES-1:0] open_taken;
  logic [OPEN_LINES-1:0] open_closing;
  logic [OPEN_INDEX_BITS-1:0] open_free_index;
  logic open_space;
  logic [6:0] match_slot;
  logic hold;
  logic merge;
  logic grant_close;
  logic [OPEN_INDEX_BITS-1:0] close_index;
  logic [OPEN_INDEX_BITS-1:0] decision_close_index;

  always_comb begin
    open_free_index = '0;
    for (int k = OPEN_LINES - 1; k >= 0; k--) begin
      if (!open_valid[k]) begin
        open_free_index = OPEN_INDEX_BITS'(k);
      end
    end
  end

  assign open_space = !(&open_valid);

  for (genvar k = 0; k < OPEN_LINES; k++) begin : g_open
    logic entry_clk;
    open_line_t entry;

    assign open_taken[k] = hold && open_free_index == OPEN_INDEX_BITS'(k);
    assign open_closing[k] = grant_close && close_index == OPEN_INDEX_BITS'(k);

    aoe_icg u_icg (
      .clk         (clk),
      .enable      (open_taken[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.line <= lookup_line;
      entry.stream <= lookup_header.stream;
      entry.epoch <= lookup_header.epoch;
      entry.slot <= lookup_header.slot;
      entry.table_index <= {lookup_header.set, free_way};
    end

    assign open_entry[k] = entry;
    assign open_slots[k] = entry.slot;
    assign open_full[k] = open_merges[k] == MERGE_LIMIT;

    // for a line taken now, the entering header is compared with the read-stage line
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open_hits[k] <= 1'b0;
      end else if (open_taken[k]) begin
        open_hits[k] <= first_same_line;
      end else if (advance) begin
        open_hits[k] <= open_valid[k] && !open_closing[k] && entry.line == first_line;
      end else begin
        open_hits[k] <= open_hits[k] && !open_closing[k];
      end
    end

    assign open_matches[k] = open_hits[k]
                          && entry.stream == lookup_header.stream
                          && entry.epoch == lookup_header.epoch
                          && !open_full[k];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open_merges[k] <= '0;
      end else if (open_taken[k]) begin
        open_merges[k] <= '0;
      end else if (merge && open_matches[k]) begin
        open_merges[k] <= open_merges[k] + 4'd1;
      end
    end
  end

  always_comb begin
    match_slot = '0;
    for (int k = 0; k < OPEN_LINES; k++) begin
      match_slot = match_slot | (open_matches[k] ? open_slots[k] : 7'd0);
    end
  end

  // one command credit stays in reserve for the close of every open line

  logic [2:0] command_credits;
  logic [2:0] command_spare;
  logic [2:0] completion_credits;
  logic spare_ok;
  logic hold_wanted;
  logic close_all;

  assign spare_ok = command_spare != 3'd0;
  assign hold_wanted = command_credits < {1'b0, hold_threshold};

  // a held line closes only above the threshold, so that the credit a merge needs
  // (one beyond each line's reserve) is ever there while the line is still open
  assign close_all = command_credits > {1'b0, hold_threshold} || command_credits == COMMAND_CREDITS;

  // closes, atomics and releases take turns at the command slot and win over the header,
  // unless the header lost the slot in the last cycle

  logic [OPEN_LINES-1:0] close_requests;
  logic close_request;
  logic atomic_request;
  logic release_request;
  logic [2:0] background_requests;
  logic [2:0] background_rotated;
  logic [2:0] rotated_pick;
  logic [2:0] background_pick;
  logic [2:0] background_grant;
  logic [1:0] background_turn;
  logic header_priority;
  logic slot_to_header;

  assign close_requests = open_valid & (open_full | open_blocked | {OPEN_LINES{close_all}});
  assign close_request = |close_requests;
  assign atomic_request = atomic_ready && spare_ok && completion_credits != 3'd0;
  assign release_request = release_ready && spare_ok && completion_credits != 3'd0;
  assign background_requests = {release_request, atomic_request, close_request};

  always_comb begin
    close_index = '0;
    for (int k = OPEN_LINES - 1; k >= 0; k--) begin
      if (close_requests[k]) begin
        close_index = OPEN_INDEX_BITS'(k);
      end
    end
  end

  // requests rotated so that bit 0 is the source whose turn it is
  assign background_rotated = background_turn == 2'd1 ? {background_requests[0], background_requests[2:1]}
                            : background_turn == 2'd2 ? {background_requests[1:0], background_requests[2]}
                            : background_requests;
  assign rotated_pick = background_rotated & (~background_rotated + 3'd1);
  assign background_pick = background_turn == 2'd1 ? {rotated_pick[1:0], rotated_pick[2]}
                         : background_turn == 2'd2 ? {rotated_pick[0], rotated_pick[2:1]}
                         : rotated_pick;

  // header decision

  logic is_write;
  logic is_release;
  logic is_atomic;
  logic release_direct;
  logic completion_ok;
  logic pending_hit;
  logic merge_match;
  logic miss;
  logic header_spare;
  logic hold_possible;
  logic early_miss;
  logic write_go;
  logic release_go;
  logic release_send_go;
  logic atomic_go;
  logic send_write;
  logic release_alloc;
  logic release_send;
  logic header_command;
  logic block;
  logic header_ready;

  assign is_write = lookup_header.opcode == OP_WRITE;
  assign is_release = lookup_header.opcode == OP_WRITE_RELEASE;
  assign is_atomic = !is_write && !is_release;

  // A release whose stream had nothing outstanding when it was dispatched goes out with its
  // own command like a write; any other release waits in the release queue.
  assign release_direct = is_release && lookup_header.drained;
  assign completion_ok = completion_credits != 3'd0;

  assign slot_to_header = lookup_valid
                       && (!is_release || (release_direct && completion_ok))
                       && (header_priority || background_requests == 3'b000);
  assign background_grant = slot_to_header ? 3'b000 : background_pick;
  assign grant_close = background_grant[0];
  assign atomic_grant = background_grant[1];
  assign release_pop = background_grant[2];

  assign merge_match = is_write && |open_matches;
  assign header_spare = slot_to_header && spare_ok;
  assign hold_possible = hold_wanted && open_space && !set_full;

  // every term but the table compare is ready early in the cycle, and an open line
  // always has its table entry, in the macros or in flight
  assign early_miss = lookup_valid && !flight_hit;
  assign write_go = early_miss && is_write && header_spare;
  assign release_go = early_miss && is_release && !release_direct && !set_full && release_space;
  assign release_send_go = early_miss && release_direct && header_spare;
  assign atomic_go = early_miss && is_atomic && !set_full && atomic_free && header_spare;
  assign merge = lookup_valid && merge_match && header_spare;

  assign hold = write_go && hold_possible && !table_hit;
  assign send_write = write_go && !hold_possible && !table_hit;
  assign release_alloc = release_go && !table_hit;
  assign release_send = release_send_go && !table_hit;
  assign atomic_alloc = atomic_go && !table_hit;

  assign header_command = merge || send_write || release_send || atomic_alloc;
  assign allocate = hold || release_alloc || atomic_alloc;
  assign advance_on_hit = !lookup_valid || merge;
  assign advance_on_miss = advance_on_hit || write_go || release_go || release_send_go || atomic_go;
  assign advance = table_hit ? advance_on_hit : advance_on_miss;

  assign pending_hit = table_hit || flight_hit;
  assign miss = !pending_hit;
  assign block = lookup_valid && pending_hit && !merge_match;

  // the header would have gone with the slot, so it gets the next one
  assign header_ready = spare_ok
                     && (merge_match
                      || (miss && (is_write
                                || (release_direct && completion_ok)
                                || (!set_full && atomic_free))));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_priority <= 1'b0;
      background_turn <= 2'd0;
    end else begin
      header_priority <= lookup_valid && !advance && |background_grant && header_ready;
      if (background_grant[0]) begin
        background_turn <= 2'd1;
      end else if (background_grant[1]) begin
        background_turn <= 2'd2;
      end else if (background_grant[2]) begin
        background_turn <= 2'd0;
      end
    end
  end

  // open-line state, updated at the decision edge so that closes and merges stay in order

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_valid <= '0;
      open_blocked <= '0;
    end else begin
      open_valid <= (open_valid & ~open_closing) | open_taken;
      open_blocked <= block ? (open_hits & ~open_closing) : '0;
    end
  end

  // credit counters

  logic command_used;
  logic spare_used;
  logic completion_used;

  assign command_used = header_command || |background_grant;
  assign spare_used = header_command || hold || atomic_grant || release_pop;
  assign completion_used = atomic_grant || release_pop || release_send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_credits <= COMMAND_CREDITS;
      command_spare <= COMMAND_CREDITS;
      completion_credits <= COMPLETION_CREDITS;
    end else begin
      command_credits <= command_credits - 3'(command_used) + 3'(cmd_credit);
      command_spare <= command_spare - 3'(spare_used) + 3'(cmd_credit);
      completion_credits <= completion_credits - 3'(completion_used) + 3'(cpl_credit);
    end
  end

  // decision register

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
      decision_from_header <= 1'b0;
      decision_from_close <= 1'b0;
      decision_from_atomic <= 1'b0;
      decision_from_release <= 1'b0;
      decision_alloc <= 1'b0;
      decision_atomic_write <= 1'b0;
      decision_release_push <= 1'b0;
      decision_release_send <= 1'b0;
    end else begin
      decision_valid <= header_command || |background_grant;
      decision_from_header <= header_command;
      decision_from_close <= grant_close;
      decision_from_atomic <= atomic_grant;
      decision_from_release <= release_pop;
      decision_alloc <= allocate;
      decision_atomic_write <= atomic_alloc;
      decision_release_push <= release_alloc;
      decision_release_send <= release_send;
    end
  end

  always_ff @(posedge clk) begin
    decision_kind <= merge ? CMD_MERGE : (is_atomic ? CMD_READ : CMD_WRITE);
    decision_line <= lookup_line;
    decision_word <= lookup_header.addr[2:0];
    decision_slot <= lookup_header.slot;
    decision_merge_slot <= match_slot;
    decision_stream <= lookup_header.stream;
    decision_epoch <= lookup_header.epoch;
    decision_tag <= lookup_header.tag;
    decision_cpl <= lookup_header.cpl;
    decision_opcode <= lookup_header.opcode;
    decision_operand <= lookup_header.operand;
    decision_set <= lookup_header.set;
    decision_way <= free_way;
    decision_close_index <= close_index;
  end

  assign decision_table_index = {decision_set, decision_way};

  // older update in flight, written to the table at this edge
  always_ff @(posedge clk) begin
    update_way <= decision_way;
  end

  // line being closed, and the entry that a sent command retires

  open_line_t closing_entry;

  assign closing_entry = open_entry[decision_close_index];
  assign close_line = closing_entry.line;
  assign close_slot = closing_entry.slot;
  assign close_stream = closing_entry.stream;
  assign close_epoch = closing_entry.epoch;
  assign close_merges = open_merges[decision_close_index];

  assign retire_valid = decision_from_close || decision_from_atomic || decision_from_release;

  always_comb begin
    if (decision_from_close) begin
      retire_index = closing_entry.table_index;
    end else if (decision_from_atomic) begin
      retire_index = atomic_retire_index;
    end else begin
      retire_index = release_retire_index;
    end
  end

  // status

  logic merged;
  logic blocked;

  // counted a cycle late, to keep the counters off the decision path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merged <= 1'b0;
      blocked <= 1'b0;
      merge_count <= '0;
      block_count <= '0;
      parity_error <= 1'b0;
    end else begin
      merged <= merge;
      blocked <= block;
      merge_count <= merge_count + 16'(merged);
      block_count <= block_count + 16'(blocked);
      parity_error <= parity_error || (lookup_valid && |way_parity);
    end
  end

endmodule
