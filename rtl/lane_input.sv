// Lane ingress registers, input buffer and credit return.
module lane_input #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_count,
  input  logic [15:0]  in_offset,
  input  logic [31:0]  in_hash,
  input  logic         in_first,
  input  logic         in_end,
  input  logic         in_last_frag,
  input  logic         in_v6,
  input  logic [63:0]  in_key,
  output logic         in_credit,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [1:0]   head_size,      // granules in the beat minus one
  output logic [7:0]   head_granule,   // beat offset in granules
  output logic [11:0]  head_end,       // beat offset plus count
  output logic         head_oversize,
  output logic [31:0]  head_hash,
  output logic         head_first,
  output logic         head_last,
  output logic         head_final,
  output logic         head_v6,
  output logic [63:0]  head_key,
  input  logic         head_pop,

  output logic         next_load,
  output logic [31:0]  next_hash,
  output logic         next_v6,
  output logic [63:0]  next_key
);

  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int CNT_W = $clog2(DEPTH);
  localparam int ENTRY_W = 256 + 2 + 8 + 12 + 1 + 32 + 4 + 64;

  // PORT REGISTERS
  logic         port_valid;
  logic [255:0] port_data;
  logic [5:0]   port_count;
  logic [15:0]  port_offset;
  logic [31:0]  port_hash;
  logic         port_first;
  logic         port_end;
  logic         port_last_frag;
  logic         port_v6;
  logic [63:0]  port_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data      <= in_data;
    port_count     <= in_count;
    port_offset    <= in_offset;
    port_hash      <= in_hash;
    port_first     <= in_first;
    port_end       <= in_end;
    port_last_frag <= in_last_frag;
    port_v6        <= in_v6;
    port_key       <= in_key;
  end

  // BEAT PREPARATION
  // Bytes past the count are zeroed here, so a short final granule is stored clean.
  logic [255:0] clean_data;
  logic [16:0]  end_offset;
  logic [1:0]   size;
  logic         oversize;

  for (genvar i = 0; i < 32; i++) begin : g_byte
    assign clean_data[8*i +: 8] = (i < int'(port_count)) ? port_data[8*i +: 8] : 8'd0;
  end

  assign end_offset = {1'b0, port_offset} + {11'd0, port_count};
  assign size = 2'((port_count - 6'd1) >> 3);
  assign oversize = end_offset > 17'd2048;

  logic [ENTRY_W-1:0] port_entry;

  assign port_entry = {clean_data, size, port_offset[10:3], end_offset[11:0], oversize,
                       port_hash, port_first, port_end, port_last_frag, port_v6, port_key};

  // BUFFER
  logic [ENTRY_W-1:0] fifo_entry [FIFO_DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [FIFO_DEPTH-1:0] read_hot;
  logic               buffered;
  logic [CNT_W-1:0]   fill;
  logic               head_load;
  logic               fifo_push;
  logic               fifo_pop;

  assign head_load = (!head_valid || head_pop) && (port_valid || buffered);
  assign fifo_pop  = head_load && buffered;
  assign fifo_push = port_valid && !(head_load && !buffered);

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && write_ptr == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= port_entry;
    end

    assign fifo_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_hot  <= FIFO_DEPTH'(1);
      fill      <= '0;
      buffered  <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_ptr <= (write_ptr == PTR_W'(FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (fifo_pop) begin
        read_hot <= {read_hot[FIFO_DEPTH-2:0], read_hot[FIFO_DEPTH-1]};
      end
      if (fifo_push && !fifo_pop) begin
        fill     <= fill + 1'b1;
        buffered <= 1'b1;
      end else if (fifo_pop && !fifo_push) begin
        fill     <= fill - 1'b1;
        buffered <= fill != CNT_W'(1);
      end
    end
  end

  // The read pointer is one-hot and the buffer's fill has a flag of its own, so that each of
  // the head register's selects is a flop of its own with a share of the fan-out. The
  // assertions check both against the count.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot(read_hot));
      assert (buffered == (fill != '0));
    end
  end

  logic [ENTRY_W-1:0] buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      buffer_head |= read_hot[i] ? fifo_entry[i] : '0;
    end
  end

  // HEAD REGISTER
  logic               head_clk;
  logic [ENTRY_W-1:0] head_entry;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [ENTRY_W-1:0] next_entry;

  assign next_entry = buffered ? buffer_head : port_entry;

  always_ff @(posedge head_clk) begin
    head_entry <= next_entry;
  end

  assign next_load = head_load;
  assign next_hash = next_entry[99:68];
  assign next_v6   = next_entry[64];
  assign next_key  = next_entry[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  assign {head_data, head_size, head_granule, head_end, head_oversize,
          head_hash, head_first, head_last, head_final, head_v6, head_key} = head_entry;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_pop;
    end
  end

endmodule
