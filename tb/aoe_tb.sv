`timescale 1ns/1ps

module aoe_tb;
  import aoe_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         link_req_valid;
  logic         link_req_ready;
  logic [511:0] link_req_hdr;
  logic [3:0]   link_req_hdr_valid;
  logic         link_wr_valid;
  logic         link_wr_ready;
  logic [511:0] link_wr_data;
  logic [63:0]  link_wr_mask;
  logic         link_cpl_valid;
  logic         link_cpl_ready;
  logic [511:0] link_cpl_data;
  logic [3:0]   link_cpl_rec_valid;
  logic         mem_req_valid;
  logic [511:0] mem_req_hdr;
  logic [3:0]   mem_req_hdr_valid;
  logic         mem_req_credit;
  logic         mem_wr_valid;
  logic [511:0] mem_wr_data;
  logic [63:0]  mem_wr_mask;
  logic         mem_wr_credit;
  logic         mem_rd_valid;
  logic [511:0] mem_rd_data;
  logic [4:0]   mem_rd_tag;
  logic         mem_rd_credit;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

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

  aoe_tb_link_driver u_link (
    .clk                (clk),
    .link_req_valid     (link_req_valid),
    .link_req_ready     (link_req_ready),
    .link_req_hdr       (link_req_hdr),
    .link_req_hdr_valid (link_req_hdr_valid),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ready      (link_wr_ready),
    .link_wr_data       (link_wr_data),
    .link_wr_mask       (link_wr_mask)
  );

  aoe_tb_fabric u_fabric (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .mem_rd_credit     (mem_rd_credit)
  );

  aoe_tb_cpl_sink u_sink (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_cpl_valid     (link_cpl_valid),
    .link_cpl_data      (link_cpl_data),
    .link_cpl_rec_valid (link_cpl_rec_valid),
    .link_cpl_ready     (link_cpl_ready)
  );

  aoe_tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  aoe_tb_scoreboard u_score (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .mem_wr_valid       (mem_wr_valid),
    .mem_wr_data        (mem_wr_data),
    .mem_wr_mask        (mem_wr_mask),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_data        (mem_rd_data),
    .mem_rd_tag         (mem_rd_tag),
    .mem_rd_credit      (mem_rd_credit)
  );

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_CTRL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_HDR_COUNT = 8'h04;
  localparam logic [7:0] REG_WRITE_COUNT = 8'h05;
  localparam logic [7:0] REG_ATOMIC_COUNT = 8'h06;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h07;
  localparam logic [7:0] REG_SLICE = 8'h10;

  // data beat placement
  localparam int AHEAD = 0;
  localparam int WITH = 1;
  localparam int AFTER = 2;

  // ready patterns of the completion sink
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_STOPPED = 3;

  localparam string CASE_FILES[18] = '{
    "tests/cases/acquire.hex",
    "tests/cases/atomic_limits.hex",
    "tests/cases/bank_select.hex",
    "tests/cases/cas_limits.hex",
    "tests/cases/close_race.hex",
    "tests/cases/copy_gap.hex",
    "tests/cases/fence_early_beat.hex",
    "tests/cases/lone_release.hex",
    "tests/cases/merge_other_stream.hex",
    "tests/cases/merge_streams.hex",
    "tests/cases/release_epoch.hex",
    "tests/cases/release_pair.hex",
    "tests/cases/reserved_opcode.hex",
    "tests/cases/same_way.hex",
    "tests/cases/set_full.hex",
    "tests/cases/set_pairs.hex",
    "tests/cases/stall_reread.hex",
    "tests/cases/write_behind_atomic.hex"
  };

  typedef operation_t op_t;

  string test;
  logic [63:0] seed;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real watchdog_ns;
  int error_limit;
  bit clocks_on;
  longint cycle;
  int checks;
  int errors;
  int tests_done;
  logic [63:0] rng;
  logic [5:0] next_tag;
  bit ring_busy;
  bit traffic_on;
  bit traffic_running;
  real rst_fall_ns;
  real rst_rise_ns;

  // staged header lanes
  op_t stage[4];
  int staged;

  // random traffic profile
  int mix_write;
  int mix_release;
  int mix_atomic;
  int mix_cas;
  int mix_fence;
  int mix_reserved;
  int acquire_pct;
  int stream_count;
  int ahead_pct;
  int with_pct;
  int empty_pct;
  int hole_pct;
  int idle_max;
  int full_mask_pct;
  logic [45:0] pool[$];

  initial begin
    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    clocks_on = 0;
    cycle = 0;
    checks = 0;
    errors = 0;
    tests_done = 0;
    rng = 64'd1;
    next_tag = '0;
    ring_busy = 0;
    traffic_on = 0;
    traffic_running = 0;
    rst_fall_ns = 0.0;
    rst_rise_ns = -1.0e9;
    staged = 0;
    watchdog_ns = 200000.0;
    default_profile();
  end

  // clocks
  initial begin
    wait (clocks_on);
    forever begin
      #(clk_high_ns) clk = 1;
      #(clk_low_ns) clk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever begin
      #2.5 ring_clk = 1;
      #2.5 ring_clk = 0;
    end
  end

  always @(negedge clk) cycle++;

  // edges of the last transfers on the link
  longint beat_edge;
  longint header_edge;

  always @(posedge clk) begin
    if (link_wr_valid && link_wr_ready) beat_edge = cycle;
    if (link_req_valid && link_req_ready) header_edge = cycle;
  end

  // watchdog and error limit
  initial begin
    wait (clocks_on);
    forever begin
      #500;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, $realtime));
        verdict();
      end
      if (all_errors() > error_limit) begin
        $display("too many errors, run stopped");
        verdict();
      end
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, bench: %s", $realtime, text);
  endfunction

  function automatic void check(input bit ok, input string text);
    checks++;
    if (!ok) fail(text);
  endfunction

  function automatic int all_errors();
    return errors + u_score.errors + u_fabric.errors + u_sink.errors + u_ring.errors;
  endfunction

  function automatic int all_checks();
    return checks + u_score.checks + u_fabric.checks + u_sink.checks + u_ring.checks;
  endfunction

  function automatic void verdict();
    $display("run %s: %0d checks, %0d errors, %0d headers, %0d requests, %0d records, %0d merged requests",
             test, all_checks(), all_errors(), u_score.ops.size(), u_score.requests_seen, u_score.records_seen,
             u_score.merged_requests);
    if (all_errors() == 0 && all_checks() > 0 && tests_done > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // random numbers
  function automatic logic [63:0] random64();
    return next_random(rng);
  endfunction

  function automatic int pick(int low, int high);
    return random_range(rng, low, high);
  endfunction

  function automatic bit chance(int pct);
    return random_range(rng, 0, 99) < pct;
  endfunction

  function automatic logic [511:0] random_data();
    return random_line_data(rng);
  endfunction

  function automatic logic [63:0] random_mask();
    return random_byte_mask(rng);
  endfunction

  function automatic logic [63:0] limit_value();
    return random_limit(rng);
  endfunction

  function automatic logic [37:0] random_tag();
    logic [63:0] value;
    value = random64();
    return value[37:0];
  endfunction

  function automatic logic [45:0] random_line();
    logic [63:0] value;
    value = random64();
    return value[45:0];
  endfunction

  function automatic logic [45:0] line_in(int slice);
    return line_at(slice, pick(0, 63), random_tag());
  endfunction

  function automatic logic [48:0] word_of(logic [45:0] line, int word);
    return {line, word[2:0]};
  endfunction

  function automatic string opcode_name(logic [3:0] opcode);
    case (opcode)
      WRITE: return "WRITE";
      WRITE_RELEASE: return "WRITE_RELEASE";
      FADD: return "FADD";
      SWAP: return "SWAP";
      CAS: return "CAS";
      SMIN: return "SMIN";
      SMAX: return "SMAX";
      UMIN: return "UMIN";
      UMAX: return "UMAX";
      FENCE: return "FENCE";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // operations
  function automatic op_t make_op(logic [3:0] opcode, int stream, logic [48:0] addr);
    return new_operation(rng, next_tag, opcode, stream, addr);
  endfunction

  function automatic op_t write_op(int stream, logic [48:0] addr, logic [63:0] mask);
    op_t op;
    op = make_op(WRITE, stream, addr);
    op.mask = mask;
    return op;
  endfunction

  function automatic op_t atomic_op(logic [3:0] opcode, int stream, logic [48:0] addr, logic [63:0] operand,
                                    logic [63:0] compare, bit acquire);
    op_t op;
    op = make_op(opcode, stream, addr);
    op.operand = operand;
    op.acquire = acquire;
    op.data[64*addr[2:0] +: 64] = compare;
    return op;
  endfunction

  function automatic void add(input op_t op);
    if (staged >= 4) begin
      fail("bench staged a fifth lane");
      return;
    end
    stage[staged] = op;
    staged++;
  endfunction

  // sends are queued and handed to the drivers by one process, which keeps the call sites small
  typedef struct {
    bit         ahead;
    int         count;
    logic [3:0] pattern;
    int         idle;
    bit         beats_queued;
    int         link_beats;
  } send_job_t;

  send_job_t jobs[$];
  op_t job_ops[$];
  event send_event;

  // the staged operations go out in one header beat, in the lanes that pattern names, and the
  // link offers the first link_beats of their data beats
  function automatic void queue_lanes(input int idle, input logic [3:0] pattern, input bit beats_queued,
                                      input int link_beats);
    send_job_t job;
    job.ahead = 0;
    job.count = staged;
    job.pattern = pattern;
    job.idle = idle;
    job.beats_queued = beats_queued;
    job.link_beats = link_beats;
    jobs.push_back(job);
    for (int i = 0; i < staged; i++) job_ops.push_back(stage[i]);
    staged = 0;
    ->send_event;
  endfunction

  function automatic void send_lanes(input int idle, input logic [3:0] pattern, input bit beats_queued);
    queue_lanes(idle, pattern, beats_queued, 4);
  endfunction

  function automatic void send(input int idle);
    logic [3:0] pattern;
    pattern = 4'b0000;
    for (int i = 0; i < staged; i++) pattern[i] = 1;
    send_lanes(idle, pattern, 0);
  endfunction

  // the data beat goes now, its header later
  function automatic void queue_beat_ahead(input op_t op);
    send_job_t job;
    job.ahead = 1;
    job.count = 1;
    job.pattern = '0;
    job.idle = 0;
    job.beats_queued = 0;
    job.link_beats = 1;
    jobs.push_back(job);
    job_ops.push_back(op);
    ->send_event;
  endfunction

  initial begin
    send_job_t job;
    op_t lanes[4];
    logic [511:0] hdr;
    int index;
    int used;
    forever begin
      @(send_event);
      while (jobs.size() > 0) begin
        job = jobs.pop_front();
        for (int i = 0; i < job.count; i++) lanes[i] = job_ops.pop_front();
        if (job.ahead) begin
          u_score.push_beat(lanes[0].data, lanes[0].mask);
          u_link.push_beat(lanes[0].data, lanes[0].mask, AHEAD, 0, 0);
        end else begin
          hdr = '0;
          used = 0;
          for (int lane = 0; lane < 4; lane++)
            if (job.pattern[lane] && used < job.count) begin
              hdr[128*lane +: 128] = make_header(lanes[used].opcode, lanes[used].stream, lanes[used].tag,
                                                 lanes[used].acquire, lanes[used].addr, lanes[used].operand);
              used++;
            end
          if (used != job.count) fail("lane pattern holds fewer lanes than staged");
          u_link.push_header(hdr, job.pattern, job.idle, index);
          if (!job.beats_queued) begin
            used = 0;
            for (int i = 0; i < job.count; i++)
              if (needs_beat(lanes[i].opcode)) begin
                u_score.push_beat(lanes[i].data, lanes[i].mask);
                if (used < job.link_beats)
                  u_link.push_beat(lanes[i].data, lanes[i].mask, lanes[i].mode, index, lanes[i].delay);
                used++;
              end
          end
        end
      end
    end
  end

  function automatic void send_one(input op_t op, input int idle);
    add(op);
    send(idle);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue(input int limit);
    while (u_link.headers_waiting() > limit) @(posedge clk);
  endtask

  // until the link has sent every header and beat queued
  task automatic wait_link(input int limit);
    int waited;
    waited = 0;
    while (!(u_link.idle() && jobs.size() == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(u_link.idle() && jobs.size() == 0, $sformatf("link still busy %0d cycles on", limit));
  endtask

  // until the block has sent count more requests on mem_req
  task automatic wait_requests(input int count, input int limit);
    int target;
    int waited;
    target = u_score.requests_seen + count;
    waited = 0;
    while (u_score.requests_seen < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic bit settled();
    return u_link.idle() && u_score.quiet() && u_fabric.reads_waiting() == 0 && staged == 0 && jobs.size() == 0;
  endfunction

  // drain runs in one process of its own, callers wait for it
  bit drain_pending;
  int drain_limit;
  string drain_what;

  task automatic drain(input int limit, input string what);
    while (drain_pending) @(posedge clk);
    drain_limit = limit;
    drain_what = what;
    drain_pending = 1;
    while (drain_pending) @(posedge clk);
  endtask

  initial begin
    int waited;
    drain_pending = 0;
    forever begin
      @(posedge clk);
      if (drain_pending) begin
        waited = 0;
        while (!settled() && waited < drain_limit) begin
          @(posedge clk);
          waited++;
        end
        checks++;
        if (!settled()) begin
          fail($sformatf("%s did not finish within %0d cycles (headers queued %0d, beats queued %0d)", drain_what,
                         drain_limit, u_link.headers_waiting(), u_link.beats_waiting()));
          u_score.report_open();
        end
        repeat (10) @(posedge clk);
        drain_pending = 0;
      end
    end
  end

  // resets
  function automatic void assert_reset();
    jobs.delete();
    job_ops.delete();
    rst_n = 0;
    rst_fall_ns = $realtime;
    u_link.flush();
    u_score.on_reset();
    staged = 0;
  endfunction

  function automatic void release_reset();
    rst_n = 1;
    rst_rise_ns = $realtime;
  endfunction

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (link_req_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(link_req_ready === 1'b1, $sformatf("link_req_ready not high %0d cycles after reset", limit));
  endtask

  // one server process makes every register access, and callers wait for it
  localparam int JOB_FRAME = 0;
  localparam int JOB_ACCESS = 1;
  localparam int JOB_READ = 2;
  localparam int JOB_EXPECT = 3;
  localparam int JOB_WRITE = 4;

  bit job_pending;
  int job_kind;
  logic [55:0] job_frame;
  logic [31:0] job_expected;
  logic [31:0] job_care;
  logic [1:0] job_status;
  bit job_got;
  logic [55:0] job_reply;
  int job_reply_delay;
  int job_byte_delay;

  task automatic ring_job(input int kind, input logic [55:0] frame, input logic [31:0] expected, input logic [31:0] care,
                          input logic [1:0] status);
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    job_kind = kind;
    job_frame = frame;
    job_expected = expected;
    job_care = care;
    job_status = status;
    job_pending = 1;
    while (job_pending) @(posedge ring_clk);
    ring_busy = 0;
  endtask

  initial begin
    logic [7:0] address;
    logic [1:0] status;
    logic [31:0] value;
    bit write;
    job_pending = 0;
    forever begin
      @(posedge ring_clk);
      if (job_pending) begin
        u_ring.request_frame = job_frame;
        u_ring.request_timeout = 80;
        u_ring.request_pending = 1;
        while (u_ring.request_pending) @(posedge ring_clk);
        job_got = u_ring.reply_got;
        job_reply = u_ring.reply_frame;
        job_reply_delay = u_ring.reply_delay;
        job_byte_delay = u_ring.byte_delay;
        address = job_frame[23:16];
        write = job_frame[8];
        status = job_reply[13:12];
        value = job_reply[55:24];
        if (job_kind != JOB_FRAME) begin
          checks++;
          if (!job_got)
            fail($sformatf("no reply to the %0s of register %h", write ? "write" : "read", address));
          else if (job_reply[15] !== 1'b1 || job_reply[8] !== write || job_reply[23:16] !== address)
            fail($sformatf("reply %h to the %0s of register %h has the wrong command or address", job_reply,
                           write ? "write" : "read", address));
          else if (job_reply[7:0] !== 8'hFF)
            fail($sformatf("reply %h to the %0s of register %h carries hop %h, 255 expected", job_reply,
                           write ? "write" : "read", address, job_reply[7:0]));
          else if (job_reply_delay > 64)
            fail($sformatf("reply to register %h sent %0d ring_clk cycles after the request", address,
                           job_reply_delay));
        end
        if (job_got && (job_kind == JOB_READ || job_kind == JOB_EXPECT))
          check(status == 2'd0, $sformatf("read of register %h has status %0d", address, status));
        if (job_got && job_kind == JOB_EXPECT && status == 2'd0)
          check((value & job_care) === (job_expected & job_care),
                $sformatf("register %h reads %h, expected %h (bits %h)", address, value, job_expected, job_care));
        if (job_got && job_kind == JOB_WRITE) begin
          check(status == job_status, $sformatf("write of register %h has status %0d, expected %0d", address, status,
                                                job_status));
          if (status == 2'd0 && job_status == 2'd0 && (address == REG_SCRATCH || address == REG_CTRL))
            check(value === job_frame[55:24], $sformatf("reply to the write of %h to register %h carries %h",
                                                        job_frame[55:24], address, value));
        end
        job_pending = 0;
      end
    end
  end

  task automatic ring_request(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                              input logic [31:0] data, output bit got, output logic [55:0] reply,
                              output int reply_delay, output int byte_delay);
    ring_job(JOB_FRAME, {data, address, command, hop}, '0, '0, '0);
    got = job_got;
    reply = job_reply;
    reply_delay = job_reply_delay;
    byte_delay = job_byte_delay;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] value, output bit got);
    ring_job(JOB_ACCESS, {data, address, 7'd0, write, 8'd0}, '0, '0, '0);
    status = job_reply[13:12];
    value = job_reply[55:24];
    got = job_got;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    ring_job(JOB_READ, {32'd0, address, 8'd0, 8'd0}, '0, '0, '0);
    value = job_reply[55:24];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] care);
    ring_job(JOB_EXPECT, {32'd0, address, 8'd0, 8'd0}, expected, care, '0);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected_status);
    ring_job(JOB_WRITE, {data, address, 8'd1, 8'd0}, '0, '0, expected_status);
  endtask

  task automatic check_counters();
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_STATUS, 32'h80, 32'h1_FFFF);
    reg_expect(REG_HDR_COUNT, 32'(u_score.headers), '1);
    reg_expect(REG_WRITE_COUNT, 32'(u_score.write_requests), '1);
    reg_expect(REG_ATOMIC_COUNT, 32'(u_score.atomics_done), '1);
    reg_expect(REG_ERROR_COUNT, 32'(u_score.error_headers), '1);
    for (int s = 0; s < 4; s++) reg_expect(REG_SLICE + 8'(2 * s), 32'(u_score.slice_merges(s)), '1);
  endtask

  // random traffic
  function automatic void default_profile();
    mix_write = 40;
    mix_release = 10;
    mix_atomic = 25;
    mix_cas = 8;
    mix_fence = 3;
    mix_reserved = 2;
    acquire_pct = 10;
    stream_count = 16;
    ahead_pct = 40;
    with_pct = 40;
    empty_pct = 2;
    hole_pct = 10;
    idle_max = 3;
    full_mask_pct = 10;
  endfunction

  function automatic void build_pool(input int random_lines, input int set_lines);
    int slice;
    int set;
    pool.delete();
    for (int i = 0; i < random_lines; i++) pool.push_back(random_line());
    slice = pick(0, 3);
    set = pick(0, 31);
    for (int i = 0; i < set_lines; i++) pool.push_back(line_at(slice, set + 32 * (i % 2), random_tag()));
  endfunction

  function automatic op_t random_op();
    op_t op;
    int total;
    int roll;
    logic [3:0] opcode;
    logic [45:0] line;
    total = mix_write + mix_release + mix_atomic + mix_cas + mix_fence + mix_reserved;
    roll = pick(0, total - 1);
    opcode = 4'(pick(10, 15));
    if (roll < mix_write) opcode = WRITE;
    else if (roll < mix_write + mix_release) opcode = WRITE_RELEASE;
    else if (roll < mix_write + mix_release + mix_atomic) opcode = 4'(pick(2, 8));
    else if (roll < mix_write + mix_release + mix_atomic + mix_cas) opcode = CAS;
    else if (roll < total - mix_reserved) opcode = FENCE;
    line = pool.size() > 0 ? pool[pick(0, pool.size() - 1)] : random_line();
    op = make_op(opcode, pick(0, stream_count - 1), word_of(line, pick(0, 7)));
    if (chance(full_mask_pct)) op.mask = ALL_ONES;
    if (is_atomic(opcode)) begin
      op.operand = limit_value();
      op.acquire = chance(acquire_pct);
      if (opcode == CAS)
        op.data[64*op.addr[2:0] +: 64] = chance(50) ? u_score.model_word(op.addr) : limit_value();
    end else if (chance(3)) begin
      op.acquire = 1;
    end
    roll = pick(0, 99);
    op.mode = roll < ahead_pct ? AHEAD : roll < ahead_pct + with_pct ? WITH : AFTER;
    op.delay = pick(0, 6);
    return op;
  endfunction

  task automatic random_traffic(input int count);
    int lanes;
    int placed;
    logic [3:0] pattern;
    while (count > 0 && !(traffic_running && !traffic_on)) begin
      if (chance(empty_pct)) begin
        send_lanes(pick(0, idle_max), 4'b0000, 0);
      end else begin
        lanes = pick(1, count < 4 ? count : 4);
        for (int i = 0; i < lanes; i++) add(random_op());
        count -= lanes;
        pattern = 4'b0000;
        if (lanes < 4 && chance(hole_pct)) begin
          placed = 0;
          for (int lane = 0; lane < 4 && placed < lanes; lane++)
            if (chance(50) || 4 - lane == lanes - placed) begin
              pattern[lane] = 1;
              placed++;
            end
          send_lanes(pick(0, idle_max), pattern, 0);
        end else begin
          send(pick(0, idle_max));
        end
      end
      wait_queue(6);
    end
  endtask

  // traffic behind the test, until traffic_on falls
  task automatic background_traffic();
    traffic_running = 1;
    while (traffic_on) begin
      random_traffic(8);
      wait_queue(2);
      @(posedge clk);
    end
    traffic_running = 0;
  endtask

  task automatic stop_background();
    traffic_on = 0;
    while (traffic_running) @(posedge clk);
  endtask

  // run 1: sustained writes, one beat a cycle
  localparam int CONSECUTIVE = 0;
  localparam int ONE_SLICE = 1;
  localparam int ALL_SLICES = 2;
  localparam int WARM_UP = 400;
  localparam int WINDOW = 2000;

  function automatic string pattern_name(input int pattern, input int slice);
    case (pattern)
      CONSECUTIVE: return "consecutive lines";
      ONE_SLICE: return $sformatf("random lines of slice %0d", slice);
      default: return "random lines of all slices";
    endcase
  endfunction

  // one write in lane 0 and its data beat, every cycle
  task automatic write_rate(input int pattern, input int ctrl, output real beat_rate, output real request_rate);
    logic [45:0] line;
    int slice;
    int beats_start;
    int requests_start;
    int runs;
    int strays;
    reg_write(REG_CTRL, 32'(ctrl), 2'd0);
    slice = pick(0, 3);
    line = {random_tag(), 8'd0};
    runs = 0;
    strays = 0;
    beats_start = 0;
    requests_start = 0;

    // The counts are read between edges, after the scoreboard has taken the edge's transfers, so
    // that the window holds exactly WINDOW edges.
    for (int c = 0; c < WARM_UP + WINDOW; c++) begin
      /* verilator unroll_disable */
      if (c == WARM_UP) begin
        beats_start = u_score.beats_seen;
        requests_start = u_score.requests_seen;
      end
      while (u_link.headers_waiting() + jobs.size() < 16) begin
        op_t op;
        /* verilator unroll_disable */
        case (pattern)
          CONSECUTIVE: begin
            if (line[5:0] == 0) begin
              runs++;
              slice = slice_of(line);
            end
            if (slice_of(line) != slice) strays++;
          end
          ONE_SLICE: line = line_in(slice);
          default: line = random_line();
        endcase
        op = write_op(pick(0, 15), word_of(line, pick(0, 7)), random_mask());
        op.mode = WITH;
        add(op);
        send(0);
        if (pattern == CONSECUTIVE) line++;
      end
      @(negedge clk);
    end
    beat_rate = real'(u_score.beats_seen - beats_start) / real'(WINDOW);
    request_rate = real'(u_score.requests_seen - requests_start) / real'(WINDOW);
    drain(4000, $sformatf("%s with CTRL %0d", pattern_name(pattern, slice), ctrl));
    if (pattern == CONSECUTIVE)
      check(strays == 0, $sformatf("%0d lines of %0d runs of 64 consecutive lines left their run's slice", strays,
                                       runs));
    $display("%s, CTRL %0d: %0.3f beats and %0.3f requests a cycle", pattern_name(pattern, slice), ctrl, beat_rate,
             request_rate);
    check(beat_rate >= 1.0, $sformatf("%s with CTRL %0d: link_wr took %0.3f beats a cycle, one a cycle expected",
                                      pattern_name(pattern, slice), ctrl, beat_rate));
  endtask

  task automatic test_workload();
    int thresholds[3];
    real beat_rate;
    real request_rate;
    real lowest;
    thresholds = '{0, 2, 15};
    lowest = 1.0e9;
    u_fabric.configure(4, 12, 1, 1);
    for (int pattern = CONSECUTIVE; pattern <= ALL_SLICES; pattern++)
      for (int k = 0; k < 3; k++) begin
        /* verilator unroll_disable */
        write_rate(pattern, thresholds[k], beat_rate, request_rate);
        if (64.0 * beat_rate < lowest) lowest = 64.0 * beat_rate;
      end
    $display("FIGURE write_bytes_per_cycle %0.3f", lowest);
    reg_write(REG_CTRL, 32'd2, 2'd0);
    u_fabric.configure(4, 12, 1, 2);

    // a mix as a user would send it, for the activity
    build_pool(40, 6);
    mix_write = 60;
    mix_release = 8;
    mix_atomic = 20;
    mix_cas = 6;
    mix_fence = 2;
    mix_reserved = 1;
    full_mask_pct = 50;
    u_sink.configure(READY_RANDOM, 20, 0, 0, seed);
    random_traffic(400);
    drain(6000, "workload mix");
    check_counters();
    tests_done++;
  endtask

  // run 2: four beats of four headers on four slices
  task automatic lookup_burst(input bit mixed, output real rate);
    op_t ops[16];
    int first_index;
    longint first;
    longint last;
    for (int b = 0; b < 4; b++) begin
      int rotate;
      /* verilator unroll_disable */
      rotate = pick(0, 3);
      for (int i = 0; i < 4; i++) begin
        logic [45:0] line;
        logic [3:0] opcode;
        /* verilator unroll_disable */
        line = line_at((i + rotate) % 4, 4 * b + i, random_tag());
        opcode = WRITE;
        if (mixed)
          case ((b + i) % 4)
            1: opcode = FADD;
            2: opcode = CAS;
            3: opcode = SWAP;
            default: opcode = WRITE;
          endcase
        ops[4*b+i] = atomic_op(opcode, 4 * b + i, word_of(line, pick(0, 7)), random64(), random64(), 0);
        if (opcode == WRITE) ops[4*b+i].mask = random_mask();
      end
    end
    for (int k = 0; k < 16; k++)
      if (needs_beat(ops[k].opcode)) queue_beat_ahead(ops[k]);
    while (u_link.beats_waiting() > 0) @(posedge clk);
    wait_cycles(30);
    first_index = u_link.headers_pushed;
    for (int b = 0; b < 4; b++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) add(ops[4*b+i]);
      send_lanes(0, 4'b1111, 1);
    end
    while (u_link.headers_taken < first_index + 4) @(posedge clk);
    first = u_link.taken_at(first_index);
    last = u_link.taken_at(first_index + 3);
    rate = 16.0 / real'(last - first + 1);
    $display("burst of %0s headers taken in %0d cycles", mixed ? "mixed" : "write", last - first + 1);
    check(last - first + 1 == 4, $sformatf("four beats on four slices took %0d cycles, four expected", last - first + 1));
    drain(2000, "lookup burst");
  endtask

  task automatic test_lookups();
    real rate;
    real worst;
    u_fabric.configure(3, 8, 1, 2);
    lookup_burst(0, worst);
    lookup_burst(1, rate);
    if (rate < worst) worst = rate;
    lookup_burst(0, rate);
    if (rate < worst) worst = rate;
    $display("FIGURE lookups_per_cycle %0.3f", worst);
    check_counters();
    tests_done++;
  endtask

  // run 3: uncontended latency
  task automatic latency_case(input op_t op, input bit beat_first, input logic [3:0] pattern, output longint latency);
    int seq;
    if (beat_first && needs_beat(op.opcode)) begin
      queue_beat_ahead(op);
      while (u_link.beats_waiting() > 0) @(posedge clk);
      wait_cycles(20);
    end else begin
      op.mode = WITH;
    end
    seq = u_score.op_count();
    add(op);
    send_lanes(0, pattern, beat_first);
    drain(500, "latency case");
    latency = u_score.latency(seq);
    $display("latency of opcode %0d in lane pattern %b, beat %0s: %0d cycles", op.opcode, pattern,
             beat_first ? "ahead" : "with the header", latency);
    check(latency >= 1 && latency <= 7, $sformatf("opcode %0d sent on mem_req %0d cycles after its header, seven expected",
                                                  op.opcode, latency));
    wait_cycles(20);
  endtask

  // the data beat is taken two cycles before the header, in an idle block with every credit back
  task automatic early_beat_case(input op_t op, input int lane, input int ctrl, output longint latency);
    int seq;
    bit beat;
    beat = needs_beat(op.opcode);
    seq = u_score.op_count();
    if (beat) queue_beat_ahead(op);
    add(op);
    send_lanes(beat ? 2 : 0, 4'b0001 << lane, 1);
    drain(500, "latency case");
    latency = u_score.latency(seq);
    if (beat)
      check(header_edge - beat_edge == 2, $sformatf("%s data beat taken %0d cycles before its header, two intended",
                                                    opcode_name(op.opcode), header_edge - beat_edge));
    $display("latency of %s in lane %0d, slice %0d, CTRL %0d: %0d cycles", opcode_name(op.opcode), lane,
             slice_of(op.addr[48:3]), ctrl, latency);
    check(latency >= 1 && latency <= 7, $sformatf("%s in lane %0d with CTRL %0d sent on mem_req %0d cycles after its header, seven expected",
                                                  opcode_name(op.opcode), lane, ctrl, latency));
  endtask

  // every opcode that sends a request, at every hold threshold, each lane in every slice
  task automatic latency_sweep(output longint worst);
    logic [3:0] opcodes[9];
    longint latency;
    opcodes = '{WRITE, WRITE_RELEASE, FADD, SWAP, CAS, SMIN, SMAX, UMIN, UMAX};
    worst = 0;
    for (int ctrl = 0; ctrl < 16; ctrl++) begin
      /* verilator unroll_disable */
      reg_write(REG_CTRL, 32'(ctrl), 2'd0);
      reg_expect(REG_CTRL, 32'(ctrl), 32'hF);
      wait_cycles(20);
      for (int k = 0; k < 9; k++) begin
        op_t op;
        logic [48:0] addr;
        /* verilator unroll_disable */
        addr = word_of(line_in((ctrl / 4 + k) % 4), pick(0, 7));
        case (opcodes[k])
          WRITE: op = write_op(pick(0, 15), addr, random_mask());
          WRITE_RELEASE: op = make_op(WRITE_RELEASE, pick(0, 15), addr);
          default: op = atomic_op(opcodes[k], pick(0, 15), addr, limit_value(),
                                  chance(50) ? u_score.model_word(addr) : random64(), 0);
        endcase
        early_beat_case(op, ctrl % 4, ctrl, latency);
        if (latency > worst) worst = latency;
      end
    end
    reg_write(REG_CTRL, 32'd2, 2'd0);
  endtask

  task automatic test_latency();
    longint latency;
    longint worst;
    op_t op;
    u_fabric.configure(6, 6, 1, 1);
    worst = 0;
    wait_cycles(20);
    for (int k = 0; k < 10; k++) begin
      logic [45:0] line;
      /* verilator unroll_disable */
      line = line_in(k % 4);
      case (k)
        0, 4, 8: op = write_op(k, word_of(line, k % 8), random_mask());
        1, 5: op = atomic_op(FADD, k, word_of(line, 3), random64(), 64'd0, 0);
        2: op = atomic_op(SWAP, k, word_of(line, 7), random64(), 64'd0, 0);
        3: op = atomic_op(CAS, k, word_of(line, 1), random64(), 64'd0, 0);
        6: op = atomic_op(UMAX, k, word_of(line, 0), random64(), 64'd0, 1);
        7: op = write_op(k, word_of(line, 2), ALL_ONES);
        default: op = atomic_op(SMIN, k, word_of(line, 5), random64(), 64'd0, 0);
      endcase
      latency_case(op, k != 4 && k != 7, k == 2 || k == 8 ? 4'b1000 : k == 5 ? 4'b0100 : 4'b0001, latency);
      if (latency > worst) worst = latency;
    end
    latency_sweep(latency);
    if (latency > worst) worst = latency;
    $display("FIGURE latency_cycles %0d", worst);
    check_counters();
    tests_done++;
  endtask

  // run 4: conflicts and merges
  task automatic merge_traffic(input int groups);
    for (int g = 0; g < groups; g++) begin
      logic [45:0] line;
      logic [45:0] other;
      int stream;
      int slice;
      /* verilator unroll_disable */
      slice = pick(0, 3);
      stream = pick(0, 15);
      line = line_in(slice);
      other = line_in((slice + 1 + pick(0, 2)) % 4);
      for (int i = 0; i < 4; i++) add(write_op(pick(0, 15), word_of(line_in(i), 0), random_mask()));
      send(0);
      for (int i = 0; i < 4; i++) add(write_op(stream, word_of(line, pick(0, 7)), random_mask()));
      send(0);
      add(write_op(stream, word_of(line, pick(0, 7)), random_mask()));
      add(make_op(WRITE_RELEASE, stream, word_of(other, pick(0, 7))));
      add(write_op(stream, word_of(line, pick(0, 7)), random_mask()));
      if (chance(50)) add(make_op(WRITE_RELEASE, stream, word_of(line, pick(0, 7))));
      else add(write_op((stream + 1) % 16, word_of(line, pick(0, 7)), random_mask()));
      send(0);
      wait_queue(4);
    end
  endtask

  // Memory holds its credits while writes in the other slices take the mem_req credits and six
  // writes fill the slice's command queue. Merging is off meanwhile, so that no filler line is
  // held and the slice is left with no open line.
  task automatic back_up(input int slice, input int stream);
    reg_write(REG_CTRL, 32'd0, 2'd0);
    u_fabric.hold(1);
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) add(write_op(stream, word_of(line_in((slice + k) % 4), pick(0, 7)), ALL_ONES));
      send(0);
    end
    wait_requests(16, 200);
    for (int i = 0; i < 6; i++) send_one(write_op(stream, word_of(line_in(slice), pick(0, 7)), random_mask()), 0);
    wait_link(100);
  endtask

  // Writes to one line of one stream, a header a cycle, queued behind a backed-up command queue;
  // once memory returns its credits the slice holds the line open and it fills. Each write's bytes
  // differ from those of the others at every position, so that the scoreboard can tell how many
  // writes a request carries.
  task automatic merge_burst(input int slice, input int stream, input int threshold, input int count,
                             output logic [45:0] line, output int first);
    logic [511:0] base;
    back_up(slice, (stream + 1) % 16);
    reg_write(REG_CTRL, 32'(threshold), 2'd0);
    line = line_in(slice);
    base = random_data();
    first = u_score.op_count();
    for (int i = 0; i < count; i++) begin
      op_t op;
      /* verilator unroll_disable */
      op = write_op(stream, word_of(line, pick(0, 7)), random_mask());
      op.data = base ^ {64{8'(i)}};
      op.mode = AHEAD;
      send_one(op, 0);
    end
    wait_cycles(20);
    u_fabric.hold(0);
  endtask

  // a release and a fence behind the writes of a stream finish only when every write was counted
  task automatic release_and_fence(input int slice, input int stream);
    send_one(make_op(WRITE_RELEASE, stream, word_of(line_in(slice), pick(0, 7))), 0);
    send_one(make_op(FENCE, stream, '0), 0);
  endtask

  // Every threshold reads back as written, and 3 to 15 act as 2. An idle slice holds no line, so
  // writes to one line a header a cycle go out one by one at the uncontended latency. Behind a
  // backed-up queue the slice holds the line, which takes exactly 15 merges before it is closed,
  // and at thresholds 0 and 1 the same writes go out one by one. Threshold 1 would hold a line
  // only with no free credit, while the line needs one for its close.
  task automatic merge_thresholds();
    logic [45:0] line;
    int first;
    int largest;
    int merged_before;
    for (int t = 0; t < 16; t++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 2; k++) begin
        int slice;
        /* verilator unroll_disable */
        slice = k == 0 ? 0 : 1 + t % 3;

        // idle slice
        drain(4000, "writes before an idle burst");
        reg_write(REG_CTRL, 32'(t), 2'd0);
        reg_expect(REG_CTRL, 32'(t), 32'hF);
        merged_before = u_score.merged_requests;
        line = line_in(slice);
        first = u_score.op_count();
        for (int i = 0; i < 8; i++) begin
          op_t op;
          /* verilator unroll_disable */
          op = write_op(t, word_of(line, pick(0, 7)), random_mask());
          op.mode = AHEAD;
          send_one(op, 0);
        end
        drain(2000, "idle burst");
        check(u_score.merged_requests == merged_before,
              $sformatf("writes to one line merged in the idle slice %0d with the hold threshold at %0d", slice, t));
        check(u_score.latency(first) >= 1 && u_score.latency(first) <= 7,
              $sformatf("a write to the idle slice %0d with the hold threshold at %0d sent on mem_req %0d cycles after its header, seven expected",
                        slice, t, u_score.latency(first)));

        // backed-up slice
        void'(u_score.take_largest_group());
        merged_before = u_score.merged_requests;
        merge_burst(slice, t, t, 24, line, first);
        release_and_fence(slice, t);
        drain(4000, "merge burst");
        largest = u_score.take_largest_group();
        if (t <= 1) begin
          check(u_score.merged_requests == merged_before && largest == 1,
                $sformatf("writes to one line merged in the backed-up slice %0d with the hold threshold at %0d", slice, t));
        end else begin
          check(u_score.merged_requests > merged_before,
                $sformatf("no write merged in the backed-up slice %0d with the hold threshold at %0d", slice, t));
          check(largest == 16, $sformatf("24 writes to one held line in slice %0d with the hold threshold at %0d: the largest request carries %0d writes, 16 expected",
                                         slice, t, largest));
        end
      end
    end
    for (int s = 0; s < 4; s++) reg_expect(REG_SLICE + 8'(2 * s), 32'(u_score.slice_merges(s)), '1);
  endtask

  // two slices merge at once, so that merge copies fall in consecutive cycles while data
  // beats keep arriving; both start backed up
  task automatic merge_pair(input int first, input int second, input int stream);
    logic [511:0] base;
    int slices[2];
    int merges_before[2];
    slices = '{first, second};
    back_up(first, stream);
    for (int i = 0; i < 6; i++) send_one(write_op(stream, word_of(line_in(second), pick(0, 7)), random_mask()), 0);
    reg_write(REG_CTRL, 32'd15, 2'd0);
    for (int k = 0; k < 2; k++) merges_before[k] = u_score.slice_merges(slices[k]);
    base = random_data();
    for (int group = 0; group < 100; group++) begin
      logic [45:0] lines[2];
      for (int k = 0; k < 2; k++) lines[k] = line_in(slices[k]);
      for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < 2; k++) begin
          op_t op;
          op = write_op(stream + k, word_of(lines[k], pick(0, 7)), random_mask());
          op.data = base ^ {64{8'(i)}};
          op.mode = AHEAD;
          add(op);
        end
        send(0);
      end
      if (group == 0) begin
        wait_cycles(20);
        u_fabric.hold(0);
      end
      @(posedge clk);
      wait_queue(8);
    end
    drain(4000, "merge pair");
    for (int k = 0; k < 2; k++) begin
      $display("merge pair: %0d merges in slice %0d", u_score.slice_merges(slices[k]) - merges_before[k], slices[k]);
      check(u_score.slice_merges(slices[k]) - merges_before[k] >= 100,
            $sformatf("100 groups of 16 writes took %0d merges in slice %0d", u_score.slice_merges(slices[k]) - merges_before[k],
                      slices[k]));
    end
  endtask

  // Slice s holds a line open and takes three merges right behind a merge in slice x, so that
  // merge copies would fill four cycles in a row if nothing kept them apart. The data beat of a
  // write to slice y comes last and may be taken as the first copy starts, and the write then
  // reads its slot as early as the pipeline allows.
  // Slices x and s hold their lines only with their command queues backed up, so memory holds its
  // credits while slice z takes them all and filler writes leave x and s two free command credits
  // each. The first write of each then leaves one, and the line behind it is held; the merges
  // wait for the credits that come back once memory returns its own, and reach the top's queues
  // right behind the fillers. The late write goes lead cycles after that, and offset 0 offers its
  // beat with its header beat, offset k k - 1 cycles after the header beat is taken.
  task automatic merge_race(input int s, input int lead, input int offset);
    int x;
    int y;
    int z;
    int merged_before;
    logic [45:0] lines[5];
    op_t ops[8];
    op_t late_write;
    x = (s + 3) % 4;
    y = (s + 1) % 4;
    z = (s + 2) % 4;
    drain(2000, "traffic before a merge race");
    merged_before = u_score.merged_requests;
    for (int k = 0; k < 4; k++) lines[k] = line_in(k % 2 == 0 ? x : s);
    lines[4] = line_in(y);

    // slice z takes the memory credits, fillers back up x and s
    u_fabric.hold(1);
    for (int i = 0; i < 16; i++) send_one(write_op(z, word_of(line_in(z), pick(0, 7)), ALL_ONES), 0);
    wait_requests(16, 200);
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      add(write_op(x, word_of(line_in(x), pick(0, 7)), random_mask()));
      add(write_op(s, word_of(line_in(s), pick(0, 7)), random_mask()));
      send(0);
    end
    wait_link(100);

    // first writes, lines held open, then the merges, all with their beats ahead
    ops[0] = write_op(x, word_of(lines[0], pick(0, 7)), random_mask());
    ops[1] = write_op(s, word_of(lines[1], pick(0, 7)), random_mask());
    ops[2] = write_op(x, word_of(lines[2], pick(0, 7)), random_mask());
    ops[3] = write_op(s, word_of(lines[3], pick(0, 7)), random_mask());
    ops[4] = write_op(x, word_of(lines[2], pick(0, 7)), random_mask());
    for (int k = 5; k < 8; k++) ops[k] = write_op(s, word_of(lines[3], pick(0, 7)), random_mask());
    foreach (ops[k]) queue_beat_ahead(ops[k]);
    while (u_link.beats_waiting() > 0) @(posedge clk);

    // one header beat a cycle
    add(ops[0]);
    send_lanes(0, 4'b0001, 1);
    add(ops[1]);
    add(ops[2]);
    send_lanes(0, 4'b0011, 1);
    for (int k = 3; k < 8; k++) begin
      /* verilator unroll_disable */
      add(ops[k]);
      send_lanes(0, 4'b0001, 1);
    end
    wait_link(100);
    wait_cycles(10);
    u_fabric.hold(0);
    wait_cycles(lead);
    late_write = write_op(y, word_of(lines[4], pick(0, 7)), random_mask());
    late_write.mode = offset == 0 ? WITH : AFTER;
    late_write.delay = offset == 0 ? 0 : offset - 1;
    send_one(late_write, 0);
    drain(2000, "merge race");

    check(u_score.merged_requests >= merged_before + 2,
          $sformatf("merge race, slice %0d, lead %0d, offset %0d: %0d merged requests, at least two expected", s, lead,
                    offset, u_score.merged_requests - merged_before));
    for (int k = 0; k < 5; k++)
      check(u_fabric.peek_line(lines[k]) === u_score.model_line(lines[k]),
            $sformatf("merge race, slice %0d, lead %0d, offset %0d: line %h holds %h, expected %h", s, lead, offset,
                      lines[k], u_fabric.peek_line(lines[k]), u_score.model_line(lines[k])));
  endtask

  // every slice in the place of s, the late write at every lead across the copies
  task automatic merge_races();
    reg_write(REG_CTRL, 32'd2, 2'd0);
    for (int s = 0; s < 4; s++) begin
      /* verilator unroll_disable */
      for (int lead = 0; lead < 16; lead++) begin
        /* verilator unroll_disable */
        merge_race(s, lead, lead % 3);
      end
    end
  endtask

  // groups of 16 writes to a line, back to back in one slice, until its merge counter has
  // passed 2^11; the slices take turns here, and merge_pair runs two at once
  // The slice starts backed up. Merges then keep it so, since the top starts no merge in the
  // cycle after another and the slice sends one a cycle.
  task automatic merge_stream(input int slice, input int stream);
    logic [511:0] base;
    back_up(slice, stream);
    reg_write(REG_CTRL, 32'd15, 2'd0);
    base = random_data();
    for (int group = 0; group < 400 && u_score.slice_merges(slice) < 2100; group++) begin
      logic [45:0] line;
      /* verilator unroll_disable */
      line = line_in(slice);
      for (int i = 0; i < 16; i++) begin
        op_t op;
        /* verilator unroll_disable */
        op = write_op(stream, word_of(line, pick(0, 7)), random_mask());
        op.data = base ^ {64{8'(i)}};
        op.mode = AHEAD;
        send_one(op, 0);
      end
      if (group == 0) begin
        wait_cycles(20);
        u_fabric.hold(0);
      end
      @(posedge clk);
      wait_queue(8);
    end
    release_and_fence(slice, stream);
    drain(4000, "merge stream");
    check(u_score.slice_merges(slice) >= 2048,
          $sformatf("a stream of 16-write groups left %0d merges counted in slice %0d", u_score.slice_merges(slice), slice));
  endtask

  // writes to three lines of one slice while memory returns no credits, so that its queue backs
  // up and one of the lines is held open; the rest merge or wait until the credits come back
  task automatic open_lines(input int slice, input int stream);
    logic [45:0] lines[3];
    logic [511:0] base;
    u_fabric.hold(1);

    // writes in the other slices use up the memory credits
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) add(write_op(stream, word_of(line_in((slice + k) % 4), 0), ALL_ONES));
      send(0);
    end
    wait_cycles(60);

    // a write whose close is stuck at the memory side, then three held lines and merges behind them
    send_one(write_op(stream, word_of(line_in(slice), pick(0, 7)), random_mask()), 0);
    wait_cycles(10);
    base = random_data();
    for (int i = 0; i < 12; i++) begin
      op_t op;
      /* verilator unroll_disable */
      if (i < 3) lines[i] = line_in(slice);
      op = write_op(stream, word_of(lines[i < 3 ? i : pick(0, 2)], pick(0, 7)), random_mask());
      op.data = base ^ {64{8'(i)}};
      send_one(op, i < 3 ? 0 : pick(0, 2));
    end
    wait_cycles(80);
    u_fabric.hold(0);
    release_and_fence(slice, stream);
    drain(4000, "lines held open without memory credits");
  endtask

  // every way of every set of every slice is allocated while memory is slow, then met by a
  // header for its line, which must wait until the line is no longer pending
  task automatic table_sweep();
    logic [45:0] lines[4][4];
    logic [31:0] blocks_before[4];
    logic [31:0] blocks_after;
    for (int s = 0; s < 4; s++) reg_read(REG_SLICE + 8'(2 * s + 1), blocks_before[s]);
    u_fabric.configure(30, 45, 1, 3);
    for (int set = 0; set < 64; set++) begin
      /* verilator unroll_disable */
      for (int way = 0; way < 4; way++) begin
        /* verilator unroll_disable */
        for (int lane = 0; lane < 4; lane++) begin
          int slice;
          /* verilator unroll_disable */
          slice = (lane + set) % 4;
          lines[slice][way] = line_at(slice, set, random_tag());
          add(atomic_op(4'(pick(2, 8)), slice, word_of(lines[slice][way], pick(0, 7)), limit_value(), random64(), 0));
        end
        send(0);
      end

      // other streams, so that a release is not held back by the atomics' own stream
      for (int way = 0; way < 4; way++) begin
        /* verilator unroll_disable */
        for (int slice = 0; slice < 4; slice++) begin
          op_t op;
          /* verilator unroll_disable */
          case (pick(0, 3))
            0: op = make_op(WRITE_RELEASE, 4 + slice, word_of(lines[slice][way], pick(0, 7)));
            1: op = atomic_op(4'(pick(2, 8)), 4 + slice, word_of(lines[slice][way], pick(0, 7)), limit_value(),
                              random64(), 0);
            default: op = write_op(4 + slice, word_of(lines[slice][way], pick(0, 7)), random_mask());
          endcase
          add(op);
        end
        send(way == 0 ? 3 : 0);
      end
      wait_queue(2);
    end
    drain(8000, "every way of every set");
    u_fabric.configure(3, 20, 1, 4);

    // every slice had headers blocked on pending lines
    for (int s = 0; s < 4; s++) begin
      /* verilator unroll_disable */
      reg_read(REG_SLICE + 8'(2 * s + 1), blocks_after);
      check(blocks_after[15:0] != blocks_before[s][15:0],
            $sformatf("SLICE_BLOCKS of slice %0d did not move while headers waited on every set", s));
    end
  endtask

  // In slice 0 and stream 1, write A is held open while the slice's command credits sit below the
  // threshold, release B to another line waits for A's epoch, and an FADD to B's line is blocked on
  // B's entry. Once memory returns its credits, A must close, B must go and the FADD must follow.
  // Five queued writes leave A one free credit, the only level at which a line is held. A merge
  // into A needs a second one, so with merge_first it comes only as the credits return.
  task automatic held_close_under_block(input int threshold, input int queued, input bit merge_first, input int gap);
    logic [45:0] a_line;
    logic [45:0] b_line;
    op_t fadd;
    int seq[3];
    int merged_before;
    int waited;
    bit stuck;
    bit done;
    int first_queued;
    reg_write(REG_CTRL, 32'd0, 2'd0);
    drain(4000, "traffic before a held line behind a release");
    wait_cycles(20);
    merged_before = u_score.merged_requests;
    u_fabric.hold(1);

    // writes in slices 1 to 3 use up the memory credits, with merging off so that none is held
    for (int i = 0; i < 6; i++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 4; k++) add(write_op(6, word_of(line_in(k), pick(0, 7)), ALL_ONES));
      send(0);
    end
    wait_requests(16, 200);
    reg_write(REG_CTRL, 32'(threshold), 2'd0);

    // commands of another stream wait in slice 0's queue and keep its credits out
    first_queued = u_score.op_count();
    for (int i = 0; i < queued; i++) send_one(write_op(7, word_of(line_in(0), pick(0, 7)), random_mask()), 0);
    wait_cycles(20);
    wait_link(100);

    // operations are numbered in the order that their headers are taken
    a_line = line_in(0);
    b_line = line_in(0);
    seq[0] = u_score.op_count();
    seq[1] = seq[0] + 1 + int'(merge_first);
    seq[2] = seq[1] + 1;
    send_one(write_op(1, word_of(a_line, pick(0, 7)), random_mask()), 0);
    if (merge_first) send_one(write_op(1, word_of(a_line, pick(0, 7)), random_mask()), 0);
    wait_cycles(gap);
    send_one(make_op(WRITE_RELEASE, 1, word_of(b_line, pick(0, 7))), 0);
    wait_cycles(gap);
    fadd = atomic_op(FADD, 1, word_of(b_line, pick(0, 7)), random64(), 64'd0, 0);
    send_one(fadd, 0);
    wait_cycles(100);
    stuck = 1;
    for (int k = 0; k < 3; k++) stuck = stuck && !u_score.performed(seq[k]);
    for (int k = 0; k < queued; k++) stuck = stuck && !u_score.performed(first_queued + k);
    check(stuck, $sformatf("threshold %0d: a write, release or FADD of slice 0 performed while memory held its credits",
                           threshold));

    u_fabric.hold(0);
    waited = 0;
    done = 0;
    while (!done && waited < 1500) begin
      @(posedge clk);
      waited++;
      done = u_score.performed(seq[0]) && u_score.performed(seq[1]) && u_score.performed(seq[2])
          && u_score.record_taken_at(seq[1]) >= 0 && u_score.record_taken_at(seq[2]) >= 0;
    end
    check(done, $sformatf("threshold %0d: held write %0s, release %0s, FADD %0s 1500 cycles after memory returned its credits",
                          threshold, u_score.performed(seq[0]) ? "closed" : "still open",
                          u_score.performed(seq[1]) ? "sent" : "not sent",
                          u_score.record_taken_at(seq[2]) >= 0 ? "completed" : "not completed"));
    drain(4000, "a held line behind a release and a blocked FADD");
    check(u_fabric.peek_word(fadd.addr) === u_score.model_word(fadd.addr),
          $sformatf("threshold %0d: FADD word holds %h, expected %h", threshold, u_fabric.peek_word(fadd.addr),
                    u_score.model_word(fadd.addr)));
    if (merge_first)
      check(u_score.merged_requests > merged_before,
            $sformatf("threshold %0d: the second write to A did not merge, so A was not held open", threshold));
    reg_write(REG_CTRL, 32'd2, 2'd0);
  endtask

  // memory holds its credits for a while, and the caller goes on meanwhile
  task automatic hold_credits(input int cycles);
    u_fabric.hold(1);
    fork
      begin
        wait_cycles(cycles);
        u_fabric.hold(0);
      end
    join_none
  endtask

  task automatic test_conflicts();
    int slice;
    int set;
    logic [45:0] lines[12];
    int merged_before;
    int merged_after;
    logic [31:0] blocks;
    u_fabric.configure(3, 20, 1, 4);
    table_sweep();

    // one set of one slice, both banks
    slice = pick(0, 3);
    set = pick(0, 31);
    for (int i = 0; i < 12; i++) lines[i] = line_at(slice, set + 32 * (i % 2), random_tag());
    for (int round = 0; round < 4; round++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        op_t op;
        /* verilator unroll_disable */
        case (pick(0, 5))
          0: op = make_op(WRITE_RELEASE, pick(0, 3), word_of(lines[i], pick(0, 7)));
          1: op = atomic_op(FADD, pick(0, 3), word_of(lines[i], pick(0, 7)), limit_value(), 64'd0, 0);
          2: op = atomic_op(CAS, pick(0, 3), word_of(lines[i], 0), random64(), u_score.model_word(word_of(lines[i], 0)), 0);
          default: op = write_op(pick(0, 3), word_of(lines[i], pick(0, 7)), random_mask());
        endcase
        op.mode = pick(0, 1);
        add(op);
        if (staged == 4) send(0);
      end
    end
    drain(5000, "one set in both banks");

    // a write behind an atomic to one line
    for (int k = 0; k < 8; k++) begin
      logic [45:0] line;
      /* verilator unroll_disable */
      line = line_in(k % 4);
      add(atomic_op(4'(pick(2, 8)), k, word_of(line, pick(0, 7)), limit_value(), 64'd0, 0));
      add(write_op(k, word_of(line, pick(0, 7)), random_mask()));
      send(0);
      add(atomic_op(CAS, k + 1, word_of(line, 2), random64(), random64(), k % 2));
      add(write_op(k + 1, word_of(line, 2), random_mask()));
      add(atomic_op(SMAX, k + 2, word_of(line, 2), limit_value(), 64'd0, 0));
      add(make_op(WRITE_RELEASE, k + 2, word_of(line, 3)));
      send(0);
    end
    drain(5000, "writes behind atomics");

    // merges into lines held open while memory returns its credits late
    reg_write(REG_CTRL, 32'd2, 2'd0);
    merged_before = u_score.merged_requests;
    u_fabric.configure(3, 20, 40, 60);
    merge_traffic(24);
    drain(20000, "merges under back-pressure");
    merged_after = u_score.merged_requests;
    $display("%0d merged write requests with the hold threshold at 2", merged_after - merged_before);
    check(merged_after > merged_before, "no write merged into a line held open under memory back-pressure");
    for (int s = 0; s < 4; s++) reg_expect(REG_SLICE + 8'(2 * s), 32'(u_score.slice_merges(s)), '1);

    // a credit hold, then the same with threshold zero, which turns merging off
    merged_before = u_score.merged_requests;
    hold_credits(300);
    merge_traffic(8);
    drain(20000, "merges behind a credit hold");
    $display("%0d merged write requests behind a credit hold", u_score.merged_requests - merged_before);
    reg_write(REG_CTRL, 32'd0, 2'd0);
    reg_expect(REG_CTRL, 32'd0, 32'hF);
    merged_before = u_score.merged_requests;
    hold_credits(300);
    merge_traffic(8);
    merge_traffic(16);
    drain(20000, "writes with merging off");
    check(u_score.merged_requests == merged_before, "writes merged with the hold threshold at zero");
    reg_write(REG_CTRL, 32'd2, 2'd0);
    u_fabric.configure(3, 20, 1, 4);

    // every threshold, then long merges behind backed-up queues
    merge_thresholds();
    reg_write(REG_CTRL, 32'd15, 2'd0);
    for (int k = 0; k < 6; k++) open_lines(k % 4, 8 + k);
    for (int s = 0; s < 4; s++) merge_stream(s, 12 + s);
    merge_pair(0, 1, 12);
    merge_races();
    reg_write(REG_CTRL, 32'd2, 2'd0);

    // a held line closes while a header behind it is blocked on a release that waits for it
    held_close_under_block(2, 5, 0, 10);
    held_close_under_block(2, 5, 0, 0);
    held_close_under_block(3, 5, 1, 10);
    held_close_under_block(15, 5, 1, 0);

    reg_read(REG_SLICE + 8'(2 * slice + 1), blocks);
    check(blocks[15:0] != 0, $sformatf("SLICE_BLOCKS of slice %0d did not move after conflicts in one set", slice));
    check_counters();
    tests_done++;
  endtask

  // more atomics than entries in every slice, with reads returned late and out of order
  task automatic atomic_flood(input int beats);
    for (int b = 0; b < beats; b++) begin
      /* verilator unroll_disable */
      for (int slice = 0; slice < 4; slice++) begin
        logic [48:0] addr;
        logic [3:0] opcode;
        /* verilator unroll_disable */
        addr = word_of(line_in(slice), pick(0, 7));
        opcode = 4'(pick(2, 8));
        add(atomic_op(opcode, pick(0, 7), addr, chance(50) ? limit_value() : random64(),
                      chance(50) ? u_score.model_word(addr) : random64(), 0));
      end
      send(0);
      wait_queue(2);
    end
  endtask

  // six CAS headers to a word behind a slow atomic, so that the compare words of five wait in
  // the slice at once; each round moves the queue on by one, and every compare but the last
  // of a round matches
  task automatic cas_queue();
    u_fabric.configure(50, 70, 1, 3);
    for (int round = 0; round < 5; round++) begin
      logic [48:0] addr[4];
      logic [63:0] value[4];
      /* verilator unroll_disable */
      for (int slice = 0; slice < 4; slice++) begin
        logic [63:0] operand;
        /* verilator unroll_disable */
        addr[slice] = word_of(line_in(slice), pick(0, 7));
        value[slice] = random64();
        operand = random64();
        u_fabric.poke_word(addr[slice], value[slice]);
        u_score.poke_word(addr[slice], value[slice]);
        add(atomic_op(FADD, slice, addr[slice], operand, 64'd0, 0));
        value[slice] = value[slice] + operand;
      end
      send(0);
      for (int k = 0; k < 6; k++) begin
        /* verilator unroll_disable */
        for (int slice = 0; slice < 4; slice++) begin
          op_t op;
          logic [63:0] compare;
          /* verilator unroll_disable */
          compare = k < 5 ? value[slice] : ~value[slice];
          op = atomic_op(CAS, slice, addr[slice], random64(), compare, 0);
          op.mode = AHEAD;
          if (k < 5) value[slice] = op.operand;
          add(op);
        end
        send(0);
      end
      drain(4000, "CAS headers queued behind an atomic");
    end
  endtask

  // operands that agree with the old word above one bit and differ in it, for every bit
  task automatic close_operands();
    logic [45:0] line;
    int word;
    word = 8;
    line = '0;
    for (int position = 0; position < 64; position++)
      for (int opcode = SMIN; opcode <= UMAX; opcode++) begin
        logic [63:0] old;
        logic [63:0] operand;
        logic [63:0] below;
        op_t op;
        /* verilator unroll_disable */
        if (word == 8) begin
          line = line_in(pick(0, 3));
          word = 0;
        end
        below = (64'd1 << position) - 64'd1;
        old = random64();
        operand = ((old & ~below) ^ (64'd1 << position)) | (random64() & below);
        u_fabric.poke_word(word_of(line, word), old);
        u_score.poke_word(word_of(line, word), old);
        op = atomic_op(4'(opcode), pick(0, 7), word_of(line, word), operand, 64'd0, 0);
        add(op);
        if (staged == 4) send(0);
        word++;
      end
    if (staged > 0) send(0);
    drain(8000, "operands close to the old word");
  endtask

  // A CAS whose data beat is taken 2, 4 or 20 beats ahead of its header, the other beats being
  // those of later writes. The lanes that the address does not select hold the opposite outcome.
  task automatic cas_beats_ahead();
    int ahead[3];
    ahead = '{2, 4, 20};
    u_fabric.configure(2, 15, 1, 3);
    for (int round = 0; round < 6; round++) begin
      op_t cas;
      op_t writes[20];
      logic [48:0] addr;
      logic [63:0] old;
      logic [127:0] record;
      bit equal;
      int count;
      /* verilator unroll_disable */
      drain(2000, "writes before a CAS with its beat ahead");
      count = ahead[round / 2];
      equal = round % 2 == 0;
      addr = word_of(line_in(round % 4), pick(0, 7));
      old = random64();
      u_fabric.poke_word(addr, old);
      u_score.poke_word(addr, old);
      cas = atomic_op(CAS, round, addr, random64(), equal ? old : ~old, 0);
      for (int w = 0; w < 8; w++)
        if (w != int'(addr[2:0])) cas.data[64*w +: 64] = equal ? old ^ (64'd1 << w) : old;
      cas.mask = random_mask();
      u_score.start_log();

      queue_beat_ahead(cas);
      for (int i = 1; i < count; i++) begin
        /* verilator unroll_disable */
        writes[i] = write_op(round, word_of(line_in(i % 4), pick(0, 7)), random_mask());
        queue_beat_ahead(writes[i]);
      end
      while (u_link.beats_waiting() > 0) @(posedge clk);
      wait_cycles(3 * (round % 3));
      add(cas);
      send_lanes(0, 4'b0001, 1);
      for (int i = 1; i < count; i++) begin
        /* verilator unroll_disable */
        add(writes[i]);
        if (staged == 4 || i == count - 1) send_lanes(0, 4'((1 << staged) - 1), 1);
      end
      drain(2000, "CAS with its beat ahead");

      check(u_fabric.peek_word(addr) === (equal ? cas.operand : old),
            $sformatf("CAS %0s, its beat %0d beats ahead: word holds %h, expected %h", equal ? "equal" : "unequal",
                      count, u_fabric.peek_word(addr), equal ? cas.operand : old));
      check(u_score.logged(round) == 1, $sformatf("CAS with its beat %0d beats ahead returned %0d records", count,
                                                  u_score.logged(round)));
      if (u_score.logged(round) == 1) begin
        record = u_score.logged_record(round, 0);
        check(record[63:0] === old && record[78] === !equal,
              $sformatf("CAS %0s, its beat %0d beats ahead: record %h, result %h and cas_fail %b expected",
                        equal ? "equal" : "unequal", count, record, old, !equal));
      end
    end
  endtask

  // Slice s has four FADDs in set 40 whose reads take 400 cycles, then four FADDs in sets 0 to 3 whose
  // reads return one a cycle. With stalled set, a fifth FADD to a new line of set 40 follows them and
  // waits at the lookup on the full set until a slow write-back has left. Operations are numbered from
  // first in the order sent.
  task automatic full_atomic_set(input int s, input bit stalled, output longint offsets[4],
                                 output longint stalled_taken, output longint stalled_read);
    int first;
    int quick;
    int late;
    longint first_read;
    int waited;
    bit done;
    u_sink.configure(READY_ALWAYS, 0, 0, 0, seed);
    drain(4000, "traffic before a full atomic set");
    wait_cycles(20);
    first = u_score.op_count();
    quick = first + 4;
    late = first + 8;

    // set 40 full of slow atomics
    u_fabric.configure(400, 400, 1, 3);
    for (int k = 0; k < 4; k++)
      add(atomic_op(FADD, k, word_of(line_at(s, 40, random_tag()), pick(0, 7)), random64(), 64'd0, 0));
    send(0);
    wait_requests(4, 200);

    // quick atomics, one set each
    u_fabric.configure(150, 150, 1, 3);
    for (int k = 0; k < 4; k++)
      add(atomic_op(FADD, 4 + k, word_of(line_at(s, k, random_tag()), pick(0, 7)), random64(), 64'd0, 0));
    send(0);
    if (stalled) send_one(atomic_op(FADD, 8, word_of(line_at(s, 40, random_tag()), pick(0, 7)), random64(), 64'd0, 0), 0);

    waited = 0;
    done = 0;
    while (!done && waited < 600) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int k = 0; k < 4; k++) done = done && u_score.performed(quick + k);
    end
    check(done, $sformatf("slice %0d: quick FADDs not written back 600 cycles after their reads were sent", s));
    first_read = u_score.request_at(quick);
    for (int k = 0; k < 4; k++) offsets[k] = u_score.write_request_at(quick + k) - first_read;
    drain(4000, "a full atomic set");
    stalled_taken = stalled ? u_score.taken_at(late) - first_read : 0;
    stalled_read = stalled ? u_score.request_at(late) - first_read : 0;
    u_fabric.configure(2, 10, 1, 3);
  endtask

  // An atomic stalled on a full set makes no decision, so it must leave the write-backs of its slice
  // as they would be without it.
  task automatic full_atomic_sets();
    longint alone[4];
    longint behind[4];
    longint taken;
    longint read;
    longint unused[2];
    for (int s = 0; s < 4; s++) begin
      string text;
      /* verilator unroll_disable */
      full_atomic_set(s, 0, alone, unused[0], unused[1]);
      full_atomic_set(s, 1, behind, taken, read);
      text = "";
      for (int k = 0; k < 4; k++) text = {text, $sformatf(" %0d/%0d", alone[k], behind[k])};
      $display("slice %0d, write-backs after the first read, alone/behind a stalled atomic:%s; the atomic taken at %0d, its read at %0d",
               s, text, taken, read);
      check(alone[3] - alone[0] == 3,
            $sformatf("slice %0d: quick write-backs alone left over %0d cycles, not back to back", s, alone[3] - alone[0] + 1));
      check(taken < 0 && read > behind[3],
            $sformatf("slice %0d: atomic behind a full set taken %0d and read %0d cycles after the first quick read, not stalled over the write-backs (%0d to %0d)",
                      s, taken, read, behind[0], behind[3]));
      for (int k = 0; k < 4; k++)
        check(behind[k] == alone[k],
              $sformatf("slice %0d: write-back %0d left %0d cycles after the first read with an atomic stalled on a full set, %0d without",
                        s, k, behind[k], alone[k]));
    end
  endtask

  // run 5: atomics at their value limits
  task automatic test_atomics();
    logic [63:0] limits[5];
    logic [45:0] line;
    int word;
    int stream;
    limits = '{64'd0, ALL_ONES, MOST_NEGATIVE, MOST_POSITIVE, 64'd1};
    u_fabric.configure(2, 15, 1, 3);
    word = 8;
    line = '0;
    for (int opcode = 2; opcode <= 8; opcode++)
      for (int a = 0; a < 5; a++)
        for (int b = 0; b < 5; b++)
          for (int pass = 0; pass < (opcode == CAS ? 2 : 1); pass++) begin
            op_t op;
            logic [63:0] compare;
            /* verilator unroll_disable */
            if (word == 8) begin
              line = line_in(pick(0, 3));
              word = 0;
            end
            u_fabric.poke_word(word_of(line, word), limits[a]);
            u_score.poke_word(word_of(line, word), limits[a]);
            compare = pass == 0 ? limits[a] : limits[(a + 1 + b) % 5];
            op = atomic_op(4'(opcode), pick(0, 7), word_of(line, word), limits[b], compare, 0);
            op.mode = pick(0, 2);
            add(op);
            if (staged == 4) send(0);
            word++;
          end
    if (staged > 0) send(0);
    drain(8000, "atomics at their limits");

    // chains on one word
    for (int k = 0; k < 4; k++) begin
      /* verilator unroll_disable */
      line = line_in(k);
      for (int i = 0; i < 24; i++) begin
        /* verilator unroll_disable */
        add(atomic_op(4'(pick(2, 8)), pick(0, 3), word_of(line, k), limit_value(),
                      chance(50) ? u_score.model_word(word_of(line, k)) : limit_value(), 0));
        if (staged == 4) send(pick(0, 2));
      end
    end
    drain(8000, "atomic chains");

    close_operands();
    cas_queue();
    cas_beats_ahead();
    u_fabric.configure(20, 90, 1, 3);
    atomic_flood(48);
    drain(8000, "atomics flooding every slice");
    u_fabric.configure(40, 120, 1, 3);
    atomic_flood(32);
    drain(8000, "atomics flooding every slice");
    full_atomic_sets();

    // acquire holds the later operations of its stream
    u_fabric.configure(10, 30, 1, 3);
    for (int k = 0; k < 12; k++) begin
      /* verilator unroll_disable */
      stream = k % 4;
      line = line_in(k % 4);
      add(atomic_op(4'(pick(2, 8)), stream, word_of(line, pick(0, 7)), limit_value(), random64(), 1));
      add(write_op(stream, word_of(line_in((k + 1) % 4), pick(0, 7)), random_mask()));
      add(atomic_op(FADD, stream, word_of(line_in((k + 2) % 4), pick(0, 7)), 64'd1, 64'd0, k % 3 == 0));
      add(make_op(WRITE_RELEASE, stream, word_of(line_in((k + 3) % 4), pick(0, 7))));
      send(pick(0, 4));
    end
    drain(8000, "acquires");
    check_counters();
    tests_done++;
  endtask

  // run 6: releases and fences under random memory latency
  task automatic test_ordering();
    op_t op;
    logic [45:0] slow;
    u_fabric.configure(1, 40, 1, 8);

    // a lone release
    send_one(make_op(WRITE_RELEASE, 2, word_of(line_in(1), 4)), 0);
    drain(1000, "lone release");

    // releases of one stream back to back in different slices
    for (int k = 0; k < 4; k++) begin
      int stream;
      /* verilator unroll_disable */
      stream = 4 + k;
      for (int i = 0; i < 3; i++) add(write_op(stream, word_of(line_in(i), pick(0, 7)), random_mask()));
      add(atomic_op(FADD, stream, word_of(line_in(3), pick(0, 7)), 64'd1, 64'd0, 0));
      send(0);
      add(make_op(WRITE_RELEASE, stream, word_of(line_in(k % 4), pick(0, 7))));
      add(make_op(WRITE_RELEASE, stream, word_of(line_in((k + 1) % 4), pick(0, 7))));
      send(0);
      add(make_op(WRITE_RELEASE, stream, word_of(line_in((k + 2) % 4), pick(0, 7))));
      add(write_op(stream, word_of(line_in((k + 3) % 4), pick(0, 7)), random_mask()));
      add(make_op(WRITE_RELEASE, stream, word_of(line_in((k + 3) % 4), pick(0, 7))));
      send(0);
    end
    drain(4000, "back-to-back releases");

    // a data beat ahead of a fence, its header behind the fence
    for (int k = 0; k < 4; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) add(atomic_op(4'(pick(2, 8)), i, word_of(line_in(i), pick(0, 7)), limit_value(), 64'd0, 0));
      send(0);
      op = write_op(k, word_of(line_in(k), pick(0, 7)), random_mask());
      queue_beat_ahead(op);
      if (k % 2 == 0) begin
        send_one(make_op(FENCE, k, '0), 0);
        add(op);
        send_lanes(0, 4'b0001, 1);
      end else begin
        add(make_op(FENCE, k, '0));
        add(op);
        add(atomic_op(SWAP, k + 1, word_of(line_in(2), 0), random64(), 64'd0, 0));
        send_lanes(0, 4'b1110, 1);
      end
    end
    drain(4000, "fences with beats ahead");

    // four releases of one stream behind a slow atomic, the fourth waits
    u_fabric.configure(60, 80, 1, 8);
    slow = line_in(0);
    add(atomic_op(FADD, 9, word_of(slow, 0), 64'd5, 64'd0, 0));
    add(make_op(WRITE_RELEASE, 9, word_of(line_in(1), 1)));
    add(make_op(WRITE_RELEASE, 9, word_of(line_in(2), 2)));
    add(make_op(WRITE_RELEASE, 9, word_of(line_in(3), 3)));
    send(0);
    add(make_op(WRITE_RELEASE, 9, word_of(line_in(1), 4)));
    add(write_op(9, word_of(line_in(2), 5), random_mask()));
    add(write_op(10, word_of(line_in(3), 6), random_mask()));
    add(make_op(WRITE_RELEASE, 9, word_of(line_in(0), 7)));
    send(0);
    drain(4000, "four releases of one stream");

    // the same with the releases in one slice and the later write alone in another
    add(atomic_op(FADD, 11, word_of(slow, 1), 64'd7, 64'd0, 0));
    for (int i = 0; i < 3; i++) add(make_op(WRITE_RELEASE, 11, word_of(line_in(1), i)));
    send(0);
    add(make_op(WRITE_RELEASE, 11, word_of(line_in(1), 3)));
    add(write_op(11, word_of(line_in(2), 4), random_mask()));
    add(write_op(12, word_of(line_in(3), 5), random_mask()));
    send(0);
    drain(4000, "four releases of one stream in one slice");
    u_fabric.configure(1, 40, 1, 8);

    // releases, fences and atomics at random
    build_pool(24, 6);
    mix_write = 35;
    mix_release = 25;
    mix_atomic = 20;
    mix_cas = 5;
    mix_fence = 8;
    mix_reserved = 2;
    stream_count = 4;
    acquire_pct = 20;
    random_traffic(800);
    drain(10000, "random ordering traffic");
    check_counters();
    tests_done++;
  endtask

  // SWAP X in slice 0 has its read data back while memory holds its credits and three writes wait
  // ahead of its write-back in slice 0's queue. Write Y goes to the idle slice 1 only once X's
  // record has been taken, so X's write-back must reach mem_req before Y's write.
  task automatic write_back_before_record();
    logic [45:0] x_line;
    int x_seq;
    int y_seq;
    int queued[3];
    int waited;
    bit early;
    bit stuck;
    u_sink.configure(READY_ALWAYS, 0, 0, 0, seed);
    reg_write(REG_CTRL, 32'd0, 2'd0);
    drain(4000, "traffic before a record held behind its write-back");
    wait_cycles(20);
    u_fabric.configure(60, 70, 1, 3);
    u_fabric.hold(1);
    x_line = line_in(0);
    x_seq = u_score.op_count();
    send_one(atomic_op(SWAP, 3, word_of(x_line, pick(0, 7)), random64(), 64'd0, 0), 0);
    wait_requests(1, 100);

    // writes in slices 2 and 3 use up the memory credits, then three wait in slice 0
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) add(write_op(8 + k, word_of(line_in(2 + k % 2), pick(0, 7)), random_mask()));
      send(0);
    end
    wait_requests(15, 200);
    wait_link(100);
    for (int k = 0; k < 3; k++) begin
      queued[k] = u_score.op_count() + k;
      add(write_op(12, word_of(line_in(0), pick(0, 7)), random_mask()));
    end
    send(0);

    // a record that comes now has left ahead of its write-back
    waited = 0;
    while (u_score.record_taken_at(x_seq) < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    early = u_score.record_taken_at(x_seq) >= 0;
    stuck = u_score.read_back(x_seq);
    for (int k = 0; k < 3; k++) stuck = stuck && !u_score.performed(queued[k]);
    check(stuck, "SWAP's read data not back, or slice 0's writes sent, while memory held its credits");
    if (!early) begin
      u_fabric.hold(0);
      waited = 0;
      while (u_score.record_taken_at(x_seq) < 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    check(u_score.record_taken_at(x_seq) >= 0, "no record for the SWAP 2000 cycles after memory returned its credits");

    y_seq = u_score.op_count();
    send_one(write_op(13, word_of(line_in(1), pick(0, 7)), random_mask()), 0);
    u_fabric.hold(0);
    drain(4000, "a record held behind its write-back");
    reg_write(REG_CTRL, 32'd2, 2'd0);
    check(u_score.write_request_at(x_seq) >= 0 && u_score.write_request_at(y_seq) > u_score.write_request_at(x_seq),
          $sformatf("SWAP's write-back on mem_req in cycle %0d, the write sent after its record in cycle %0d%0s",
                    u_score.write_request_at(x_seq), u_score.write_request_at(y_seq),
                    early ? " (record taken while memory held its credits)" : ""));
    u_fabric.configure(2, 10, 1, 3);
  endtask

  // Slice s holds seven FADDs whose reads return one a cycle, while 24 releases of streams 0 to 7
  // fill its release queue behind atomics of those streams in the other slices, whose reads take
  // 400 cycles. With stalled set, a release of stream 8 and a write behind it then wait at the
  // lookup for room in the queue. Stream 8 has a slow atomic in another slice too, because a
  // release whose stream has nothing outstanding skips the queue and would not stall. Operations
  // are numbered from first in the order sent.
  task automatic full_release_queue(input int s, input bit stalled, output longint offsets[7]);
    int first;
    int fadd;
    int late_write;
    longint first_release;
    longint first_read;
    int waited;
    bit done;
    u_sink.configure(READY_ALWAYS, 0, 0, 0, seed);
    drain(4000, "traffic before a full release queue");
    wait_cycles(20);
    first = u_score.op_count();
    fadd = first + 9;
    late_write = first + 41;

    // atomics of streams 0 to 8 in the other slices, with slow reads
    u_fabric.configure(400, 400, 1, 3);
    for (int j = 0; j < 9; j++) begin
      /* verilator unroll_disable */
      add(atomic_op(FADD, j, word_of(line_in((s + 1 + j % 3) % 4), pick(0, 7)), random64(), 64'd0, 0));
      if (staged == 4 || j == 8) send(0);
    end
    wait_requests(9, 200);

    // seven FADDs in slice s, one set each
    u_fabric.configure(150, 150, 1, 3);
    for (int k = 0; k < 7; k++) begin
      /* verilator unroll_disable */
      add(atomic_op(FADD, 9 + k, word_of(line_at(s, k, random_tag()), pick(0, 7)), random64(), 64'd0, 0));
      if (staged == 4 || k == 6) send(0);
    end

    // three releases of each of streams 0 to 7, one set each
    for (int k = 0; k < 24; k++) begin
      /* verilator unroll_disable */
      add(make_op(WRITE_RELEASE, k % 8, word_of(line_at(s, 7 + k, random_tag()), pick(0, 7))));
      if (staged == 4) send(0);
    end
    if (stalled) begin
      add(make_op(WRITE_RELEASE, 8, word_of(line_at(s, 31, random_tag()), pick(0, 7))));
      add(write_op(8, word_of(line_at(s, 32, random_tag()), pick(0, 7)), random_mask()));
      send(0);
    end

    waited = 0;
    done = 0;
    while (!done && waited < 600) begin
      @(posedge clk);
      waited++;
      done = 1;
      for (int k = 0; k < 7; k++) done = done && u_score.performed(fadd + k);
    end
    check(done, $sformatf("slice %0d: FADDs not written back 600 cycles after their reads were sent", s));
    first_read = u_score.request_at(fadd);
    for (int k = 0; k < 7; k++) offsets[k] = u_score.write_request_at(fadd + k) - first_read;
    drain(4000, "a full release queue");

    // the write behind the stalled release is looked up only once the queue has sent a release
    if (stalled) begin
      first_release = -1;
      for (int k = 0; k < 24; k++) begin
        longint sent;
        /* verilator unroll_disable */
        sent = u_score.write_request_at(fadd + 7 + k);
        if (sent >= 0 && (first_release < 0 || sent < first_release)) first_release = sent;
      end
      check(first_release >= 0 && u_score.write_request_at(late_write) > first_release,
            $sformatf("slice %0d: write behind a full release queue sent in cycle %0d, the queue's first release in cycle %0d",
                      s, u_score.write_request_at(late_write), first_release));
    end
    u_fabric.configure(2, 10, 1, 3);
  endtask

  // A header stalled on a full release queue makes no decision, so it must leave the write-backs of
  // its slice as they would be without it.
  task automatic full_release_queues();
    longint alone[7];
    longint behind[7];
    for (int s = 0; s < 4; s++) begin
      string text;
      /* verilator unroll_disable */
      full_release_queue(s, 0, alone);
      full_release_queue(s, 1, behind);
      text = "";
      for (int k = 0; k < 7; k++) text = {text, $sformatf(" %0d/%0d", alone[k], behind[k])};
      $display("slice %0d, write-backs after the first read, alone/behind a stalled release:%s", s, text);
      for (int k = 0; k < 7; k++)
        check(behind[k] == alone[k],
              $sformatf("slice %0d: write-back %0d left %0d cycles after the first read with a release stalled on the full queue, %0d without",
                        s, k, behind[k], alone[k]));
    end
  endtask

  // run 7: back-pressure on every channel
  task automatic test_backpressure();
    op_t ops[140];
    logic [31:0] status;
    int taken;

    // 128 beats ahead fill the merge buffer
    for (int k = 0; k < 140; k++) begin
      /* verilator unroll_disable */
      ops[k] = write_op(k % 16, word_of(line_in(k % 4), pick(0, 7)), random_mask());
      queue_beat_ahead(ops[k]);
    end
    wait_cycles(400);
    taken = u_link.beats_taken;
    check(taken == 128, $sformatf("%0d data beats taken ahead of their headers, 128 expected", taken));
    reg_expect(REG_STATUS, 32'h0, 32'hFF);
    for (int k = 0; k < 140; k++) begin
      /* verilator unroll_disable */
      add(ops[k]);
      if (staged == 4) send_lanes(0, 4'b1111, 1);
    end
    drain(4000, "a full merge buffer");
    reg_expect(REG_STATUS, 32'h80, 32'h1_FFFF);

    // completions held back
    u_sink.configure(READY_STOPPED, 0, 0, 0, seed);
    u_fabric.configure(2, 10, 1, 3);
    for (int k = 0; k < 40; k++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++)
        if (chance(70)) add(atomic_op(4'(pick(2, 8)), pick(0, 15), word_of(line_in(i), pick(0, 7)), limit_value(),
                                      random64(), 0));
        else add(make_op(WRITE_RELEASE, pick(0, 15), word_of(line_in(i), pick(0, 7))));
      send(0);
    end
    wait_cycles(1500);
    reg_read(REG_STATUS, status);
    $display("STATUS %h with link_cpl_ready low, %0d headers taken", status, u_link.headers_taken);
    check(status[15:8] != 0, "STATUS shows no completion entry in use while records are held back");
    u_sink.configure(READY_STRETCHES, 0, 150, 12, seed);
    drain(12000, "completions held back");

    write_back_before_record();
    full_release_queues();

    // memory credits withheld, then returned late, with every channel stalling
    u_sink.configure(READY_RANDOM, 40, 0, 0, seed);
    u_link.configure(20, 20, seed);
    u_fabric.configure(20, 60, 20, 50);
    build_pool(30, 6);
    u_fabric.hold(1);
    random_traffic(60);
    wait_cycles(600);
    u_fabric.hold(0);
    random_traffic(200);
    drain(20000, "memory back-pressure");
    u_link.configure(0, 0, seed);
    u_sink.configure(READY_ALWAYS, 0, 0, 0, seed);
    u_fabric.configure(2, 10, 1, 3);
    check_counters();
    tests_done++;
  endtask

  // Four WRITE headers in one beat with only the first data beat sent, and an FADD whose read is
  // still in the fabric, are cut by rst_n. The link drops the beats it has not sent and the fabric
  // its requests and read data, so the traffic after the reset must come out exactly right.
  task automatic reset_between_header_and_beat();
    logic [45:0] lines[4];
    logic [48:0] fadd_addr;
    logic [48:0] cas_addr[2];
    logic [63:0] cas_old[2];
    logic [63:0] cas_operand[2];
    op_t op;
    int waited;
    int headers_before;
    int beats_before;
    drain(3000, "traffic before a reset between header and beat");
    u_fabric.configure(150, 160, 1, 6);
    fadd_addr = word_of(line_in(1), pick(0, 7));
    u_fabric.poke_word(fadd_addr, 64'h100);
    u_score.poke_word(fadd_addr, 64'h100);
    for (int k = 0; k < 2; k++) begin
      cas_addr[k] = word_of(line_in(2 + k), pick(0, 7));
      cas_old[k] = random64();
      cas_operand[k] = random64();
      u_fabric.poke_word(cas_addr[k], cas_old[k]);
      u_score.poke_word(cas_addr[k], cas_old[k]);
    end

    send_one(atomic_op(FADD, 2, fadd_addr, 64'd5, 64'd0, 0), 0);
    waited = 0;
    while (u_fabric.reads_waiting() == 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end

    for (int i = 0; i < 4; i++) begin
      lines[i] = line_in(i);
      op = write_op(3, word_of(lines[i], pick(0, 7)), random_mask());
      op.mode = WITH;
      add(op);
    end
    headers_before = u_link.headers_taken;
    beats_before = u_link.beats_taken;
    queue_lanes(0, 4'b1111, 0, 1);
    waited = 0;
    while ((u_link.headers_taken == headers_before || u_link.beats_taken == beats_before) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(3);
    check(u_link.headers_taken == headers_before + 1 && u_link.beats_taken == beats_before + 1
          && u_link.beats_waiting() == 0,
          $sformatf("before the reset the link sent %0d header beats and %0d data beats, one of each expected",
                    u_link.headers_taken - headers_before, u_link.beats_taken - beats_before));
    check(u_fabric.reads_waiting() > 0, "no read of the FADD in the fabric at the reset");

    assert_reset();
    repeat (3) @(posedge clk);
    assert_reset();

    // offered from the third edge of the reset on, and taken only after it
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      op = write_op(4, word_of(lines[i], pick(0, 7)), random_mask());
      op.mode = i % 2 == 0 ? AHEAD : WITH;
      add(op);
    end
    send(0);
    add(atomic_op(FADD, 5, fadd_addr, 64'd7, 64'd0, 0));
    add(atomic_op(CAS, 6, cas_addr[0], cas_operand[0], cas_old[0], 0));
    add(atomic_op(CAS, 6, cas_addr[1], cas_operand[1], ~cas_old[1], 0));
    add(write_op(4, word_of(lines[0], pick(0, 7)), random_mask()));
    send(0);
    #(100.0);
    check(u_link.headers_taken == 0 && u_link.beats_taken == 0,
          $sformatf("%0d header beats and %0d data beats taken while the clk domain was in reset", u_link.headers_taken,
                    u_link.beats_taken));
    release_reset();
    wait_ready(200);
    drain(3000, "traffic after a reset between header and beat");

    check(u_fabric.peek_word(fadd_addr) === 64'h107,
          $sformatf("FADD after the reset left %h, 107 expected (100 plus 7, the FADD cut by the reset not performed)",
                    u_fabric.peek_word(fadd_addr)));
    check(u_fabric.peek_word(cas_addr[0]) === cas_operand[0],
          $sformatf("equal CAS after the reset left %h, expected %h", u_fabric.peek_word(cas_addr[0]), cas_operand[0]));
    check(u_fabric.peek_word(cas_addr[1]) === cas_old[1],
          $sformatf("unequal CAS after the reset left %h, expected %h", u_fabric.peek_word(cas_addr[1]), cas_old[1]));
    for (int i = 0; i < 4; i++)
      check(u_fabric.peek_line(lines[i]) === u_score.model_line(lines[i]),
            $sformatf("line %h after the reset holds %h, expected %h", lines[i], u_fabric.peek_line(lines[i]),
                      u_score.model_line(lines[i])));
    u_fabric.configure(2, 25, 1, 6);
  endtask

  // run 8: rst_n alone, mid-traffic
  bit ring_loop_on;
  bit ring_loop_running;
  int ring_replies[3];

  task automatic ring_loop();
    logic [1:0] status;
    logic [31:0] value;
    bit got;
    real start;
    bit low_throughout;
    bit high_throughout;
    ring_loop_running = 1;
    while (ring_loop_on) begin
      start = $realtime;
      reg_access(0, REG_ID, 32'd0, status, value, got);
      low_throughout = !rst_n && rst_fall_ns < start && rst_rise_ns < rst_fall_ns;
      high_throughout = rst_n && rst_rise_ns + 200.0 < start;
      if (got && status <= 2'd2) begin
        ring_replies[status]++;
        checks++;
        if (status == 2'd0 && value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        if (status > 2'd1) fail($sformatf("ID read has status %0d", status));
        if (low_throughout && status != 2'd1) fail("register read in rst_n has status 0, 1 expected");
        if (high_throughout && status != 2'd0) fail("register read out of reset has status 1");
      end
      repeat (pick(1, 12)) @(posedge ring_clk);
    end
    ring_loop_running = 0;
  endtask

  task automatic test_reset();
    real widths[5];
    real phases[5];
    logic [45:0] line;
    int first;
    int largest;
    op_t op;
    logic [1:0] status;
    logic [31:0] value;
    bit got;
    widths = '{80.0, 80.0, 97.3, 160.0, 400.0};
    phases = '{0.6, 2.2, 3.7, 4.6, 1.4};
    u_fabric.configure(2, 25, 1, 6);
    build_pool(30, 6);
    stream_count = 8;
    u_sink.configure(READY_RANDOM, 20, 0, 0, seed);
    ring_replies = '{0, 0, 0};
    ring_loop_on = 1;
    fork
      ring_loop();
    join_none
    for (int r = 0; r < 5; r++) begin
      int waited;
      /* verilator unroll_disable */
      reg_write(REG_SCRATCH, 32'h5A5A_0000 + r, 2'd0);
      traffic_on = 1;
      fork
        background_traffic();
      join_none
      wait_cycles(pick(200, 500));

      @(posedge ring_clk);
      #(phases[r]);
      assert_reset();
      traffic_on = 0;

      // the clk domain is in reset from the third edge, and what it took before then is discarded
      repeat (3) @(posedge clk);
      assert_reset();
      op = write_op(r, word_of(line_in(r % 4), pick(0, 7)), random_mask());
      op.mode = WITH;
      add(op);
      add(atomic_op(FADD, r, word_of(line_in((r + 1) % 4), 0), 64'd1, 64'd0, 0));
      send(0);
      #(widths[r]);
      if (r == 4) begin
        // a request while the clk domain is in reset
        reg_access(0, REG_SCRATCH, 32'd0, status, value, got);
        check(got && status == 2'd1, $sformatf("register read in rst_n replied %0d with status %0d", got, status));
        reg_access(1, REG_SCRATCH, 32'h1234_5678, status, value, got);
        check(got && status == 2'd1, $sformatf("register write in rst_n replied %0d with status %0d", got, status));
      end
      release_reset();
      while (traffic_running) @(posedge clk);

      // the header and beat offered through reset go in the first ready cycle
      waited = 0;
      while (link_req_ready !== 1'b1 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      check(link_req_ready === 1'b1, "link_req_ready did not rise after reset");
      check(link_req_valid === 1'b1, "bench offered no header when the block became ready");
      @(posedge clk);
      check(u_link.headers_taken == 1, "the header offered through reset was not taken in the first ready cycle");
      $display("reset %0d: %0.1f ns wide, ready %0d cycles after release", r, widths[r], waited);
      drain(3000, "traffic after reset");
      reg_expect(REG_SCRATCH, 32'd0, '1);
      reg_expect(REG_HDR_COUNT, 32'(u_score.headers), '1);
    end

    reset_between_header_and_beat();

    // a reset while a line is held open with merges, then merges into a new line after it
    merge_burst(0, 5, 15, 24, line, first);
    wait_cycles(30);
    check(u_score.write_request_at(first) < 0 && u_score.op_count() >= first + 10,
          $sformatf("no line held open with merges at the reset: %0d headers of the burst taken, its first write sent in cycle %0d",
                    u_score.op_count() - first, u_score.write_request_at(first)));
    @(posedge ring_clk);
    #(0.8);
    assert_reset();
    repeat (3) @(posedge clk);
    assert_reset();
    #(100.0);
    release_reset();
    wait_ready(200);
    reg_expect(REG_CTRL, 32'h2, '1);
    void'(u_score.take_largest_group());
    merge_burst(0, 5, 15, 24, line, first);
    release_and_fence(0, 5);
    drain(4000, "merges after a reset");
    largest = u_score.take_largest_group();
    check(largest == 16, $sformatf("after a reset, 24 writes to one held line: the largest request carries %0d writes, 16 expected",
                                   largest));
    reg_write(REG_CTRL, 32'd2, 2'd0);

    ring_loop_on = 0;
    while (ring_loop_running) @(posedge ring_clk);
    $display("ring reads during the run: %0d with status 0, %0d with status 1", ring_replies[0], ring_replies[1]);
    check(ring_replies[0] > 0, "no register read succeeded while rst_n toggled");
    check_counters();
    tests_done++;
  endtask

  // run 9: ring_rst_n alone
  task automatic test_ring_reset();
    bit got;
    logic [55:0] reply;
    int reply_delay;
    int byte_delay;
    u_fabric.configure(2, 20, 1, 5);
    build_pool(30, 4);
    u_sink.configure(READY_RANDOM, 25, 0, 0, seed);
    reg_write(REG_SCRATCH, 32'hA5A5_5A5A, 2'd0);
    traffic_on = 1;
    fork
      background_traffic();
    join_none

    // a request frame cut by the reset
    u_ring.tolerate_cut = 1;
    fork
      ring_request(8'd0, 8'd0, REG_ID, 32'd0, got, reply, reply_delay, byte_delay);
      begin
        repeat (4) @(posedge ring_clk);
        #1.7 ring_rst_n = 0;
        repeat (20) @(posedge ring_clk);
        #0.9 ring_rst_n = 1;
      end
    join
    check(!got, $sformatf("a request cut by ring_rst_n was answered with %h", reply));

    // a reply cut by the reset, released after exactly sixteen cycles
    repeat (8) @(posedge ring_clk);
    fork
      ring_request(8'd0, 8'd0, REG_SCRATCH, 32'd0, got, reply, reply_delay, byte_delay);
      begin
        while (ring_out_valid !== 1'b1) @(posedge ring_clk);
        repeat (2) @(posedge ring_clk);
        #3.1 ring_rst_n = 0;
        #80.0 ring_rst_n = 1;
      end
    join
    check(!got, "a reply cut by ring_rst_n arrived whole");

    // released in the middle of a run of valid bytes, which the node must ignore
    repeat (4) @(posedge ring_clk);
    ring_busy = 1;
    u_ring.drop_frames();
    ring_rst_n = 0;
    fork
      u_ring.stream(40, 8'h00);
      begin
        repeat (20) @(posedge ring_clk);
        #2.2 ring_rst_n = 1;
      end
    join
    u_ring.busy = 1;
    repeat (90) @(posedge ring_clk);
    check(u_ring.quiet(), "the node answered bytes of a frame that began before ring_rst_n rose");
    u_ring.drop_frames();
    u_ring.busy = 0;
    ring_busy = 0;
    u_ring.tolerate_cut = 0;

    // after an idle gap the ring works, and the clk registers kept their values
    repeat (20) @(posedge ring_clk);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A, '1);
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_write(REG_SCRATCH, 32'h0F0F_F0F0, 2'd0);
    reg_expect(REG_SCRATCH, 32'h0F0F_F0F0, '1);
    ring_request(8'd3, 8'd0, REG_ID, 32'hCAFE_F00D, got, reply, reply_delay, byte_delay);
    check(got && reply == {32'hCAFE_F00D, REG_ID, 8'd0, 8'd2} && byte_delay == 1,
          $sformatf("frame with hop 3 came back as %h after %0d cycles", reply, byte_delay));

    stop_background();
    drain(6000, "traffic during ring reset");
    check_counters();
    tests_done++;
  endtask

  // run 10: every register, forwarding and status
  task automatic test_ring();
    logic [7:0] unmapped[9];
    logic [7:0] hops[4];
    bit got;
    logic [55:0] reply;
    int reply_delay;
    int byte_delay;
    logic [1:0] status;
    logic [31:0] value;
    int busy_slice;
    logic [45:0] line;

    // reset values
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_SCRATCH, 32'd0, '1);
    reg_expect(REG_CTRL, 32'h2, '1);
    reg_expect(REG_STATUS, 32'h80, 32'h1_FFFF);
    for (logic [7:0] address = REG_HDR_COUNT; address <= REG_ERROR_COUNT; address++) reg_expect(address, 32'd0, '1);
    for (int s = 0; s < 8; s++) reg_expect(REG_SLICE + 8'(s), 32'd0, '1);

    // read-write registers
    for (int i = 0; i < 4; i++) begin
      logic [31:0] pattern;
      /* verilator unroll_disable */
      pattern = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : i == 2 ? 32'hDEAD_BEEF : 32'h1234_5678;
      reg_write(REG_SCRATCH, pattern, 2'd0);
      reg_expect(REG_SCRATCH, pattern, '1);
    end
    for (int t = 0; t < 16; t += 5) begin
      /* verilator unroll_disable */
      reg_write(REG_CTRL, 32'(t), 2'd0);
      reg_expect(REG_CTRL, 32'(t), 32'hF);
    end
    reg_write(REG_CTRL, 32'h2, 2'd0);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'hFFFF_FFFF, 2'd0);
    reg_expect(REG_ID, ID_VALUE, '1);
    for (logic [7:0] address = REG_STATUS; address <= REG_ERROR_COUNT; address++) reg_write(address, 32'h5555_AAAA, 2'd0);
    for (int s = 0; s < 8; s++) reg_write(REG_SLICE + 8'(s), 32'hFFFF_FFFF, 2'd0);
    reg_expect(REG_STATUS, 32'h80, 32'h1_FFFF);
    for (logic [7:0] address = REG_HDR_COUNT; address <= REG_ERROR_COUNT; address++) reg_expect(address, 32'd0, '1);
    for (int s = 0; s < 8; s++) reg_expect(REG_SLICE + 8'(s), 32'd0, '1);

    // no register
    unmapped = '{8'h08, 8'h09, 8'h0F, 8'h18, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      /* verilator unroll_disable */
      reg_access(0, unmapped[i], 32'd0, status, value, got);
      check(got && status == 2'd2, $sformatf("read of unmapped address %h has status %0d", unmapped[i], status));
      reg_access(1, unmapped[i], 32'hFFFF_FFFF, status, value, got);
      check(got && status == 2'd2, $sformatf("write of unmapped address %h has status %0d", unmapped[i], status));
    end
    reg_expect(REG_SCRATCH, 32'h1234_5678, '1);

    // requests lose one hop and replies pass unchanged, each byte launched a cycle after it arrived
    hops = '{8'd1, 8'd2, 8'h80, 8'hFE};
    foreach (hops[i]) begin
      logic [55:0] request;
      /* verilator unroll_disable */
      request = {random64()} & 56'hFFFF_FFFF_FF00_00;
      request[15:8] = {7'd0, i[0]};
      request[7:0] = hops[i];
      ring_request(request[7:0], request[15:8], request[23:16], request[55:24], got, reply, reply_delay, byte_delay);
      request[7:0] = hops[i] - 8'd1;
      check(got && reply === request && byte_delay == 1,
            $sformatf("request with hop %0d forwarded as %h after %0d cycles, expected %h after 1", hops[i], reply,
                      byte_delay, request));
    end
    for (int i = 0; i < 3; i++) begin
      logic [55:0] frame;
      /* verilator unroll_disable */
      frame = {random64()} & 56'hFFFF_FFFF_FFFF_FF;
      frame[15] = 1;
      frame[7:0] = 8'hFF;
      ring_request(frame[7:0], frame[15:8], frame[23:16], frame[55:24], got, reply, reply_delay, byte_delay);
      check(got && reply === frame && byte_delay == 1,
            $sformatf("reply frame %h forwarded as %h after %0d cycles", frame, reply, byte_delay));
    end

    // counters move with traffic, and slice 3 gets none
    u_fabric.configure(20, 30, 1, 3);
    busy_slice = 2;
    line = line_in(busy_slice);
    for (int k = 0; k < 6; k++) begin
      /* verilator unroll_disable */
      add(atomic_op(FADD, k, word_of(line, k), 64'd3, 64'd0, 0));
      add(write_op(k, word_of(line, k), random_mask()));
      add(atomic_op(CAS, k, word_of(line_in(k % 3), 1), 64'd9, 64'hBAD, 0));
      add(make_op(4'(10 + k), k, word_of(line_in(0), 0)));
      send(0);
      add(make_op(WRITE_RELEASE, k, word_of(line_in(1), 2)));
      add(make_op(FENCE, k, '0));
      add(write_op(k, word_of(line_in(k % 3), 3), random_mask()));
      send_lanes(0, 4'b1011, 0);
      send_lanes(1, 4'b0000, 0);
    end
    drain(6000, "register traffic");
    u_fabric.configure(2, 10, 1, 3);
    check_counters();
    reg_read(REG_SLICE + 8'(2 * busy_slice + 1), value);
    check(value[15:0] != 0, "SLICE_BLOCKS did not move for a write behind an atomic");
    reg_expect(REG_SLICE + 8'(2 * 3 + 1), 32'd0, '1);
    reg_expect(REG_SLICE + 8'(2 * 3), 32'd0, '1);
    check(u_score.error_headers == 6 && u_score.atomics_done > 0, "register traffic sent fewer operations than planned");

    // status 1 while the clk domain is in reset
    @(posedge ring_clk);
    #1.9;
    assert_reset();
    #50;
    reg_access(0, REG_ID, 32'd0, status, value, got);
    check(got && status == 2'd1, $sformatf("read in rst_n has status %0d", status));
    reg_access(1, REG_SCRATCH, 32'hFFFF_0000, status, value, got);
    check(got && status == 2'd1, $sformatf("write in rst_n has status %0d", status));
    #50;
    release_reset();
    wait_ready(200);
    reg_expect(REG_SCRATCH, 32'd0, '1);
    reg_expect(REG_CTRL, 32'h2, '1);
    check_counters();
    tests_done++;
  endtask

  // run 11: directed cases from the models
  task automatic run_case(input string name);
    logic [255:0] lines[0:255];
    int file;
    int ops;
    int words;
    int expected_records[16];
    logic [127:0] records[16][$];
    file = $fopen(name, "r");
    check(file != 0, $sformatf("case file %s cannot be read", name));
    if (file == 0) return;
    $fclose(file);
    foreach (lines[i]) lines[i] = {8'hEE, 248'd0};
    $readmemh(name, lines);
    check(lines[0][255:248] != 8'hEE, $sformatf("case file %s holds no line", name));

    drain(4000, "previous case");
    u_fabric.clear();
    u_score.clear_memory();
    for (int i = 0; i < 256 && lines[i][255:248] != 8'h00 && lines[i][255:248] != 8'hEE; i++)
      if (lines[i][255:248] == 8'h04) begin
        u_fabric.poke_word(lines[i][112:64], lines[i][63:0]);
        u_score.poke_word(lines[i][112:64], lines[i][63:0]);
      end
    u_score.start_log();

    ops = 0;
    words = 0;
    foreach (expected_records[s]) records[s].delete();
    for (int i = 0; i < 256 && lines[i][255:248] != 8'h00 && lines[i][255:248] != 8'hEE; i++) begin
      logic [127:0] header;
      /* verilator unroll_disable */
      header = lines[i][127:0];
      case (lines[i][255:248])
        8'h01: begin
          op_t op;
          op.opcode = header[127:124];
          op.acquire = header[123];
          op.stream = header[122:119];
          op.tag = header[118:113];
          op.addr = header[112:64];
          op.operand = header[63:0];
          op.data = '0;
          op.data[64*header[66:64] +: 64] = lines[i][191:128];
          op.mask = {56'd0, lines[i][199:192]} << (8 * header[66:64]);
          op.mode = lines[i][208] ? AHEAD : WITH;
          op.delay = 0;
          add(op);
          send(int'(lines[i][207:200]));
          ops++;
        end
        8'h02: records[header[73:70]].push_back(header);
        8'h03, 8'h04: ;
        default: fail($sformatf("case %s line %0d has kind %h", name, i, lines[i][255:248]));
      endcase
    end
    drain(6000, name);

    for (int i = 0; i < 256 && lines[i][255:248] != 8'h00 && lines[i][255:248] != 8'hEE; i++)
      if (lines[i][255:248] == 8'h03) begin
        words++;
        check(u_fabric.peek_word(lines[i][112:64]) === lines[i][63:0],
              $sformatf("%s: word %h holds %h, the case expects %h", name, lines[i][112:64],
                        u_fabric.peek_word(lines[i][112:64]), lines[i][63:0]));
      end
    for (int s = 0; s < 16; s++) begin
      /* verilator unroll_disable */
      check(u_score.logged(s) == records[s].size(),
            $sformatf("%s: stream %0d returned %0d records, the case expects %0d", name, s, u_score.logged(s),
                      records[s].size()));
      for (int k = 0; k < records[s].size() && k < u_score.logged(s); k++)
        check(u_score.logged_record(s, k) === records[s][k],
              $sformatf("%s: record %0d of stream %0d is %h, the case expects %h", name, k, s,
                        u_score.logged_record(s, k), records[s][k]));
    end
    $display("case %s: %0d operations, %0d memory words checked", name, ops, words);
    check(ops > 0, $sformatf("case %s holds no operation", name));
  endtask

  task automatic test_cases();
    u_fabric.configure(1, 12, 1, 4);
    foreach (CASE_FILES[i]) run_case(CASE_FILES[i]);
    u_fabric.clear();
    u_score.clear_memory();
    check_counters();
    tests_done++;
  endtask

  // run 12: random traffic from a seed
  task automatic test_random();
    logic [31:0] threshold;
    u_fabric.reseed(seed);
    u_link.configure(15, 15, seed);
    for (int phase = 0; phase < 3; phase++) begin
      /* verilator unroll_disable */
      default_profile();
      stream_count = pick(2, 16);
      build_pool(pick(4, 24), pick(2, 8));
      idle_max = pick(0, 4);
      acquire_pct = pick(0, 25);
      u_fabric.configure(pick(1, 5), pick(6, 40), 1, pick(1, 20));
      u_sink.configure(pick(0, 2), pick(10, 50), pick(20, 200), pick(5, 40), seed + phase);
      threshold = 32'(pick(0, 4));
      reg_write(REG_CTRL, threshold, 2'd0);
      for (int chunk = 0; chunk < 4; chunk++) begin
        /* verilator unroll_disable */
        random_traffic(250);
        if (chance(40)) begin
          u_fabric.hold(1);
          wait_cycles(pick(50, 300));
          u_fabric.hold(0);
        end
      end
      drain(20000, $sformatf("random phase %0d", phase));
      check_counters();
    end
    tests_done++;
  endtask

  // the fabric's own image against the model
  function automatic void compare_fabric();
    logic [45:0] line;
    if (u_fabric.first_line(line))
      do check(u_fabric.peek_line(line) === u_score.model_line(line),
               $sformatf("fabric line %h holds %h, expected %h", line, u_fabric.peek_line(line),
                         u_score.model_line(line)));
      while (u_fabric.next_line(line));
  endfunction

  // run selection
  initial begin
    // every module sets its defaults at time zero first
    #0.5;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("max_errors=%d", error_limit)) error_limit = 30;
    rng = seed ^ 64'hC2B2_AE3D_27D4_EB4F;
    u_link.configure(0, 0, seed);
    u_fabric.reseed(seed);
    u_sink.configure(READY_ALWAYS, 0, 0, 0, seed);
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = real'(int'(period_ns * 1000.0)) / 1000.0 - clk_high_ns;
    // about four times what each run needs
    case (test)
      "lookups": watchdog_ns = 20000.0;
      "latency", "random": watchdog_ns = 80000.0;
      "conflicts", "workload": watchdog_ns = 120000.0;
      default: watchdog_ns = 40000.0;
    endcase
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    // power-on reset
    clocks_on = 1;
    #99.8 ring_rst_n = 1;
    #0.4 release_reset();
    wait_ready(200);
    repeat (8) @(posedge ring_clk);

    case (test)
      "workload": test_workload();
      "lookups": test_lookups();
      "latency": test_latency();
      "conflicts": test_conflicts();
      "atomics": test_atomics();
      "ordering": test_ordering();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "cases": test_cases();
      "random": test_random();
      default: fail($sformatf("no run named %s", test));
    endcase

    drain(20000, "the run");
    u_score.compare_memory();
    compare_fabric();
    verdict();
  end

endmodule
