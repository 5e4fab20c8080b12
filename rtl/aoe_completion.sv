module aoe_completion (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // record writes, the issue unit first
  input  logic         issue_write_valid,
  input  logic [6:0]   issue_write_index,
  input  logic [79:0]  issue_write_record,
  input  logic         ingress_write_valid,
  input  logic [6:0]   ingress_write_index,
  input  logic [79:0]  ingress_write_record,
  output logic         ingress_write_taken,

  // entries
  input  logic [2:0]   allocated,
  output logic [7:0]   in_use,
  output logic         written_valid,
  output logic [6:0]   written_index,

  // link_cpl
  output logic         link_cpl_valid,
  input  logic         link_cpl_ready,
  output logic [511:0] link_cpl_data,
  output logic [3:0]   link_cpl_rec_valid
);
  localparam int ENTRIES = aoe_pkg::CPL_ENTRIES;

  logic               write_valid;
  logic [6:0]         write_index;
  logic [79:0]        write_record;
  logic [ENTRIES-1:0] done;
  logic [6:0]         read_pointer;
  logic               head_done;
  logic               read_fire;
  logic               stage_valid;
  logic               stage_move;
  logic               output_valid;
  logic [63:0]        low_data;
  logic [63:0]        high_data;
  logic [79:0]        output_record;
  logic               output_clk;

  // write port
  assign write_valid = issue_write_valid | ingress_write_valid;
  assign write_index = issue_write_valid ? issue_write_index : ingress_write_index;
  assign write_record = issue_write_valid ? issue_write_record : ingress_write_record;
  assign ingress_write_taken = ingress_write_valid & !issue_write_valid;

  // record macros, bits 63:0 and 127:64
  aoe_rf_128x64 u_low (
    .clk           (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer),
    .read_data     (low_data),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (write_record[63:0]),
    .write_mask    ('1)
  );

  aoe_rf_128x64 u_high (
    .clk           (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer),
    .read_data     (high_data),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    ({48'd0, write_record[79:64]}),
    .write_mask    ('1)
  );

  // done flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= '0;
    end else begin
      if (write_valid) begin
        done[write_index] <= 1'b1;
      end
      if (read_fire) begin
        done[read_pointer] <= 1'b0;
      end
    end
  end

  // return in allocation order
  // The macro output holds the record read last until the output register takes it,
  // so a new read starts only when that stage empties in the same cycle.
  // The done flag of the head entry is kept in a flop, formed a cycle ahead for the head
  // that stays and for the next one, so a read starts two gates after the flops.
  logic [6:0] read_pointer_plus;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_done <= 1'b0;
      read_pointer_plus <= 7'd1;
    end else if (read_fire) begin
      head_done <= done[read_pointer_plus] | (write_valid & (write_index == read_pointer_plus));
      read_pointer_plus <= read_pointer_plus + 7'd1;
    end else begin
      head_done <= head_done | (write_valid & (write_index == read_pointer));
    end
  end
  assign stage_move = stage_valid & (!output_valid | link_cpl_ready);
  assign read_fire = head_done & (!stage_valid | !output_valid | link_cpl_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      stage_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (read_fire) begin
        read_pointer <= read_pointer_plus;
      end
      stage_valid <= read_fire | (stage_valid & !stage_move);
      output_valid <= stage_move | (output_valid & !link_cpl_ready);
    end
  end

  // output register
  aoe_icg u_output_icg (
    .clk         (clk),
    .enable      (stage_move | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_record <= {high_data[15:0], low_data};
  end

  assign link_cpl_valid = output_valid;
  assign link_cpl_data = {432'd0, output_record};
  assign link_cpl_rec_valid = {3'b000, output_valid};

  // entries in use, from allocation until read out
  // The ingress reports its allocations one cycle late and adds them to this count itself.
  // Both counts are formed from flops, and link_cpl_ready picks one through the last mux.
  // The kept nets stop the mapper from folding the late select into the adders.
  (* keep *) logic [7:0] in_use_stay;
  (* keep *) logic [7:0] in_use_read;
  logic [7:0]            in_use_next;

  assign in_use_stay = in_use + {5'd0, allocated};
  assign in_use_read = in_use + {5'd0, allocated} - 8'd1;
  assign in_use_next = read_fire ? in_use_read : in_use_stay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use <= '0;
    end else begin
      in_use <= in_use_next;
    end
  end

  // written index, for acquire holds
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_index <= write_index;
  end

  // bits 127:80 of a record are zero
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] high_unused;
  // verilator lint_on UNUSEDSIGNAL
  assign high_unused = high_data[63:16];
endmodule
