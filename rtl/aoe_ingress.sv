module aoe_ingress (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // link_req
  input  logic              link_req_valid,
  output logic              link_req_ready,
  input  logic [511:0]      link_req_hdr,
  input  logic [3:0]        link_req_hdr_valid,

  // link_wr
  input  logic              link_wr_valid,
  output logic              link_wr_ready,
  input  logic [511:0]      link_wr_data,
  input  logic [63:0]       link_wr_mask,

  // slice header inputs
  output logic [3:0]        hdr_valid,
  output logic [3:0][3:0]   hdr_opcode,
  output logic [3:0][3:0]   hdr_stream,
  output logic [3:0][5:0]   hdr_tag,
  output logic [3:0][48:0]  hdr_addr,
  output logic [3:0][63:0]  hdr_operand,
  output logic [3:0][5:0]   hdr_set,
  output logic [3:0][6:0]   hdr_slot,
  output logic [3:0][6:0]   hdr_cpl,
  output logic [3:0][1:0]   hdr_epoch,
  output logic [3:0]        hdr_drained,
  output logic [3:0]        hdr_cmp_valid,
  output logic [63:0]       hdr_cmp_data,
  input  logic [3:0]        hdr_credit,
  output logic [63:0]       ord_drained,

  // merge unit
  output logic              alloc_take,
  input  logic              alloc_valid_next,
  input  logic [6:0]        alloc_slot,
  output logic              beat_next,
  output logic              beat_valid,
  output logic [6:0]        beat_slot,
  output logic [511:0]      beat_data,
  output logic [63:0]       beat_mask,
  input  logic              beat_written,
  output logic              compare_reserve,
  output logic [6:0]        compare_slot,
  input  logic [511:0]      read_data,
  output logic              compare_free_valid,
  output logic [6:0]        compare_free_slot,

  // issue unit
  input  logic              merge_start,
  input  logic              performed_valid,
  input  logic [3:0]        performed_stream,
  input  logic [1:0]        performed_epoch,
  input  logic [4:0]        performed_count,
  input  logic              performed_release,

  // completion unit
  output logic              record_valid,
  output logic [6:0]        record_index,
  output logic [79:0]       record_data,
  input  logic              record_taken,
  output logic [2:0]        allocated,
  input  logic [7:0]        cpl_in_use,
  input  logic              written_valid,
  input  logic [6:0]        written_index,

  // event counts
  output logic [2:0]        headers_accepted,
  output logic              error_header
);
  import aoe_pkg::*;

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

  function automatic logic [1:0] count_three(input logic [2:0] bits);
    return {(bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]), bits[0] ^ bits[1] ^ bits[2]};
  endfunction

  // what the steering needs of a lane, kept apart from the payload
  typedef struct packed {
    logic [1:0] slice;
    logic [3:0] stream;
    logic [2:0] word;
    logic       to_slice;
    logic       needs_beat;
    logic       needs_entry;
    logic       fence;
    logic       reserved;
    logic       write_release;
    logic       acquire;
    logic       compare;
  } steer_t;

  typedef struct packed {
    logic [127:0] header;
    logic [5:0]   set;
    steer_t       steer;
  } lane_t;

  // lane decode at the port, before the port register
  // The hash and the opcode flags are taken ahead of the port register, where the input
  // delay leaves time, so the steering cycle starts from flops.
  lane_t [3:0] port_lane;

  for (genvar i = 0; i < 4; i++) begin : g_decode
    logic [127:0] header;
    logic [3:0]   opcode;
    logic [45:0]  line;
    logic [37:0]  line_tag;
    logic [7:0]   hash;

    assign header = link_req_hdr[128*i+127:128*i];
    assign opcode = header[HDR_OPCODE_LSB+3:HDR_OPCODE_LSB];
    assign line = header[HDR_ADDR_LSB+48:HDR_ADDR_LSB+3];
    assign line_tag = line[45:8];
    assign hash = line[7:0] ^ line_tag[7:0] ^ line_tag[15:8] ^ line_tag[23:16] ^ line_tag[31:24] ^ {2'b00, line_tag[37:32]};

    assign port_lane[i].header = header;
    assign port_lane[i].set = hash[5:0];
    assign port_lane[i].steer.slice = hash[7:6];
    assign port_lane[i].steer.stream = header[HDR_STREAM_LSB+3:HDR_STREAM_LSB];
    assign port_lane[i].steer.word = header[HDR_ADDR_LSB+2:HDR_ADDR_LSB];
    assign port_lane[i].steer.to_slice = (opcode <= OP_UMAX);
    assign port_lane[i].steer.needs_beat = (opcode == OP_WRITE) | (opcode == OP_WRITE_RELEASE) | (opcode == OP_CAS);
    assign port_lane[i].steer.needs_entry = (opcode != OP_WRITE);
    assign port_lane[i].steer.fence = (opcode == OP_FENCE);
    assign port_lane[i].steer.reserved = (opcode > OP_FENCE);
    assign port_lane[i].steer.write_release = (opcode == OP_WRITE_RELEASE);
    assign port_lane[i].steer.acquire = (opcode >= OP_FADD) & (opcode <= OP_UMAX) & header[HDR_ACQUIRE_BIT];
    assign port_lane[i].steer.compare = (opcode == OP_CAS);
  end

  // link_req port register, two beats deep
  // Each beat is loaded straight from the port into its own entry; the head entry is
  // steered and the other one takes the next beat, so the ready register never waits
  // for the steering result of the beat that it admits.
  logic             request_accept;
  logic             request_store;
  logic [1:0]       entry_valid;
  logic [3:0]       entry_mask [2];
  lane_t [3:0]      entry_lane [2];
  logic             head_pointer;
  logic             tail_pointer;
  logic             head_valid;
  logic             head_done;
  lane_t [3:0]      lane;
  steer_t [3:0]     steer;
  logic [3:0]       pending;
  logic [3:0]       dispatch;
  logic [3:0]       pending_next;
  logic             credits_ready;

  assign request_accept = link_req_valid & link_req_ready;
  assign request_store = request_accept & (|link_req_hdr_valid);

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        gated_clk;
    lane_t [3:0] data;
    logic [3:0]  mask;

    aoe_icg u_icg (
      .clk         (clk),
      .enable      ((request_store & (tail_pointer == 1'(k))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= port_lane;
      mask <= link_req_hdr_valid;
    end

    assign entry_lane[k] = data;
    assign entry_mask[k] = mask;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[k] <= 1'b0;
      end else if (request_store & (tail_pointer == 1'(k))) begin
        entry_valid[k] <= 1'b1;
      end else if (head_done & (head_pointer == 1'(k))) begin
        entry_valid[k] <= 1'b0;
      end
    end
  end

  // head view
  // The pending lanes and the steering fields of the head beat stand in registers of their
  // own, loaded with the next head, so the dispatch logic starts from lightly loaded flops;
  // only the payload passes the entry select.
  steer_t [3:0] head_steer;
  steer_t [3:0] other_steer;
  steer_t [3:0] port_steer;
  logic [3:0]   head_pending;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      other_steer[i] = entry_lane[!head_pointer][i].steer;
      port_steer[i] = port_lane[i].steer;
    end
  end

  logic [3:0]   head_pending_next;
  steer_t [3:0] head_steer_next;

  always_comb begin
    if (head_valid & !head_done) begin
      head_pending_next = pending_next;
      head_steer_next = steer;
    end else if (head_valid & entry_valid[!head_pointer]) begin
      head_pending_next = entry_mask[!head_pointer];
      head_steer_next = other_steer;
    end else if (request_store) begin
      head_pending_next = link_req_hdr_valid;
      head_steer_next = port_steer;
    end else begin
      head_pending_next = '0;
      head_steer_next = port_steer;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_pending <= '0;
    end else begin
      head_pending <= head_pending_next;
    end
  end

  // Each lane's stream is also kept one-hot, because the stream selects state of all sixteen
  // streams for every lane, and so is its word, for the compare word select.
  logic [3:0][15:0] head_stream_hit;
  logic [3:0][7:0]  head_word_hit;

  always_ff @(posedge clk) begin
    head_steer <= head_steer_next;
    for (int i = 0; i < 4; i++) begin
      head_stream_hit[i] <= 16'd1 << head_steer_next[i].stream;
      head_word_hit[i] <= 8'd1 << head_steer_next[i].word;
    end
  end

  assign lane = entry_lane[head_pointer];
  assign steer = head_steer;
  assign pending = head_pending;
  assign head_valid = |head_pending;
  assign pending_next = pending & ~dispatch;
  assign head_done = head_valid & (pending_next == 4'd0);

  // both entries held after this edge
  logic entries_full_next;

  assign entries_full_next = !head_done & ((entry_valid[0] & entry_valid[1]) | ((entry_valid[0] | entry_valid[1]) & request_store));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
      link_req_ready <= 1'b0;
    end else begin
      if (head_done) begin
        head_pointer <= !head_pointer;
      end
      if (request_store) begin
        tail_pointer <= !tail_pointer;
      end
      link_req_ready <= credits_ready & !entries_full_next;
    end
  end

  // link_wr port register
  logic         write_accept;
  logic         beat_held;
  logic [6:0]   beat_held_slot;
  logic [511:0] beat_held_data;
  logic [63:0]  beat_held_mask;
  logic         beat_clk;

  assign write_accept = link_wr_valid & link_wr_ready;
  assign alloc_take = write_accept;

  aoe_icg u_beat_icg (
    .clk         (clk),
    .enable      (write_accept | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_held_slot <= alloc_slot;
    beat_held_data <= link_wr_data;
    beat_held_mask <= link_wr_mask;
  end

  // A merge write takes the macro write port for one cycle; the ready register drops for
  // that cycle and a beat taken just before it stays here until the next one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_held <= 1'b0;
      link_wr_ready <= 1'b0;
    end else begin
      beat_held <= beat_next;
      link_wr_ready <= alloc_valid_next & !merge_start;
    end
  end

  assign beat_next = write_accept | (beat_held & !beat_written);
  assign beat_valid = beat_held;
  assign beat_slot = beat_held_slot;
  assign beat_data = beat_held_data;
  assign beat_mask = beat_held_mask;

  // slots of the beats not yet taken by a header, in beat order
  // Four banks by the low bits of the beat number give the next four beats in one cycle.
  // A slot is pushed one cycle after its beat, from the port register, so that the link_wr
  // port does not drive the entry gates; until then a header takes it from the port register.
  logic beat_push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_push <= 1'b0;
    end else begin
      beat_push <= write_accept;
    end
  end

  logic [6:0]      slot_bank [4][32];
  logic [4:0]      bank_read [4];
  logic [6:0]      bank_head [4];
  logic [6:0]      beat_write_pointer;
  logic [1:0]      beat_read_low;
  logic [7:0]      beat_count;
  logic [2:0]      beats_taken;
  logic [5:0][7:0] beat_step;
  logic [3:0]      bank_advance;

  // the count after this edge, formed ahead for each number of beats taken
  logic [7:0] beat_count_next;

  for (genvar k = 0; k < 6; k++) begin : g_beat_step
    assign beat_step[k] = beat_count + 8'd1 - 8'(k);
  end

  always_comb begin
    beat_count_next = '0;
    for (int k = 0; k < 5; k++) begin
      if (beats_taken == 3'(k)) begin
        beat_count_next = beat_count_next | (write_accept ? beat_step[k] : beat_step[k+1]);
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [4:0] second_read;
    logic       head_write;
    logic       second_write;

    // one gate per entry instead of an enable on each of its flops
    for (genvar row = 0; row < 32; row++) begin : g_row
      logic       gated_clk;
      logic [6:0] slot;

      aoe_icg u_icg (
        .clk         (clk),
        .enable      ((beat_push & (beat_write_pointer == 7'(4 * row + b))) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        slot <= beat_held_slot;
      end

      assign slot_bank[b][row] = slot;
    end

    // head entry of the bank
    // The head slot stands in a register of its own, loaded from the entry behind it when the
    // bank advances, so the slot select of the dispatch does not pass the 32-entry read mux.
    // A slot pushed into the head entry, or into the one behind it as the bank advances,
    // is taken from the port register in the same cycle.
    assign second_read = bank_read[b] + 5'd1;
    assign head_write = beat_push & (beat_write_pointer == {bank_read[b], 2'(b)});
    assign second_write = beat_push & (beat_write_pointer == {second_read, 2'(b)});

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_read[b] <= '0;
        bank_head[b] <= '0;
      end else if (bank_advance[b]) begin
        bank_read[b] <= second_read;
        bank_head[b] <= second_write ? beat_held_slot : slot_bank[b][second_read];
      end else if (head_write) begin
        bank_head[b] <= beat_held_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_write_pointer <= '0;
      beat_read_low <= '0;
      beat_count <= '0;
    end else begin
      if (beat_push) begin
        beat_write_pointer <= beat_write_pointer + 7'd1;
      end
      beat_read_low <= beat_read_low + beats_taken[1:0];
      beat_count <= beat_count_next;
    end
  end

  // header credits
  logic [3:0][2:0] credits;
  logic [3:0]      credit_ok;
  logic [3:0]      credits_returned;

  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic [2:0] credits_next;

    assign credits_next = credits[s] + {2'd0, hdr_credit[s]} - {2'd0, hdr_valid[s]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[s] <= '0;
        credit_ok[s] <= 1'b0;
        credits_returned[s] <= 1'b0;
      end else begin
        credits[s] <= credits_next;
        credit_ok[s] <= (credits_next != 3'd0);
        credits_returned[s] <= credits_returned[s] | (credits[s] == 3'(HDR_DEPTH));
      end
    end
  end

  assign credits_ready = &credits_returned;

  // stream state
  logic [15:0][1:0] current_epoch;
  logic [15:0][1:0] releases_outstanding;
  logic [15:0]      acquire_hold_next;
  logic [15:0]      near_full_next;
  logic [15:0]      stream_quiet;
  logic             order_idle;

  // what lies ahead of each lane in the same beat
  // A lane can leave only with every pending lane ahead of it, so these counts are also
  // what leaves ahead of it in the same cycle. They are registered with the next head, so the
  // dispatch starts from flops. Each source of the next head gets its own copy and the late
  // head select picks one through the last mux. The kept nets hold that order in synthesis.
  typedef struct packed {
    logic [1:0] beats;
    logic [1:0] entries;
    logic [1:0] releases;
    logic       acquire;
    logic       slice;
    logic       record;
    logic       compare;
    logic       stream;
    logic       any;
  } ahead_t;

  typedef ahead_t [3:0] ahead_lanes_t;

  function automatic ahead_lanes_t lanes_ahead(input logic [3:0] lanes, input steer_t [3:0] fields);
    ahead_lanes_t result;
    for (int i = 0; i < 4; i++) begin
      logic [2:0] beat_lanes;
      logic [2:0] entry_lanes;
      logic [2:0] release_lanes;
      logic       same_stream;
      beat_lanes = '0;
      entry_lanes = '0;
      release_lanes = '0;
      result[i] = '0;
      for (int j = 0; j < i; j++) begin
        same_stream = (fields[j].stream == fields[i].stream);
        if (lanes[j]) begin
          beat_lanes[j] = fields[j].needs_beat;
          entry_lanes[j] = fields[j].needs_entry;
          release_lanes[j] = fields[j].write_release & same_stream;
          result[i].acquire = result[i].acquire | (fields[j].acquire & same_stream);
          result[i].slice = result[i].slice | (fields[j].to_slice & (fields[j].slice == fields[i].slice));
          result[i].record = result[i].record | fields[j].fence | fields[j].reserved;
          result[i].compare = result[i].compare | fields[j].compare;
          result[i].stream = result[i].stream | same_stream;
          result[i].any = 1'b1;
        end
      end
      result[i].beats = count_three(beat_lanes);
      result[i].entries = count_three(entry_lanes);
      result[i].releases = count_three(release_lanes);
    end
    return result;
  endfunction

  ahead_t [3:0]            ahead;
  ahead_t [3:0]            ahead_next;
  (* keep *) ahead_t [3:0] ahead_stay;
  (* keep *) ahead_t [3:0] ahead_other;
  (* keep *) ahead_t [3:0] ahead_port;
  logic [3:0][3:0]         stream;
  logic [3:0][1:0]         beats_before;
  logic [3:0][1:0]         entries_before;
  logic [3:0][1:0]         releases_before;
  logic [3:0]              acquire_before;
  logic [3:0]              slice_before;
  logic [3:0]              record_before;
  logic [3:0]              compare_before;
  logic [3:0]              stream_before;
  logic [3:0]              any_before;

  assign ahead_stay = lanes_ahead(pending_next, steer);
  assign ahead_other = lanes_ahead(entry_mask[!head_pointer], other_steer);
  assign ahead_port = lanes_ahead(link_req_hdr_valid, port_steer);

  always_comb begin
    if (head_valid & !head_done) begin
      ahead_next = ahead_stay;
    end else if (head_valid & entry_valid[!head_pointer]) begin
      ahead_next = ahead_other;
    end else if (request_store) begin
      ahead_next = ahead_port;
    end else begin
      ahead_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahead <= '0;
    end else begin
      ahead <= ahead_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stream[i] = steer[i].stream;
      beats_before[i] = ahead[i].beats;
      entries_before[i] = ahead[i].entries;
      releases_before[i] = ahead[i].releases;
      acquire_before[i] = ahead[i].acquire;
      slice_before[i] = ahead[i].slice;
      record_before[i] = ahead[i].record;
      compare_before[i] = ahead[i].compare;
      stream_before[i] = ahead[i].stream;
      any_before[i] = ahead[i].any;
    end
  end

  // room for beats and completion entries
  logic [3:0] beat_ready;
  logic [3:0] beat_in_port;
  logic [3:0] beat_unpushed;
  logic [3:0] entry_room;
  logic [7:0] entries_used;

  // The completion unit counts the entries of the previous cycle a cycle late, so they are
  // added here; its count then never waits for this cycle's dispatch.
  assign entries_used = cpl_in_use + {5'd0, allocated};

  // the small beat counts that the dispatch compares against, registered with the count
  // Both outcomes of the link_wr handshake are formed from the count and the beats taken, and
  // the handshake, which arrives late from the port, picks one through the last mux. The kept
  // nets stop the mapper from folding it into the compares.
  logic [3:0]            beat_count_above;
  logic [3:0]            beat_count_at;
  (* keep *) logic [7:0] beat_flags_accept;
  (* keep *) logic [7:0] beat_flags_idle;

  always_comb begin
    beat_flags_accept = '0;
    beat_flags_idle = '0;
    for (int t = 0; t < 5; t++) begin
      if (beats_taken == 3'(t)) begin
        for (int k = 0; k < 4; k++) begin
          beat_flags_accept[k] = (beat_step[t] > 8'(k));
          beat_flags_accept[4+k] = (beat_step[t] == 8'(k + 1));
          beat_flags_idle[k] = (beat_step[t+1] > 8'(k));
          beat_flags_idle[4+k] = (beat_step[t+1] == 8'(k + 1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count_above <= '0;
      beat_count_at <= '0;
    end else begin
      {beat_count_at, beat_count_above} <= write_accept ? beat_flags_accept : beat_flags_idle;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_room
    assign beat_ready[k] = beat_count_above[k];
    assign beat_in_port[k] = beat_held & beat_count_at[k];
    assign beat_unpushed[k] = beat_push & beat_count_at[k];
    assign entry_room[k] = (entries_used < 8'(CPL_ENTRIES - k));
  end

  // stream state of each lane
  // The hold and near-full flags of the stream are taken from the order unit's next state
  // and registered with the next head, so they reach the dispatch straight from flops.
  logic [3:0]      lane_acquire_hold;
  logic [3:0]      lane_near_full;
  logic [3:0][1:0] lane_releases;
  logic [3:0][1:0] lane_current_epoch;
  logic [3:0]      lane_quiet;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_acquire_hold <= '0;
      lane_near_full <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_acquire_hold[i] <= acquire_hold_next[head_steer_next[i].stream];
        lane_near_full[i] <= near_full_next[head_steer_next[i].stream];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_releases[i] = '0;
      lane_current_epoch[i] = '0;
      lane_quiet[i] = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if (head_stream_hit[i][t]) begin
          lane_releases[i] = lane_releases[i] | releases_outstanding[t];
          lane_current_epoch[i] = lane_current_epoch[i] | current_epoch[t];
          lane_quiet[i] = lane_quiet[i] | stream_quiet[t];
        end
      end
    end
  end

  // dispatch, in lane order
  logic [3:0] lane_ok;
  logic [2:0] blocked;
  logic [3:0] from_port;
  logic       record_free;
  logic       compare_taken;

  // The dispatch reads its own copy of the reservation, held inverted so that synthesis keeps
  // it apart from compare_reserve, which the issue unit and the read port load.
  logic       compare_open;

  // The record register is taken only when empty, so the dispatch does not wait for the
  // completion unit's port decision, and FENCE and reserved headers leave every second cycle.
  // The dispatch reads a copy of the empty state, held inverted to keep it apart from
  // record_valid, which loads the completion unit's write port.

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      from_port[i] = beat_in_port[beats_before[i]];
      lane_ok[i] = 1'b1;
      if (steer[i].to_slice & (!credit_ok[steer[i].slice] | slice_before[i])) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].needs_beat & !beat_ready[beats_before[i]]) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].compare & (compare_before[i] | (!from_port[i] & compare_open))) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].needs_entry & !entry_room[entries_before[i]]) begin
        lane_ok[i] = 1'b0;
      end
      if ((steer[i].fence | steer[i].reserved) & (record_before[i] | !record_free)) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].fence & (any_before[i] | !order_idle)) begin
        lane_ok[i] = 1'b0;
      end
      if (lane_acquire_hold[i] | acquire_before[i]) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].write_release & ({1'b0, lane_releases[i]} + {1'b0, releases_before[i]} >= 3'(MAX_RELEASES))) begin
        lane_ok[i] = 1'b0;
      end
      if (steer[i].to_slice & lane_near_full[i]) begin
        lane_ok[i] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      blocked[i] = pending[i] & !lane_ok[i];
    end
    dispatch[0] = pending[0] & lane_ok[0];
    dispatch[1] = pending[1] & lane_ok[1] & !blocked[0];
    dispatch[2] = pending[2] & lane_ok[2] & !blocked[0] & !blocked[1];
    dispatch[3] = pending[3] & lane_ok[3] & !blocked[0] & !blocked[1] & !blocked[2];
  end

  // what each lane carries
  logic [6:0]      record_pointer;
  logic [3:0][6:0] lane_slot;
  logic [3:0][6:0] lane_entry;
  logic [3:0][1:0] lane_epoch;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (beat_unpushed[beats_before[i]]) begin
        lane_slot[i] = beat_held_slot;
      end else begin
        lane_slot[i] = bank_head[beat_read_low + beats_before[i]];
      end
      lane_entry[i] = record_pointer + {5'd0, entries_before[i]};
      lane_epoch[i] = lane_current_epoch[i] + releases_before[i] + {1'b0, steer[i].write_release};
    end
  end

  // headers to the slices
  // The fields follow the first pending lane of each slice, which does not wait for the
  // dispatch decision; only hdr_valid does.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hdr_valid[s] = 1'b0;
      hdr_opcode[s] = '0;
      hdr_stream[s] = '0;
      hdr_tag[s] = '0;
      hdr_addr[s] = '0;
      hdr_operand[s] = '0;
      hdr_set[s] = '0;
      hdr_slot[s] = '0;
      hdr_cpl[s] = '0;
      hdr_epoch[s] = '0;
      hdr_drained[s] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (pending[i] & steer[i].to_slice & (steer[i].slice == 2'(s)) & !slice_before[i]) begin
          hdr_valid[s] = hdr_valid[s] | dispatch[i];
          hdr_opcode[s] = hdr_opcode[s] | lane[i].header[HDR_OPCODE_LSB+3:HDR_OPCODE_LSB];
          hdr_stream[s] = hdr_stream[s] | stream[i];
          hdr_tag[s] = hdr_tag[s] | lane[i].header[HDR_TAG_LSB+5:HDR_TAG_LSB];
          hdr_addr[s] = hdr_addr[s] | lane[i].header[HDR_ADDR_LSB+48:HDR_ADDR_LSB];
          hdr_operand[s] = hdr_operand[s] | lane[i].header[HDR_OPERAND_LSB+63:HDR_OPERAND_LSB];
          hdr_set[s] = hdr_set[s] | lane[i].set;
          hdr_slot[s] = hdr_slot[s] | lane_slot[i];
          hdr_cpl[s] = hdr_cpl[s] | lane_entry[i];
          hdr_epoch[s] = hdr_epoch[s] | lane_epoch[i];
          hdr_drained[s] = hdr_drained[s] | (lane_quiet[i] & !stream_before[i]);
        end
      end
    end
  end

  // beats and completion entries taken
  logic [3:0] beat_taken_lanes;
  logic [3:0] entry_taken_lanes;
  logic [2:0] allocate_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_taken_lanes[i] = dispatch[i] & steer[i].needs_beat;
      entry_taken_lanes[i] = dispatch[i] & steer[i].needs_entry;
    end
  end

  assign beats_taken = count_ones(beat_taken_lanes);

  // A bank advances when a dispatched lane takes its head beat. The lanes that leave take the
  // next beats in order, so this matches the count of beats taken without waiting for it.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_advance[b] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        bank_advance[b] = bank_advance[b] | (beat_taken_lanes[i] & (beat_read_low + beats_before[i] == 2'(b)));
      end
    end
  end

  assign allocate_count = count_ones(entry_taken_lanes);

  logic [4:0][6:0] pointer_step;

  for (genvar k = 0; k < 5; k++) begin : g_pointer
    assign pointer_step[k] = record_pointer + 7'(k);
  end

  logic [6:0] record_pointer_next;

  always_comb begin
    record_pointer_next = '0;
    for (int k = 0; k < 5; k++) begin
      if (allocate_count == 3'(k)) begin
        record_pointer_next = record_pointer_next | pointer_step[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_pointer <= '0;
      allocated <= '0;
    end else begin
      record_pointer <= record_pointer_next;
      allocated <= allocate_count;
    end
  end

  // stream ordering state
  logic [3:0] lane_counted;
  logic [3:0] lane_release;
  logic [3:0] lane_acquire;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_counted[i] = dispatch[i] & steer[i].to_slice;
      lane_release[i] = dispatch[i] & steer[i].write_release;
      lane_acquire[i] = dispatch[i] & steer[i].acquire;
    end
  end

  aoe_top_order u_order (
    .clk                  (clk),
    .reset_n              (reset_n),
    .lane_counted         (lane_counted),
    .lane_release         (lane_release),
    .lane_acquire         (lane_acquire),
    .lane_stream          (stream),
    .lane_epoch           (lane_epoch),
    .lane_record          (lane_entry),
    .performed_valid      (performed_valid),
    .performed_stream     (performed_stream),
    .performed_epoch      (performed_epoch),
    .performed_count      (performed_count),
    .performed_release    (performed_release),
    .written_valid        (written_valid),
    .written_index        (written_index),
    .current_epoch        (current_epoch),
    .releases_outstanding (releases_outstanding),
    .acquire_hold_next    (acquire_hold_next),
    .near_full_next       (near_full_next),
    .idle                 (order_idle),
    .stream_quiet         (stream_quiet),
    .ord_drained          (ord_drained)
  );

  // compare words
  // At most one CAS leaves a cycle, the first pending one. Its word comes from the port
  // register while its beat is still there, else from the lane's merge macro, which this
  // unit may read only in a cycle reserved ahead, when the issue unit stays off the port.
  logic [3:0]  compare_first;
  logic [1:0]  compare_lane_slice;
  logic        compare_lane_port;
  logic [6:0]  compare_lane_slot;
  logic [7:0]  compare_select;
  logic        compare_pending_next;
  logic        compare_valid;
  logic [1:0]  compare_slice;
  logic        compare_port;
  logic [7:0]  macro_select;
  logic [63:0] compare_data;

  always_comb begin
    compare_first = '0;
    compare_lane_slice = '0;
    compare_lane_port = 1'b0;
    compare_lane_slot = '0;
    compare_select = '0;
    for (int i = 0; i < 4; i++) begin
      compare_first[i] = pending[i] & steer[i].compare & !compare_before[i];
      if (compare_first[i]) begin
        compare_lane_slice = compare_lane_slice | steer[i].slice;
        compare_lane_port = compare_lane_port | from_port[i];
        compare_lane_slot = compare_lane_slot | lane_slot[i];
        compare_select = compare_select | head_word_hit[i];
      end
    end
  end

  assign compare_taken = |(dispatch & compare_first);
  assign compare_slot = compare_lane_slot;

  // The reservation for the next cycle is decided from the head that stays, the other entry
  // or the port, whichever is the head after this edge. A head that stays keeps its first
  // CAS unless that one leaves, and then the second one follows, since two never leave together.
  logic second_pending;
  logic other_pending;
  logic port_pending;

  always_comb begin
    second_pending = 1'b0;
    other_pending = 1'b0;
    port_pending = 1'b0;
    for (int i = 0; i < 4; i++) begin
      second_pending = second_pending | (pending[i] & steer[i].compare & compare_before[i]);
      other_pending = other_pending | (entry_mask[!head_pointer][i] & other_steer[i].compare);
      port_pending = port_pending | (link_req_hdr_valid[i] & port_steer[i].compare);
    end
  end

  always_comb begin
    if (head_valid & !head_done) begin
      compare_pending_next = compare_taken ? second_pending : (|compare_first);
    end else if (head_valid & entry_valid[!head_pointer]) begin
      compare_pending_next = other_pending;
    end else if (request_store) begin
      compare_pending_next = port_pending;
    end else begin
      compare_pending_next = 1'b0;
    end
  end

  // A reserved cycle that passes without a CAS is followed by a free one, so a CAS held
  // for a long time costs the issue unit at most every second cycle.
  logic reserve_next;

  assign reserve_next = compare_pending_next & !(compare_reserve & !compare_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_reserve <= 1'b0;
      compare_open <= 1'b1;
      compare_valid <= 1'b0;
      compare_free_valid <= 1'b0;
    end else begin
      compare_reserve <= reserve_next;
      compare_open <= !reserve_next;
      compare_valid <= compare_taken;
      compare_free_valid <= compare_taken;
    end
  end

  always_ff @(posedge clk) begin
    compare_slice <= compare_lane_slice;
    compare_port <= compare_lane_port;
    macro_select <= compare_lane_port ? 8'd0 : compare_select;
    compare_free_slot <= compare_lane_slot;
  end

  logic [63:0] port_word;

  always_comb begin
    port_word = '0;
    for (int w = 0; w < 8; w++) begin
      if (compare_select[w]) begin
        port_word = port_word | beat_held_data[64*w +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_data <= port_word;
  end

  always_comb begin
    hdr_cmp_data = compare_port ? compare_data : '0;
    for (int w = 0; w < 8; w++) begin
      if (macro_select[w]) begin
        hdr_cmp_data = hdr_cmp_data | read_data[64*w +: 64];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_compare_valid
    assign hdr_cmp_valid[s] = compare_valid & (compare_slice == 2'(s));
  end

  // fence and reserved records
  logic [3:0]  record_lane;
  logic [79:0] record_next;
  logic [6:0]  record_next_index;
  logic        record_set;
  logic        record_error;

  always_comb begin
    record_next = '0;
    record_next_index = '0;
    for (int i = 0; i < 4; i++) begin
      record_lane[i] = pending[i] & (steer[i].fence | steer[i].reserved) & !record_before[i];
      if (record_lane[i]) begin
        record_next[CPL_TAG_LSB+5:CPL_TAG_LSB] = lane[i].header[HDR_TAG_LSB+5:HDR_TAG_LSB];
        record_next[CPL_STREAM_LSB+3:CPL_STREAM_LSB] = stream[i];
        record_next[CPL_OPCODE_LSB+3:CPL_OPCODE_LSB] = lane[i].header[HDR_OPCODE_LSB+3:HDR_OPCODE_LSB];
        record_next[CPL_ERROR_BIT] = steer[i].reserved;
        record_next_index = lane_entry[i];
      end
    end
  end

  assign record_set = |(dispatch & record_lane);
  assign record_error = |(dispatch & record_lane & {steer[3].reserved, steer[2].reserved, steer[1].reserved, steer[0].reserved});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      record_free <= 1'b1;
      error_header <= 1'b0;
    end else begin
      record_valid <= record_set | (record_valid & !record_taken);
      record_free <= !(record_set | (record_valid & !record_taken));
      error_header <= record_error;
    end
  end

  always_ff @(posedge clk) begin
    if (record_set) begin
      record_data <= record_next;
      record_index <= record_next_index;
    end
  end

  // headers accepted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      headers_accepted <= '0;
    end else if (request_accept) begin
      headers_accepted <= count_ones(link_req_hdr_valid);
    end else begin
      headers_accepted <= '0;
    end
  end
endmodule
