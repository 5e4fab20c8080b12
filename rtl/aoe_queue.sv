module aoe_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int FAST = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0] read_pointer_next;
  logic             empty;
  logic [DEPTH-1:0] entry_select;
  logic             store;
  logic             take;
  logic [WIDTH-1:0] entry_data [DEPTH];

  // an empty queue passes the input straight to its head
  // The arbitration reads a copy of the empty flag, held inverted so that synthesis keeps it
  // apart from empty, which drives every bit of the wide head mux.
  logic held;

  assign head_valid = held | push_valid;
  assign store = push_valid & !(empty & pop);
  assign take = pop & !empty;
  assign count_next = count + COUNT_BITS'(store) - COUNT_BITS'(take);
  assign read_pointer_next = take ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  // The head selects come straight from flops, because each of them drives every bit of
  // the head and sits in front of the issue arbitration.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
      held <= 1'b0;
      entry_select <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      count <= count_next;
      empty <= (count_next == '0);
      held <= (count_next != '0);
      entry_select <= (count_next == '0) ? '0 : read_pointer_next;
    end
  end

  logic [WIDTH-1:0] stored_head;

  always_comb begin
    stored_head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (entry_select[k]) begin
        stored_head = stored_head | entry_data[k];
      end
    end
  end

  // The low FAST bits of the head also stand in a register of their own, loaded with the
  // next head, so that the fields the arbitration needs pass a single narrow mux.
  if (FAST > 0) begin : g_fast
    logic [FAST-1:0] head_fast;
    logic [FAST-1:0] next_fast;

    always_comb begin
      next_fast = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (read_pointer_next[k]) begin
          next_fast = next_fast | entry_data[k][FAST-1:0];
        end
      end
      if (store & (COUNT_BITS'(take) == count)) begin
        next_fast = push_data[FAST-1:0];
      end
    end

    always_ff @(posedge clk) begin
      head_fast <= next_fast;
    end

    assign head_data[FAST-1:0] = held ? head_fast : push_data[FAST-1:0];
    assign head_data[WIDTH-1:FAST] = empty ? push_data[WIDTH-1:FAST] : stored_head[WIDTH-1:FAST];
  end else begin : g_slow
    assign head_data = empty ? push_data : stored_head;
  end

  // entries
  // The entry under the write pointer is loaded on every push, also when the push bypasses,
  // so the gate enable does not wait for the pop decision.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    aoe_icg u_icg (
      .clk         (clk),
      .enable      ((push_valid & (write_pointer == POINTER_BITS'(k))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= push_data;
    end

    assign entry_data[k] = data;
  end
endmodule
