module aoe_regs (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_unmapped,
  output logic [1:0]  hold_threshold,
  input  logic [7:0]  free_slots,
  input  logic [7:0]  cpl_in_use,
  input  logic        parity_error,
  input  logic [2:0]  headers_accepted,
  input  logic        write_sent,
  input  logic        atomic_done,
  input  logic        error_header,
  input  logic [63:0] slice_merges,
  input  logic [63:0] slice_blocks
);
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_CTRL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_HDR_COUNT = 8'h04;
  localparam logic [7:0] ADDR_WRITE_COUNT = 8'h05;
  localparam logic [7:0] ADDR_ATOMIC_COUNT = 8'h06;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h07;
  localparam logic [4:0] ADDR_SLICE_BASE = 5'b00010;

  localparam logic [31:0] ID_VALUE = 32'h414F4501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0002;

  logic [31:0] scratch;
  logic [31:0] control;
  logic [31:0] header_count;
  logic [31:0] write_count;
  logic [31:0] atomic_count;
  logic [31:0] error_count;
  logic        slice_address;
  logic [63:0] slice_counters;
  logic [15:0] slice_field;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  assign hold_threshold = control[3:0] > 4'(aoe_pkg::HOLD_THRESHOLD_MAX) ? 2'(aoe_pkg::HOLD_THRESHOLD_MAX) : control[1:0];

  // slice s at 0x10+2s (merges) and 0x11+2s (blocks)
  assign slice_address = reg_address[7:3] == ADDR_SLICE_BASE;
  assign slice_counters = reg_address[0] ? slice_blocks : slice_merges;
  assign slice_field = slice_counters[16 * reg_address[2:1] +: 16];

  // address decode
  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    writable = 1'b0;
    case (reg_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SCRATCH: begin
        read_value = scratch;
        writable = 1'b1;
      end
      ADDR_CTRL: begin
        read_value = control;
        writable = 1'b1;
      end
      ADDR_STATUS: read_value = {15'd0, parity_error, cpl_in_use, free_slots};
      ADDR_HDR_COUNT: read_value = header_count;
      ADDR_WRITE_COUNT: read_value = write_count;
      ADDR_ATOMIC_COUNT: read_value = atomic_count;
      ADDR_ERROR_COUNT: read_value = error_count;
      default: begin
        if (slice_address) begin
          read_value = {16'd0, slice_field};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scratch <= 32'd0;
      control <= CTRL_RESET;
    end else if (reg_valid && reg_write && reg_address == ADDR_SCRATCH) begin
      scratch <= reg_wdata;
    end else if (reg_valid && reg_write && reg_address == ADDR_CTRL) begin
      control <= reg_wdata;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_count <= 32'd0;
      write_count <= 32'd0;
      atomic_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      header_count <= header_count + {29'd0, headers_accepted};
      write_count <= write_count + {31'd0, write_sent};
      atomic_count <= atomic_count + {31'd0, atomic_done};
      error_count <= error_count + {31'd0, error_header};
    end
  end

  // reply, with the value after the access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
      reg_rdata <= 32'd0;
      reg_unmapped <= 1'b0;
    end else begin
      reg_done <= reg_valid;
      if (reg_valid) begin
        reg_rdata <= reg_write && writable ? reg_wdata : read_value;
        reg_unmapped <= ~mapped;
      end
    end
  end
endmodule
