`timescale 1ns/1ps

module aoe_tb_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_req_valid,
  input  logic [511:0] mem_req_hdr,
  input  logic [3:0]   mem_req_hdr_valid,
  output logic         mem_req_credit,
  input  logic         mem_wr_valid,
  input  logic [511:0] mem_wr_data,
  input  logic [63:0]  mem_wr_mask,
  output logic         mem_wr_credit,
  output logic         mem_rd_valid,
  output logic [511:0] mem_rd_data,
  output logic [4:0]   mem_rd_tag,
  input  logic         mem_rd_credit
);
  import aoe_tb_pkg::*;

  localparam int REQ_CREDITS = 16;
  localparam int WR_CREDITS = 16;
  localparam int RD_CREDITS = 8;

  typedef struct {
    longint       due;
    logic [4:0]   tag;
    logic [511:0] data;
  } read_t;

  logic [511:0] memory[logic [45:0]];
  read_t reads[$];
  longint req_due[$];
  longint wr_due[$];
  longint cycle;
  int req_credits;
  int wr_credits;
  int rd_credits;
  bit rd_beat_before;
  bit was_in_reset;
  bit hold_credits;
  int read_min;
  int read_max;
  int credit_min;
  int credit_max;
  int reads_done;
  int writes_done;
  int checks;
  int errors;
  logic [63:0] rng;

  initial begin
    cycle = 0;
    req_credits = REQ_CREDITS;
    wr_credits = WR_CREDITS;
    rd_credits = RD_CREDITS;
    rd_beat_before = 0;
    was_in_reset = 1;
    hold_credits = 0;
    read_min = 2;
    read_max = 12;
    credit_min = 1;
    credit_max = 3;
    reads_done = 0;
    writes_done = 0;
    checks = 0;
    errors = 0;
    rng = 64'h0F1E_2D3C_4B5A_6978;
    mem_req_credit = 0;
    mem_wr_credit = 0;
    mem_rd_valid = 0;
    mem_rd_data = '0;
    mem_rd_tag = '0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, fabric: %s", $realtime, text);
  endfunction

  function automatic int pick(int low, int high);
    logic [63:0] value;
    if (high <= low) return low;
    value = next_random(rng);
    return low + int'(value[31:0] % (high - low + 1));
  endfunction

  function automatic void configure(input int rd_low, input int rd_high, input int credit_low, input int credit_high);
    read_min = rd_low;
    read_max = rd_high;
    credit_min = credit_low;
    credit_max = credit_high;
  endfunction

  function automatic void reseed(input logic [63:0] seed);
    rng = seed ^ 64'hA076_1D64_78BD_642F;
  endfunction

  function automatic void hold(input bit on);
    hold_credits = on;
  endfunction

  function automatic void clear();
    memory.delete();
  endfunction

  function automatic void poke_word(input logic [48:0] addr, input logic [63:0] value);
    logic [511:0] line;
    line = peek_line(addr[48:3]);
    line[64*addr[2:0] +: 64] = value;
    memory[addr[48:3]] = line;
  endfunction

  function automatic logic [63:0] peek_word(logic [48:0] addr);
    logic [511:0] line;
    line = peek_line(addr[48:3]);
    return line[64*addr[2:0] +: 64];
  endfunction

  // Test exists() in its own statement before reading a line. Verilator reads memory[line] ahead of a
  // conditional expression, which inserts a missing line with the array's default value, and a
  // gate-level run fills that default with random data or all ones.
  function automatic logic [511:0] peek_line(logic [45:0] line);
    if (memory.exists(line)) return memory[line];
    return '0;
  endfunction

  function automatic bit first_line(output logic [45:0] line);
    return memory.first(line) == 1;
  endfunction

  function automatic bit next_line(inout logic [45:0] line);
    return memory.next(line) == 1;
  endfunction

  function automatic int reads_waiting();
    return reads.size();
  endfunction

  // a credit a cycle at most on each channel, the earliest due first
  function automatic int first_due(input longint due[$]);
    int first;
    first = -1;
    for (int i = 0; i < due.size(); i++)
      if (due[i] <= cycle && (first < 0 || due[i] < due[first])) first = i;
    return first;
  endfunction

  always @(posedge clk) begin
    logic [127:0] request;
    logic [45:0] line;
    int choice;
    int count;
    cycle++;

    if (!rst_n) begin
      reads.delete();
      req_due.delete();
      wr_due.delete();
      req_credits = REQ_CREDITS;
      wr_credits = WR_CREDITS;
      rd_credits = RD_CREDITS;
      rd_beat_before = 0;
      was_in_reset = 1;
      mem_req_credit <= 0;
      mem_wr_credit <= 0;
      mem_rd_valid <= 0;
    end else begin

      // mem_rd credits from the block
      if (!was_in_reset) begin
        checks++;
        if (mem_rd_credit !== rd_beat_before)
          fail($sformatf("mem_rd_credit is %b, a mem_rd beat was %0s sent in the previous cycle", mem_rd_credit,
                         rd_beat_before ? "" : "not"));
      end
      if (mem_rd_credit === 1'b1) rd_credits++;
      if (rd_credits > RD_CREDITS) fail($sformatf("the block returned more mem_rd credits than it was given (%0d)", rd_credits));
      rd_beat_before = mem_rd_valid;
      was_in_reset = 0;

      // credits returned in the cycle before count for beats at this edge
      if (mem_req_credit) req_credits++;
      if (mem_wr_credit) wr_credits++;

      if (mem_req_valid) begin
        checks++;
        req_credits--;
        if (req_credits < 0) fail("mem_req beat sent with no credit");
        req_due.push_back(cycle + pick(credit_min, credit_max));
        request = mem_req_hdr[127:0];
        line = request[45:0];
        if (request[46]) begin
          if (mem_wr_valid) begin
            memory[line] = merge_bytes(peek_line(line), mem_wr_data, mem_wr_mask);
            writes_done++;
          end
        end else begin
          read_t entry;
          entry.due = cycle + pick(read_min, read_max);
          entry.tag = request[51:47];
          entry.data = peek_line(line);
          reads.push_back(entry);
          reads_done++;
        end
      end
      if (mem_wr_valid) begin
        checks++;
        wr_credits--;
        if (wr_credits < 0) fail("mem_wr beat sent with no credit");
        wr_due.push_back(cycle + pick(credit_min, credit_max));
      end

      choice = hold_credits ? -1 : first_due(req_due);
      if (choice >= 0) req_due.delete(choice);
      mem_req_credit <= choice >= 0;
      choice = hold_credits ? -1 : first_due(wr_due);
      if (choice >= 0) wr_due.delete(choice);
      mem_wr_credit <= choice >= 0;

      // read data in any order
      choice = -1;
      count = 0;
      if (rd_credits > 0)
        for (int i = 0; i < reads.size(); i++)
          if (reads[i].due <= cycle) begin
            count++;
            if (pick(1, count) == 1) choice = i;
          end
      if (choice >= 0) begin
        mem_rd_valid <= 1;
        mem_rd_tag <= reads[choice].tag;
        mem_rd_data <= reads[choice].data;
        reads.delete(choice);
        rd_credits--;
      end else begin
        mem_rd_valid <= 0;
      end
    end
  end

endmodule
