module aoe_top_order (
  input  logic             clk,
  input  logic             reset_n,

  // headers dispatched this cycle, by lane
  input  logic [3:0]       lane_counted,
  input  logic [3:0]       lane_release,
  input  logic [3:0]       lane_acquire,
  input  logic [3:0][3:0]  lane_stream,
  input  logic [3:0][1:0]  lane_epoch,
  input  logic [3:0][6:0]  lane_record,

  // operations performed
  input  logic             performed_valid,
  input  logic [3:0]       performed_stream,
  input  logic [1:0]       performed_epoch,
  input  logic [4:0]       performed_count,
  input  logic             performed_release,

  // completion records written
  input  logic             written_valid,
  input  logic [6:0]       written_index,

  // stream state
  output logic [15:0][1:0] current_epoch,
  output logic [15:0][1:0] releases_outstanding,
  output logic [15:0]      acquire_hold_next,
  output logic [15:0]      near_full_next,
  output logic             idle,
  output logic [15:0]      stream_quiet,
  output logic [63:0]      ord_drained
);
  localparam int STREAMS = aoe_pkg::STREAMS;

  // Written out as gates, because the adder chain of a loop maps to far more cells.
  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    logic low_carry;
    logic high_carry;
    logic low_sum;
    logic high_sum;
    low_carry = bits[0] & bits[1];
    low_sum = bits[0] ^ bits[1];
    high_carry = bits[2] & bits[3];
    high_sum = bits[2] ^ bits[3];
    return {low_carry & high_carry, low_carry ^ high_carry ^ (low_sum & high_sum), low_sum ^ high_sum};
  endfunction

  logic [3:0]         stage_valid;
  logic [3:0][3:0]    stage_stream;
  logic [3:0][1:0]    stage_epoch;
  logic [3:0][63:0]   stage_hit;
  logic [63:0]        performed_hit;
  logic [3:0][15:0]   lane_stream_hit;
  logic [STREAMS-1:0] stream_zero;
  logic [STREAMS-1:0] acquire_hold;

  // The counters take the dispatched lanes one cycle late to keep the steering path short.
  // The committed epoch lags the current epoch by the same cycle, so an epoch whose last
  // operations are still in this stage is never taken for drained.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= lane_counted;
    end
  end

  always_ff @(posedge clk) begin
    stage_stream <= lane_stream;
    stage_epoch <= lane_epoch;
  end

  // counter selects, bit 4s+e for stream s and epoch e
  always_comb begin
    performed_hit = '0;
    performed_hit[{performed_stream, performed_epoch}] = performed_valid;
    for (int i = 0; i < 4; i++) begin
      stage_hit[i] = '0;
      stage_hit[i][{stage_stream[i], stage_epoch[i]}] = stage_valid[i];
      lane_stream_hit[i] = '0;
      lane_stream_hit[i][lane_stream[i]] = 1'b1;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [1:0]      release_count;
    logic            release_done;
    logic            acquire_set;
    logic [6:0]      acquire_record;
    logic [6:0]      acquire_index;
    logic [1:0]      committed_epoch;
    logic [3:0][7:0] count;
    logic [3:0][2:0] increment;
    logic [7:0]      performed_delta;
    logic [3:0]      oldest;
    logic [7:0]      oldest_count;
    logic [3:0]      current_high;
    logic            advance;

    // releases and acquires dispatched in this stream
    logic [3:0] release_lanes;
    // at most three releases of a stream leave in one cycle
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0] release_sum;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      acquire_set = 1'b0;
      acquire_record = '0;
      for (int i = 0; i < 4; i++) begin
        release_lanes[i] = lane_release[i] & lane_stream_hit[i][s];
        if (lane_acquire[i] & lane_stream_hit[i][s]) begin
          acquire_set = 1'b1;
          acquire_record = lane_record[i];
        end
      end
    end

    assign release_sum = count_ones(release_lanes);
    assign release_count = release_sum[1:0];

    assign release_done = performed_release & (|performed_hit[4*s+3:4*s]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        current_epoch[s] <= '0;
        committed_epoch <= '0;
        releases_outstanding[s] <= '0;
        acquire_hold[s] <= 1'b0;
      end else begin
        current_epoch[s] <= current_epoch[s] + release_count;
        committed_epoch <= current_epoch[s];
        releases_outstanding[s] <= releases_outstanding[s] + release_count - {1'b0, release_done};
        acquire_hold[s] <= acquire_hold_next[s];
      end
    end

    assign acquire_hold_next[s] = acquire_set | (acquire_hold[s] & !(written_valid & (written_index == acquire_index)));

    always_ff @(posedge clk) begin
      if (acquire_set) begin
        acquire_index <= acquire_record;
      end
    end

    // outstanding operations per epoch
    // At most one counter is decremented in a cycle; each stream adds that counter's own
    // increment to the decrement once, so its four counters need one adder each and the
    // decrement does not fan out across all streams.
    assign performed_delta = {5'd0, increment[performed_epoch]} - {3'd0, performed_count};

    for (genvar e = 0; e < 4; e++) begin : g_epoch
      logic [7:0] addend;

      assign increment[e] = count_ones({stage_hit[3][4*s+e], stage_hit[2][4*s+e], stage_hit[1][4*s+e], stage_hit[0][4*s+e]});

      assign addend = performed_hit[4*s+e] ? performed_delta : {5'd0, increment[e]};

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count[e] <= '0;
        end else begin
          count[e] <= count[e] + addend;
        end
      end
    end

    // oldest live epoch, one-hot
    always_comb begin
      oldest_count = '0;
      for (int e = 0; e < 4; e++) begin
        if (oldest[e]) begin
          oldest_count = oldest_count | count[e];
        end
      end
    end

    assign advance = (oldest_count == 8'd0) & !oldest[committed_epoch];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        oldest <= 4'b0001;
      end else if (advance) begin
        oldest <= {oldest[2:0], oldest[3]};
      end
    end

    assign ord_drained[4*s+3:4*s] = oldest;

    // Streams stop taking operations well below the counter range: with the stage and
    // the ingress's lane register, at most twelve more can arrive after the flag is computed.
    assign current_high = count[current_epoch[s]][7:4];
    assign near_full_next[s] = (current_high == 4'hf);

    assign stream_zero[s] = (count == '0);
  end

  // The zero test over every counter is registered. It then sees the counters of the
  // cycle before, which lack the lanes of the stage two cycles back, so those must be
  // empty too.
  logic counters_zero;
  logic stage_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counters_zero <= 1'b1;
      stage_busy <= 1'b0;
    end else begin
      counters_zero <= &stream_zero;
      stage_busy <= |stage_valid;
    end
  end

  assign idle = counters_zero & !stage_busy & !(|stage_valid);

  // streams with nothing outstanding
  // Registered, so a stream counts as quiet only when its counters were zero, its stage empty
  // and nothing of it dispatched in the cycle before. Of a header dispatched now, only the
  // lanes ahead of it in its own beat can then hold older operations of its stream.
  logic [STREAMS-1:0] stream_staged;
  logic [STREAMS-1:0] stream_dispatched;

  always_comb begin
    stream_staged = '0;
    stream_dispatched = '0;
    for (int i = 0; i < 4; i++) begin
      for (int e = 0; e < 4; e++) begin
        for (int s = 0; s < STREAMS; s++) begin
          stream_staged[s] = stream_staged[s] | stage_hit[i][4*s+e];
        end
      end
      stream_dispatched = stream_dispatched | (lane_stream_hit[i] & {STREAMS{lane_counted[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_quiet <= '0;
    end else begin
      stream_quiet <= stream_zero & ~stream_staged & ~stream_dispatched;
    end
  end
endmodule
