// Aligner from 8-byte aligned lane beats to 32-byte datagram windows with per-context carry.
module aligner #(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_load,
  output logic                beat_ready,
  input  logic [CTX_W-1:0]    beat_ctx,
  input  logic [7:0]          beat_start,
  input  logic [7:0]          beat_tag,
  input  logic [255:0]        beat_data,
  input  logic [1:0]          beat_size,
  input  logic [7:0]          beat_granule,
  input  logic [11:0]         beat_end,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic                beat_final,
  input  logic                beat_spec,

  output logic                win_valid,
  input  logic                win_take,
  output logic [CTX_W-1:0]    win_ctx,
  output logic [CONTEXTS-1:0] win_ctx_hot,
  output logic [5:0]          win_index,
  output logic [3:0]          win_mask,
  output logic [255:0]        win_data,
  output logic [7:0]          win_start,
  output logic [7:0]          win_tag,
  output logic                win_first,
  output logic                win_head,
  output logic                win_last,
  output logic                win_final,
  output logic                win_spec,
  output logic [11:0]         win_end,
  output logic [CTX_W-1:0]    win_ctx_copy,
  output logic [5:0]          win_index_copy,
  output logic [5:0]          win_index_gray,

  output logic [CONTEXTS-1:0] busy
);

  // BEAT REGISTERS
  // A spare register takes a beat while the aligner waits, so the context table's ready is a
  // flop and the window stall does not reach into its decision.
  localparam int BEAT_W = CTX_W + 8 + 8 + 256 + 2 + 8 + 12 + 4;

  logic              a_valid;
  logic              a_phase;
  logic              spare_valid;
  logic              a_fill;
  logic              a_load;
  logic              spare_load;
  logic              consume;
  logic [BEAT_W-1:0] incoming;
  logic [BEAT_W-1:0] spare_beat;
  logic [BEAT_W-1:0] a_beat;
  logic              a_clk;
  logic              spare_clk;

  logic [CTX_W-1:0]  a_ctx;
  logic [7:0]        a_start;
  logic [7:0]        a_tag;
  logic [255:0]      a_data;
  logic [1:0]        a_size;
  logic [7:0]        a_granule;
  logic [11:0]       a_end;
  logic              a_first;
  logic              a_last;
  logic              a_final;
  logic              a_spec;

  assign incoming = {beat_ctx, beat_start, beat_tag, beat_data, beat_size, beat_granule, beat_end,
                     beat_first, beat_last, beat_final, beat_spec};

  assign a_fill     = !a_valid || consume;
  assign a_load     = a_fill && (spare_valid || beat_load);
  assign spare_load = beat_load && !a_fill;
  assign beat_ready = !spare_valid;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_beat <= incoming;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_beat <= spare_valid ? spare_beat : incoming;
  end

  assign {a_ctx, a_start, a_tag, a_data, a_size, a_granule, a_end, a_first, a_last, a_final, a_spec} = a_beat;

  // CARRY REGISTERS
  logic [191:0] carry_data  [CONTEXTS];
  logic [2:0]   carry_mask  [CONTEXTS];
  logic [5:0]   carry_win   [CONTEXTS];
  logic         first_wait  [CONTEXTS];

  // WINDOW ASSEMBLY
  logic [5:0]   window;
  logic [1:0]   position;
  logic [2:0]   reach;
  logic [3:0]   run;
  logic [7:0]   span;
  logic [3:0]   beat_mask;
  logic [3:0]   spill_mask;
  logic [2:0]   carry_use;
  logic [255:0] rotated;
  logic [255:0] joined;
  logic [191:0] carry_now;
  logic         emit_first;
  logic         second;

  assign window   = a_granule[7:2];
  assign position = a_granule[1:0];
  assign reach    = {1'b0, position} + {1'b0, a_size} + 3'd1;

  // granules covered by the beat, counted from the window start
  assign run        = 4'((5'd2 << a_size) - 5'd1);
  assign span       = {4'd0, run} << position;
  assign beat_mask  = span[3:0];
  assign spill_mask = span[7:4];

  for (genvar q = 0; q < 4; q++) begin : g_granule
    logic [1:0] source;

    assign source = 2'(q) - position;
    assign rotated[64*q +: 64] = a_data[64*source +: 64];
  end

  assign carry_now = carry_data[a_ctx];
  assign carry_use = (!a_first && carry_win[a_ctx] == window) ? carry_mask[a_ctx] : 3'b000;

  for (genvar q = 0; q < 3; q++) begin : g_join
    assign joined[64*q +: 64] = beat_mask[q] ? rotated[64*q +: 64] : carry_now[64*q +: 64];
  end
  assign joined[255:192] = rotated[255:192];

  assign emit_first = reach[2] || a_last;
  assign second     = a_last && reach > 3'd4;

  // STAGE CONTROL
  // The aligner stalls on a full skid register, a flop, so the granule map's take reaches
  // only the window and skid registers' enables.
  logic out_free;
  logic emit;
  logic advance_first;
  logic advance_second;
  logic skid_valid;

  assign out_free       = !skid_valid;
  assign advance_first  = a_valid && !a_phase && (!emit_first || out_free);
  assign advance_second = a_valid && a_phase && out_free;
  assign emit           = (advance_first && emit_first) || advance_second;
  assign consume        = (advance_first && !second) || advance_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_phase     <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (a_load) begin
        a_valid <= 1'b1;
      end else if (consume) begin
        a_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (a_fill) begin
        spare_valid <= 1'b0;
      end
      if (advance_first && second) begin
        a_phase <= 1'b1;
      end else if (advance_second) begin
        a_phase <= 1'b0;
      end
    end
  end

  // CARRY UPDATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_carry
    logic update;
    logic carry_clk;
    logic [191:0] data_q;
    logic [5:0]   win_q;

    assign update = advance_first && a_ctx == CTX_W'(c);

    clock_gate u_carry_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      data_q <= emit_first ? rotated[191:0] : joined[191:0];
      win_q  <= emit_first ? window + 6'd1 : window;
    end

    assign carry_data[c] = data_q;
    assign carry_win[c]  = win_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry_mask[c] <= 3'b000;
        first_wait[c] <= 1'b0;
      end else if (update) begin
        if (emit_first) begin
          carry_mask[c] <= a_last ? 3'b000 : spill_mask[2:0];
          first_wait[c] <= 1'b0;
        end else begin
          carry_mask[c] <= beat_mask[2:0] | carry_use;
          first_wait[c] <= a_first || first_wait[c];
        end
      end
    end
  end

  // WINDOW AND SKID REGISTERS
  // A window goes to the window register when it is free or taken, and otherwise to the skid
  // register, which the window register takes next. The window's context and index drive the
  // granule map's selects, and the context is also kept one-hot for the map's row selects. A
  // copy of both feeds the ownership unit (its issue stage and its row compares), and a Gray
  // copy of the index the granule map's slot lookup, so that each drives logic in one part of
  // the lane. Yosys merges equal registers despite keep, so the copies hold other codes: the
  // ownership unit's are inverted.
  localparam int WIN_W = CTX_W + 6 + 4 + 256 + 8 + 8 + 1 + 1 + 1 + 1 + 1 + 12;

  logic [WIN_W-1:0] new_window;
  logic [WIN_W-1:0] skid_window;
  logic [WIN_W-1:0] next_window;
  logic             win_load;
  logic             skid_load;
  logic             win_clk;
  logic             skid_clk;

  always_comb begin
    if (a_phase) begin
      new_window = {a_ctx, 6'(window + 6'd1), spill_mask, rotated, a_start, a_tag,
                    1'b0, 1'b0, 1'b1, a_final, a_spec, a_end};
    end else begin
      new_window = {a_ctx, window, beat_mask | {1'b0, carry_use}, joined, a_start, a_tag,
                    a_first || first_wait[a_ctx], 1'b1, a_last && !second, a_final, a_spec, a_end};
    end
  end

  assign next_window = skid_valid ? skid_window : new_window;
  assign win_load    = (skid_valid || emit) && (!win_valid || win_take);
  assign skid_load   = emit && win_valid;

  // The skid register takes every window emitted behind a valid one; it counts as full
  // only when the window register was not taken.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_window <= new_window;
  end

  logic [CTX_W-1:0] win_ctx_own_n;
  logic [5:0]       win_index_own_n;
  logic [5:0]       next_index;

  assign next_index     = next_window[WIN_W-CTX_W-1 -: 6];
  assign win_ctx_copy   = ~win_ctx_own_n;
  assign win_index_copy = ~win_index_own_n;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_load),
    .test_enable (scan_en),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge win_clk) begin
    {win_ctx, win_index, win_mask, win_data, win_start, win_tag,
     win_first, win_head, win_last, win_final, win_spec, win_end} <= next_window;
    win_ctx_own_n   <= ~next_window[WIN_W-1 -: CTX_W];
    win_index_own_n <= ~next_index;
    win_index_gray  <= next_index ^ (next_index >> 1);
    win_ctx_hot  <= CONTEXTS'(1) << next_window[WIN_W-1 -: CTX_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (win_load) begin
        win_valid <= 1'b1;
      end else if (win_take) begin
        win_valid <= 1'b0;
      end
      if (skid_load && !win_take) begin
        skid_valid <= 1'b1;
      end else if (win_take) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid && !win_valid));
      assert (!(skid_valid && emit));
    end
  end

  // WINDOWS IN FLIGHT
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_busy
    assign busy[c] = (a_valid && a_ctx == CTX_W'(c))
                  || (spare_valid && spare_beat[BEAT_W-1 -: CTX_W] == CTX_W'(c))
                  || (win_valid && win_ctx == CTX_W'(c))
                  || (skid_valid && skid_window[WIN_W-1 -: CTX_W] == CTX_W'(c));
  end

endmodule
