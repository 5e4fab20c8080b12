`timescale 1ns/1ps

module aoe_tb_scoreboard (
  input logic         clk,
  input logic         rst_n,
  input logic         link_req_valid,
  input logic         link_req_ready,
  input logic [511:0] link_req_hdr,
  input logic [3:0]   link_req_hdr_valid,
  input logic         link_wr_valid,
  input logic         link_wr_ready,
  input logic [511:0] link_wr_data,
  input logic [63:0]  link_wr_mask,
  input logic         link_cpl_valid,
  input logic         link_cpl_ready,
  input logic [511:0] link_cpl_data,
  input logic [3:0]   link_cpl_rec_valid,
  input logic         mem_req_valid,
  input logic [511:0] mem_req_hdr,
  input logic [3:0]   mem_req_hdr_valid,
  input logic         mem_wr_valid,
  input logic [511:0] mem_wr_data,
  input logic [63:0]  mem_wr_mask,
  input logic         mem_rd_valid,
  input logic [511:0] mem_rd_data,
  input logic [4:0]   mem_rd_tag,
  input logic         mem_rd_credit
);
  import aoe_tb_pkg::*;

  localparam int NONE = -1;
  localparam int NEVER = 32'h7FFF_FFFF;

  typedef struct {
    logic [3:0]   opcode;
    logic [3:0]   stream;
    logic [5:0]   tag;
    logic         acquire;
    logic [45:0]  line;
    logic [2:0]   word;
    logic [63:0]  operand;
    logic [511:0] data;
    logic [63:0]  mask;
    logic [63:0]  compare;
    logic [63:0]  old_value;
    logic [63:0]  new_value;
    logic         cas_fail;
    int           beat;
    int           epoch;
    int           fence_epoch;
    int           fence_seq;
    int           acquire_seq;
    int           release_seq;
    bit           memory;
    bit           performed;
    bit           requested;
    bit           read_sent;
    bit           read_back;
    bit           offer_checked;
    longint       taken;
    longint       first_request;
    longint       write_request;
    longint       record_taken;
  } op_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  mask;
  } beat_t;

  op_t ops[$];
  beat_t beats[$];
  int pair_next;
  int wr_next;

  logic [511:0] model_mem[logic [45:0]];
  logic [511:0] seen_mem[logic [45:0]];
  int line_queue[logic [45:0]][$];
  int last_group[logic [45:0]][$];
  int last_sizes[logic [45:0]][$];
  int stream_queue[16][$];
  int global_queue[$];
  int record_queue[16][$];
  int releases[16][$];
  int rtag_seq[32];
  int last_acquire[16];
  int epoch[16];
  int last_fence;
  int fence_count;

  // figures of the registers, since the last reset
  int headers;
  int write_requests;
  int atomics_done;
  int error_headers;
  int merges[4];

  // activity since time zero
  longint cycle;
  longint bytes_taken;
  int beats_seen;
  int records_seen;
  int requests_seen;
  int merged_requests;
  int largest_group;
  int reads_returned;
  int checks;
  int errors;
  int low_edges;
  bit after_reset;
  bit ready_seen;
  bit log_on;
  logic [127:0] record_log[16][$];

  initial begin
    pair_next = 0;
    wr_next = 0;
    last_fence = NONE;
    fence_count = 0;
    for (int s = 0; s < 16; s++) begin
      last_acquire[s] = NONE;
      epoch[s] = 0;
    end
    for (int t = 0; t < 32; t++) rtag_seq[t] = NONE;
    headers = 0;
    write_requests = 0;
    atomics_done = 0;
    error_headers = 0;
    for (int s = 0; s < 4; s++) merges[s] = 0;
    cycle = 0;
    bytes_taken = 0;
    beats_seen = 0;
    records_seen = 0;
    requests_seen = 0;
    merged_requests = 0;
    largest_group = 0;
    reads_returned = 0;
    checks = 0;
    errors = 0;
    low_edges = 0;
    after_reset = 0;
    ready_seen = 0;
    log_on = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, scoreboard: %s", $realtime, text);
  endfunction

  function automatic string describe(int seq);
    op_t op;
    op = ops[seq];
    return $sformatf("op %0d (opcode %0d stream %0d tag %0d line %h word %0d)", seq, op.opcode, op.stream, op.tag,
                     op.line, op.word);
  endfunction

  // bench side
  function automatic void push_beat(input logic [511:0] data, input logic [63:0] mask);
    beat_t beat;
    beat.data = data;
    beat.mask = mask;
    beats.push_back(beat);
  endfunction

  function automatic void poke_word(input logic [48:0] addr, input logic [63:0] value);
    logic [511:0] line;
    line = model_line(addr[48:3]);
    line[64*addr[2:0] +: 64] = value;
    model_mem[addr[48:3]] = line;
    line = seen_line(addr[48:3]);
    line[64*addr[2:0] +: 64] = value;
    seen_mem[addr[48:3]] = line;
  endfunction

  function automatic void clear_memory();
    model_mem.delete();
    seen_mem.delete();
  endfunction

  function automatic logic [63:0] seen_word(logic [48:0] addr);
    logic [511:0] line;
    line = seen_line(addr[48:3]);
    return line[64*addr[2:0] +: 64];
  endfunction

  function automatic logic [63:0] model_word(logic [48:0] addr);
    logic [511:0] line;
    line = model_line(addr[48:3]);
    return line[64*addr[2:0] +: 64];
  endfunction

  // missing lines read as zero, without an array read that would insert them
  function automatic logic [511:0] model_line(logic [45:0] line);
    if (model_mem.exists(line)) return model_mem[line];
    return '0;
  endfunction

  function automatic logic [511:0] seen_line(logic [45:0] line);
    if (seen_mem.exists(line)) return seen_mem[line];
    return '0;
  endfunction

  function automatic void start_log();
    log_on = 1;
    for (int s = 0; s < 16; s++) record_log[s].delete();
  endfunction

  function automatic int logged(int stream);
    return record_log[stream].size();
  endfunction

  function automatic logic [127:0] logged_record(int stream, int index);
    return record_log[stream][index];
  endfunction

  function automatic int op_count();
    return ops.size();
  endfunction

  function automatic longint latency(int seq);
    if (seq >= ops.size() || !ops[seq].requested) return -1;
    return ops[seq].first_request - ops[seq].taken;
  endfunction

  function automatic bit performed(int seq);
    return seq < ops.size() && ops[seq].performed;
  endfunction

  function automatic bit read_back(int seq);
    return seq < ops.size() && ops[seq].read_back;
  endfunction

  // cycle in which the link took the operation's header, -1 before it
  function automatic longint taken_at(int seq);
    return seq < ops.size() ? ops[seq].taken : -1;
  endfunction

  // cycle of the operation's first request (an atomic's read), -1 before it
  function automatic longint request_at(int seq);
    return seq < ops.size() && ops[seq].requested ? ops[seq].first_request : -1;
  endfunction

  // cycle of the write request that carried the operation, -1 before it
  function automatic longint write_request_at(int seq);
    return seq < ops.size() ? ops[seq].write_request : -1;
  endfunction

  function automatic longint record_taken_at(int seq);
    return seq < ops.size() ? ops[seq].record_taken : -1;
  endfunction

  function automatic int slice_merges(int slice);
    return merges[slice] & 16'hFFFF;
  endfunction

  // writes carried by the largest write request since the last call
  function automatic int take_largest_group();
    int largest;
    largest = largest_group;
    largest_group = 0;
    return largest;
  endfunction

  function automatic int oldest_open();
    while (global_queue.size() > 0 && ops[global_queue[0]].performed) void'(global_queue.pop_front());
    return global_queue.size() > 0 ? global_queue[0] : NEVER;
  endfunction

  function automatic bit reads_open();
    for (int t = 0; t < 32; t++)
      if (rtag_seq[t] != NONE) return 1;
    return 0;
  endfunction

  function automatic int records_open();
    int count = 0;
    for (int s = 0; s < 16; s++) count += record_queue[s].size();
    return count;
  endfunction

  function automatic bit quiet();
    return pair_next == beats.size() && wr_next == beats.size() && oldest_open() == NEVER && records_open() == 0
           && !reads_open();
  endfunction

  function automatic void report_open();
    int seq;
    seq = oldest_open();
    if (seq != NEVER) $display("  oldest operation not performed: %s", describe(seq));
    for (int s = 0; s < 16; s++)
      if (record_queue[s].size() > 0)
        $display("  stream %0d waits for %0d records, first %s", s, record_queue[s].size(), describe(record_queue[s][0]));
    if (pair_next != beats.size() || wr_next != beats.size())
      $display("  data beats queued %0d, taken %0d, paired with headers %0d", beats.size(), wr_next, pair_next);
  endfunction

  // final image against the writes seen on mem_req
  function automatic void compare_memory();
    logic [45:0] line;
    int lines;
    lines = 0;
    if (model_mem.first(line))
      do begin
        lines++;
        checks++;
        if (model_mem[line] !== seen_line(line))
          fail($sformatf("line %h in memory %h, expected %h", line, seen_line(line), model_mem[line]));
      end while (model_mem.next(line));
    if (seen_mem.first(line))
      do begin
        if (!model_mem.exists(line)) begin
          checks++;
          if (seen_mem[line] !== '0) fail($sformatf("line %h written to %h, expected zero", line, seen_mem[line]));
        end
      end while (seen_mem.next(line));
  endfunction

  // on rst_n the block drops what it holds and the memory keeps what was sent
  function automatic void on_reset();
    model_mem = seen_mem;
    line_queue.delete();
    last_group.delete();
    last_sizes.delete();
    for (int s = 0; s < 16; s++) begin
      stream_queue[s].delete();
      record_queue[s].delete();
      releases[s].delete();
      last_acquire[s] = NONE;
      epoch[s] = 0;
    end
    global_queue.delete();
    for (int t = 0; t < 32; t++) rtag_seq[t] = NONE;
    beats.delete();
    pair_next = 0;
    wr_next = 0;
    last_fence = NONE;
    headers = 0;
    write_requests = 0;
    atomics_done = 0;
    error_headers = 0;
    for (int s = 0; s < 4; s++) merges[s] = 0;
  endfunction

  // ordering rules, checked at the first request of an operation
  function automatic void looked_up(input int seq);
    int barrier;
    if (ops[seq].requested) return;
    ops[seq].requested = 1;
    ops[seq].first_request = cycle;
    checks++;
    if (needs_beat(ops[seq].opcode) && wr_next <= ops[seq].beat)
      fail($sformatf("%s sent on mem_req before its data beat was taken", describe(seq)));
    barrier = ops[seq].acquire_seq;
    if (barrier != NONE && !ops[barrier].performed)
      fail($sformatf("%s sent before the older acquire %s was performed", describe(seq), describe(barrier)));
    barrier = ops[seq].fence_seq;
    if (barrier != NONE && oldest_open() < barrier)
      fail($sformatf("%s sent before %s, older than the fence %0d, was performed", describe(seq),
                     describe(oldest_open()), barrier));
    barrier = ops[seq].release_seq;
    if (barrier != NONE && !ops[barrier].performed)
      fail($sformatf("%s sent while four releases of its stream were outstanding (%s not performed)", describe(seq),
                     describe(barrier)));
  endfunction

  function automatic void mark_performed(input int seq);
    int s;
    ops[seq].performed = 1;
    if (ops[seq].opcode == WRITE_RELEASE) begin
      s = ops[seq].stream;
      checks++;
      while (stream_queue[s].size() > 0 && ops[stream_queue[s][0]].performed) void'(stream_queue[s].pop_front());
      if (stream_queue[s].size() > 0 && stream_queue[s][0] < seq)
        fail($sformatf("release %s performed before the older %s", describe(seq), describe(stream_queue[s][0])));
    end
  endfunction

  // operations
  function automatic void take_header(input logic [127:0] header);
    op_t op;
    logic [511:0] line;
    int seq;
    int count;
    seq = ops.size();
    op.opcode = header[127:124];
    op.acquire = header[123];
    op.stream = header[122:119];
    op.tag = header[118:113];
    op.line = header[112:67];
    op.word = header[66:64];
    op.operand = header[63:0];
    op.data = '0;
    op.mask = '0;
    op.compare = '0;
    op.old_value = '0;
    op.new_value = '0;
    op.cas_fail = 0;
    op.beat = NONE;
    op.memory = is_write(op.opcode) || is_atomic(op.opcode);
    op.performed = 0;
    op.requested = 0;
    op.read_sent = 0;
    op.read_back = 0;
    op.offer_checked = 0;
    op.taken = cycle;
    op.first_request = -1;
    op.write_request = -1;
    op.record_taken = -1;
    op.fence_seq = last_fence;
    op.fence_epoch = fence_count;
    op.acquire_seq = last_acquire[op.stream];
    headers++;

    if (needs_beat(op.opcode)) begin
      if (pair_next >= beats.size()) begin
        fail($sformatf("header %0d needs a data beat that the bench never queued", seq));
      end else begin
        op.beat = pair_next;
        op.data = beats[pair_next].data;
        op.mask = beats[pair_next].mask;
        pair_next++;
      end
    end

    line = model_line(op.line);
    if (is_write(op.opcode)) begin
      model_mem[op.line] = merge_bytes(line, op.data, op.mask);
      if (op.opcode == WRITE_RELEASE) begin
        releases[op.stream].push_back(seq);
        epoch[op.stream]++;
      end
    end else if (is_atomic(op.opcode)) begin
      op.old_value = line[64*op.word +: 64];
      op.compare = op.data[64*op.word +: 64];
      op.new_value = atomic_value(op.opcode, op.old_value, op.operand);
      op.cas_fail = op.opcode == CAS && op.compare != op.old_value;
      if (!op.cas_fail) begin
        line[64*op.word +: 64] = op.new_value;
        model_mem[op.line] = line;
      end
    end else if (is_reserved(op.opcode)) begin
      error_headers++;
    end
    op.epoch = epoch[op.stream];

    count = releases[op.stream].size();
    op.release_seq = count >= 4 ? releases[op.stream][count - 4] : NONE;

    if (op.memory) begin
      line_queue[op.line].push_back(seq);
      stream_queue[op.stream].push_back(seq);
      global_queue.push_back(seq);
    end
    if (has_record(op.opcode)) record_queue[op.stream].push_back(seq);
    ops.push_back(op);

    if (is_atomic(op.opcode) && op.acquire) last_acquire[op.stream] = seq;
    if (op.opcode == FENCE) begin
      last_fence = seq;
      fence_count++;
    end
  endfunction

  // mem_req, in the order that the memory performs it
  function automatic void take_read(input logic [45:0] line, input logic [4:0] rtag);
    int seq;
    if (!line_queue.exists(line) || line_queue[line].size() == 0) begin
      fail($sformatf("read request for line %h, which has no operation waiting", line));
      return;
    end
    seq = line_queue[line][0];
    if (!is_atomic(ops[seq].opcode) || ops[seq].read_sent) begin
      fail($sformatf("read request for line %h out of header order, the line's next operation is %s", line,
                     describe(seq)));
      return;
    end
    looked_up(seq);
    last_sizes.delete(line);
    ops[seq].read_sent = 1;
    checks++;
    if (rtag_seq[rtag] != NONE) fail($sformatf("read tag %0d sent again while in use by %s", rtag, describe(rtag_seq[rtag])));
    rtag_seq[rtag] = seq;
    checks++;
    if (seen_word({line, ops[seq].word}) !== ops[seq].old_value)
      fail($sformatf("%s read %h, but the writes before it in header order leave %h", describe(seq),
                     seen_word({line, ops[seq].word}), ops[seq].old_value));
    if (ops[seq].cas_fail) void'(line_queue[line].pop_front());
  endfunction

  // group sizes, from the head of the queue, whose writes merged in header order give the request
  function automatic int match_writes(input int queue[$], input logic [511:0] data, input logic [63:0] mask,
                                      output int sizes[$]);
    logic [63:0] merged_mask;
    logic [511:0] merged;
    op_t first;
    op_t op;
    sizes.delete();
    merged_mask = '0;
    merged = '0;
    if (queue.size() > 0) first = ops[queue[0]];
    for (int k = 0; k < queue.size(); k++) begin
      op = ops[queue[k]];
      if (!is_write(op.opcode)) break;
      if (k > 0 && (op.opcode != WRITE || first.opcode != WRITE || op.stream != first.stream || op.epoch != first.epoch
                    || op.fence_epoch != first.fence_epoch)) break;
      merged = merge_bytes(merged, op.data, op.mask);
      merged_mask = merged_mask | op.mask;
      if (merged_mask === mask && ((merged ^ data) & expand_mask(mask)) === '0) sizes.push_back(k + 1);
    end
    return sizes.size() > 0 ? sizes[sizes.size() - 1] : 0;
  endfunction

  function automatic void take_write(input logic [45:0] line, input logic [511:0] data, input logic [63:0] mask);
    int seq;
    int best;
    int slice;
    int sizes[$];
    logic [511:0] image;
    logic [63:0] word_mask;
    image = seen_line(line);
    seen_mem[line] = merge_bytes(image, data, mask);
    write_requests++;
    if (!line_queue.exists(line) || line_queue[line].size() == 0) begin
      fail($sformatf("write request for line %h, which has no operation waiting", line));
      return;
    end
    seq = line_queue[line][0];
    checks++;

    // write-back of an atomic
    if (is_atomic(ops[seq].opcode)) begin
      word_mask = 64'hFF << (8 * ops[seq].word);
      if (!ops[seq].read_sent || !ops[seq].read_back)
        fail($sformatf("write request for line %h before the read data of %s returned", line, describe(seq)));
      else if (mask !== word_mask || data[64*ops[seq].word +: 64] !== ops[seq].new_value)
        fail($sformatf("write-back of %s has mask %h value %h, expected mask %h value %h", describe(seq), mask,
                       data[64*ops[seq].word +: 64], word_mask, ops[seq].new_value));
      void'(line_queue[line].pop_front());
      last_sizes.delete(line);
      ops[seq].write_request = cycle;
      mark_performed(seq);
      atomics_done++;
      return;
    end

    // one write, or writes of one stream and epoch merged in header order
    best = match_writes(line_queue[line], data, mask, sizes);

    // Where a later write repeats the bytes under its mask, the request before could have carried it or
    // not. The longer reading was taken then; if this request matches only the shorter one, the writes
    // beyond it go back to the queue.
    if (best == 0 && last_sizes.exists(line)) begin
      int taken_before;
      int shorter;
      int candidates[$];
      taken_before = last_group[line].size();
      foreach (last_sizes[line][i]) begin
        if (best > 0) break;
        shorter = last_sizes[line][i];
        candidates = line_queue[line];
        for (int k = taken_before - 1; k >= shorter; k--) candidates.push_front(last_group[line][k]);
        best = match_writes(candidates, data, mask, sizes);
        if (best > 0) begin
          for (int k = taken_before - 1; k >= shorter; k--) begin
            ops[last_group[line][k]].performed = 0;
            ops[last_group[line][k]].write_request = -1;
          end
          line_queue[line] = candidates;
          merges[slice_of(line)] -= taken_before - shorter;
          if (shorter == 1) merged_requests--;
        end
      end
    end
    last_sizes.delete(line);
    if (best == 0) begin
      fail($sformatf("write request for line %h (mask %h) matches none of the writes waiting, first %s mask %h",
                     line, mask, describe(seq), ops[seq].mask));
      return;
    end
    last_group[line].delete();
    for (int k = 0; k < best; k++) begin
      seq = line_queue[line].pop_front();
      last_group[line].push_back(seq);
      looked_up(seq);
      ops[seq].write_request = cycle;
      mark_performed(seq);
    end
    if (sizes.size() > 1) begin
      void'(sizes.pop_back());
      for (int i = sizes.size() - 1; i >= 0; i--) last_sizes[line].push_back(sizes[i]);
    end
    slice = slice_of(line);
    merges[slice] = merges[slice] + best - 1;
    if (best > 1) merged_requests++;
    if (best > largest_group) largest_group = best;

    // a held line is closed after 15 merges
    checks++;
    if (best > 16) fail($sformatf("write request for line %h carries %0d writes, at most 16 (15 merges) expected", line, best));
  endfunction

  function automatic void take_record(input logic [127:0] record);
    int seq;
    int s;
    logic [127:0] expected;
    int barrier;
    s = record[73:70];
    records_seen++;
    checks++;
    if (log_on) record_log[s].push_back(record);
    if (record_queue[s].size() == 0) begin
      fail($sformatf("record %h for stream %0d, which waits for none", record, s));
      return;
    end
    seq = record_queue[s].pop_front();
    ops[seq].record_taken = cycle;
    expected = make_record(is_atomic(ops[seq].opcode) ? ops[seq].old_value : 64'd0, ops[seq].tag, ops[seq].stream,
                           ops[seq].opcode, ops[seq].cas_fail, is_reserved(ops[seq].opcode));
    if (record !== expected) fail($sformatf("record %h, expected %h for %s", record, expected, describe(seq)));
    if (ops[seq].memory && !ops[seq].performed)
      fail($sformatf("record of %s returned before it was performed", describe(seq)));
    if (ops[seq].opcode == FENCE && oldest_open() < seq)
      fail($sformatf("fence %0d completed before the older %s was performed", seq, describe(oldest_open())));
    barrier = ops[seq].fence_seq;
    if (barrier != NONE && oldest_open() < barrier)
      fail($sformatf("record of %s returned before the fence %0d completed", describe(seq), barrier));
  endfunction

  // A record may be offered only once its operation is performed: a release or an atomic once its
  // write request has been on mem_req, in this cycle or before, and a CAS that compared unequal
  // once its read data has returned. Checked when the record first appears, taken or not.
  function automatic void offered_record(input logic [127:0] record);
    int seq;
    int s;
    s = record[73:70];
    if (record_queue[s].size() == 0) return;
    seq = record_queue[s][0];
    if (ops[seq].offer_checked || record[69:64] !== ops[seq].tag || record[77:74] !== ops[seq].opcode) return;
    ops[seq].offer_checked = 1;
    if (ops[seq].opcode != WRITE_RELEASE && !is_atomic(ops[seq].opcode)) return;
    checks++;
    if (ops[seq].cas_fail) begin
      if (!ops[seq].read_back)
        fail($sformatf("record of %s on link_cpl before its read data returned", describe(seq)));
    end else if (ops[seq].write_request < 0) begin
      fail($sformatf("record of %s on link_cpl before its %0s request was sent on mem_req", describe(seq),
                     is_atomic(ops[seq].opcode) ? "write-back" : "write"));
    end
  endfunction

  always @(posedge clk) begin
    logic [127:0] request;
    int seq;
    cycle++;

    if (!rst_n) begin
      // nothing moves once the synchronized reset has reached the port registers, at the third edge
      if (low_edges >= 3) begin
        checks++;
        if (link_req_valid && link_req_ready === 1'b1) fail("header beat taken while the clk domain is in reset");
        if (link_wr_valid && link_wr_ready === 1'b1) fail("data beat taken while the clk domain is in reset");
      end
      if (low_edges >= 3) begin
        checks++;
        if (link_req_ready !== 1'b0 || link_wr_ready !== 1'b0 || link_cpl_valid !== 1'b0 || mem_req_valid !== 1'b0
            || mem_wr_valid !== 1'b0 || mem_rd_credit !== 1'b0)
          fail($sformatf("outputs in reset: link_req_ready %b link_wr_ready %b link_cpl_valid %b mem_req_valid %b mem_wr_valid %b mem_rd_credit %b",
                         link_req_ready, link_wr_ready, link_cpl_valid, mem_req_valid, mem_wr_valid, mem_rd_credit));
      end
      low_edges++;
      after_reset = 1;
      ready_seen = 0;
    end else begin
      low_edges = 0;

      if (after_reset) begin
        checks++;
        if ($isunknown({link_req_ready, link_wr_ready, link_cpl_valid, mem_req_valid, mem_wr_valid, mem_rd_credit}))
          fail("control output unknown after reset");
        if (!ready_seen && (link_cpl_valid || mem_req_valid || mem_wr_valid || mem_rd_credit))
          fail("link_cpl, mem_req, mem_wr or mem_rd_credit active before the block is ready");
        if (link_req_ready) ready_seen = 1;
      end

      if (mem_req_valid === 1'b1) begin
        requests_seen++;
        checks++;
        request = mem_req_hdr[127:0];
        if (mem_req_hdr_valid !== 4'b0001) fail($sformatf("mem_req_hdr_valid %b, one request in lane 0 expected", mem_req_hdr_valid));
        if (request[127:52] !== '0) fail($sformatf("request record %h has bits 127:52 set", request));
        if (request[46] !== mem_wr_valid) fail($sformatf("request %h with mem_wr_valid %b", request, mem_wr_valid));
        if (request[46]) begin
          if (request[51:47] !== '0) fail($sformatf("write request %h with a read tag", request));
          take_write(request[45:0], mem_wr_data, mem_wr_mask);
        end else begin
          take_read(request[45:0], request[51:47]);
        end
      end else if (mem_wr_valid === 1'b1) begin
        fail("mem_wr beat with no write request");
      end

      if (mem_rd_valid) begin
        seq = rtag_seq[mem_rd_tag];
        reads_returned++;
        if (seq == NONE) begin
          fail($sformatf("read data returned with tag %0d, which is not in use", mem_rd_tag));
        end else begin
          rtag_seq[mem_rd_tag] = NONE;
          ops[seq].read_back = 1;
          if (ops[seq].cas_fail) begin
            mark_performed(seq);
            atomics_done++;
          end
        end
      end

      if (link_req_valid && link_req_ready)
        for (int lane = 0; lane < 4; lane++)
          if (link_req_hdr_valid[lane]) take_header(link_req_hdr[128*lane +: 128]);

      if (link_wr_valid && link_wr_ready) begin
        checks++;
        if (wr_next >= beats.size()) fail("a data beat was taken that the bench never queued");
        else if (link_wr_data !== beats[wr_next].data || link_wr_mask !== beats[wr_next].mask)
          fail($sformatf("data beat %0d taken differs from the one queued", wr_next));
        wr_next++;
        beats_seen++;
        bytes_taken += popcount64(link_wr_mask);
      end

      if (link_cpl_valid === 1'b1)
        for (int lane = 0; lane < 4; lane++)
          if (link_cpl_rec_valid[lane]) offered_record(link_cpl_data[128*lane +: 128]);

      if (link_cpl_valid === 1'b1 && link_cpl_ready)
        for (int lane = 0; lane < 4; lane++)
          if (link_cpl_rec_valid[lane]) take_record(link_cpl_data[128*lane +: 128]);
    end
  end

endmodule
