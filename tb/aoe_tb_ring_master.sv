`timescale 1ns/1ps

module aoe_tb_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import aoe_tb_pkg::*;

  // Bytes change this long after the rising edge. Driven at the edge from a process that the edge woke,
  // the byte would reach the node at that same edge in this simulator.
  localparam real DRIVE_NS = 1.0;

  typedef struct {
    logic [55:0] bytes;
    int          count;
    longint      first;
    longint      last;
  } frame_t;

  frame_t frames[$];
  frame_t current;
  bit in_frame;
  longint cycle;
  bit busy;
  bit tolerate_cut;
  int reset_edges;
  bit reset_done;
  int lost;
  int checks;
  int errors;

  initial begin
    in_frame = 0;
    cycle = 0;
    busy = 0;
    tolerate_cut = 0;
    reset_edges = 0;
    reset_done = 0;
    lost = 0;
    checks = 0;
    errors = 0;
    current.bytes = '0;
    current.count = 0;
    current.first = 0;
    current.last = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, ring: %s", $realtime, text);
  endfunction

  // counted on the falling edge so that every process reads one value at the rising edge
  always @(negedge ring_clk) cycle++;

  always @(posedge ring_clk) begin
    // the node's reset is synchronized, so ring_out_valid falls after the second edge
    if (!ring_rst_n && reset_edges >= 2) begin
      checks++;
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring domain is in reset");
      reset_done = 1;
    end
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
    if (ring_rst_n) begin
      checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown after ring_rst_n");
    end

    // Frames are collected only once the power-on reset has reached the node. Before that the
    // synchronizer and ring_out_valid hold whatever the simulator started them with.
    if (reset_done && ring_out_valid === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1;
        current.bytes = '0;
        current.count = 0;
        current.first = cycle;
      end
      if (current.count < 7) current.bytes[8*current.count +: 8] = ring_out_data;
      current.count++;
      current.last = cycle;
    end else if (in_frame) begin
      in_frame = 0;
      checks++;
      if (current.count != 7 && !tolerate_cut) fail($sformatf("frame of %0d bytes on ring_out", current.count));
      if (!busy && !tolerate_cut) fail($sformatf("frame %h on ring_out with no request outstanding", current.bytes));
      frames.push_back(current);
    end
  end

  function automatic bit quiet();
    return !in_frame && frames.size() == 0;
  endfunction

  function automatic void drop_frames();
    frames.delete();
  endfunction

  // one request frame out, the frame that comes back (forwarded or reply) in, served to one caller at a time
  bit request_pending;
  logic [55:0] request_frame;
  int request_timeout;
  bit reply_got;
  logic [55:0] reply_frame;
  int reply_delay;
  int byte_delay;

  initial begin
    longint first_in;
    longint last_in;
    request_pending = 0;
    request_frame = '0;
    request_timeout = 80;
    reply_got = 0;
    reply_frame = '0;
    reply_delay = -1;
    byte_delay = -1;
    forever begin
      @(posedge ring_clk);
      if (request_pending) begin
        busy = 1;
        reply_got = 0;
        reply_frame = '0;
        reply_delay = -1;
        byte_delay = -1;
        frames.delete();
        for (int i = 0; i < 7; i++) begin
          #(DRIVE_NS);
          ring_in_valid = 1;
          ring_in_data = request_frame[8*i +: 8];
          if (i == 0) first_in = cycle + 1;
          @(posedge ring_clk);
        end
        #(DRIVE_NS);
        ring_in_valid = 0;
        last_in = cycle;
        while (frames.size() == 0 && cycle <= last_in + request_timeout) @(posedge ring_clk);
        if (frames.size() > 0) begin
          reply_got = frames[0].count == 7;
          reply_frame = frames[0].bytes;
          // the node launched the first byte one edge before this master captured it
          reply_delay = int'(frames[0].first - 1 - last_in);
          byte_delay = int'(frames[0].first - first_in);
          void'(frames.pop_front());
        end else begin
          lost++;
        end
        repeat (2) @(posedge ring_clk);
        busy = 0;
        request_pending = 0;
      end
    end
  end

  // valid held high for a run of bytes, whatever the frame boundaries
  task automatic stream(input int count, input logic [7:0] first_byte);
    for (int i = 0; i < count; i++) begin
      #(DRIVE_NS);
      ring_in_valid = 1;
      ring_in_data = first_byte + 8'(i);
      @(posedge ring_clk);
    end
    #(DRIVE_NS);
    ring_in_valid = 0;
  endtask

endmodule
