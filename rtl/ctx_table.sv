// Reassembly context table: beat matching, allocation, closing and timers.
module ctx_table #(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [15:0]         cfg_timeout,

  input  logic                head_valid,
  input  logic [7:0]          head_granule,
  input  logic                head_oversize,
  input  logic [31:0]         head_hash,
  input  logic                head_first,
  input  logic                head_final,
  input  logic                head_v6,
  input  logic [63:0]         head_key,
  output logic                head_pop,
  input  logic                next_load,
  input  logic [31:0]         next_hash,
  input  logic                next_v6,
  input  logic [63:0]         next_key,

  input  logic                beat_ready,
  output logic                beat_load,
  output logic [CTX_W-1:0]    beat_ctx,
  output logic [7:0]          beat_start,
  output logic [7:0]          beat_tag,
  output logic                beat_spec,      // decided at its first window

  output logic                clear,
  output logic [CTX_W-1:0]    clear_ctx,
  output logic [CONTEXTS-1:0] ctx_open,
  output logic [CONTEXTS-1:0] ctx_timed_out,
  input  logic [CONTEXTS-1:0] ctx_busy,
  input  logic [CONTEXTS-1:0] close_busy,   // windows not yet past the completion check

  input  logic                complete_req,
  input  logic [CTX_W-1:0]    complete_ctx,
  input  logic [11:0]         complete_length,

  input  logic                limit_req,
  input  logic [CTX_W-1:0]    limit_ctx,

  output logic [CONTEXTS-1:0] readout_ready,
  output logic [CONTEXTS-1:0] readout_short,
  input  logic [CTX_W-1:0]    readout_select,
  output logic [1:0]          readout_status,
  output logic [11:0]         readout_length,
  output logic [4:0]          readout_last_row,
  output logic [31:0]         readout_hash,
  input  logic                readout_start,
  input  logic                readout_done,
  input  logic [CTX_W-1:0]    readout_ctx,

  input  logic [CTX_W-1:0]    lookup_ctx,
  output logic [63:0]         lookup_key,
  output logic                lookup_v6,

  output logic                evt_fragment,
  output logic                evt_collision,
  output logic                evt_no_context,
  output logic                evt_late,
  output logic                evt_oversize,
  output logic                evt_timeout,
  output logic                evt_frag_limit
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam logic [1:0] COMPLETE  = 2'd0;
  localparam logic [1:0] OVERSIZE  = 2'd1;
  localparam logic [1:0] TIMEOUT   = 2'd2;
  localparam logic [1:0] FRAGLIMIT = 2'd3;

  // CONTEXT REGISTERS
  logic [1:0]  state          [CONTEXTS];
  logic [1:0]  status         [CONTEXTS];
  logic        discard_after  [CONTEXTS];
  logic        readout_taken  [CONTEXTS];
  logic        readout_over   [CONTEXTS];
  logic [7:0]  tag_next       [CONTEXTS];
  logic        tag_full       [CONTEXTS];
  logic [7:0]  frag_start     [CONTEXTS];
  logic [7:0]  frag_tag       [CONTEXTS];
  logic        frag_spec      [CONTEXTS];
  logic [15:0] timer          [CONTEXTS];
  logic        expired        [CONTEXTS];
  logic [11:0] length         [CONTEXTS];
  logic [4:0]  last_row       [CONTEXTS];
  logic [31:0] ctx_hash       [CONTEXTS];
  logic        ctx_v6         [CONTEXTS];
  logic [63:0] ctx_key        [CONTEXTS];

  logic             alloc;
  logic [CTX_W-1:0] alloc_ctx;

  // FLOW COMPARE
  // The flow of a beat is compared while it enters the head register. A context allocated
  // by the beat ahead in that same cycle is compared with that beat instead, and the result
  // replaces the stale one for as long as the beat stays at the head.
  logic [CONTEXTS-1:0] hash_same;
  logic [CONTEXTS-1:0] flow_same;
  logic                fix_valid;
  logic [CTX_W-1:0]    fix_ctx;
  logic                fix_hash_same;
  logic                fix_flow_same;
  logic                next_hash_same;
  logic                next_flow_same;

  assign next_hash_same = next_hash == head_hash;
  assign next_flow_same = next_hash_same && next_v6 == head_v6 && next_key == head_key;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_compare
    logic compare_hash;

    assign compare_hash = ctx_hash[c] == next_hash;

    always_ff @(posedge clk) begin
      if (next_load) begin
        hash_same[c] <= compare_hash;
        flow_same[c] <= compare_hash && ctx_v6[c] == next_v6 && ctx_key[c] == next_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_valid <= 1'b0;
    end else if (next_load) begin
      fix_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      fix_ctx       <= alloc_ctx;
      fix_hash_same <= next_hash_same;
      fix_flow_same <= next_flow_same;
    end
  end

  // MATCH
  logic [CONTEXTS-1:0] hash_hit;
  logic [CONTEXTS-1:0] full_hit;
  logic [CONTEXTS-1:0] join_hit;
  logic [CONTEXTS-1:0] free_vec;
  logic [CONTEXTS-1:0] drain_vec;
  logic [CONTEXTS-1:0] expire_vec;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_match
    logic fixed;
    logic closing;

    // a context that completes in this cycle takes no more beats
    assign fixed         = fix_valid && fix_ctx == CTX_W'(c);
    assign closing       = complete_req && complete_ctx == CTX_W'(c);
    assign hash_hit[c]   = state[c] != FREE && (fixed ? fix_hash_same : hash_same[c]);
    assign full_hit[c]   = state[c] != FREE && (fixed ? fix_flow_same : flow_same[c]);
    assign join_hit[c]   = full_hit[c] && state[c] == OPEN && !closing;
    assign free_vec[c]   = state[c] == FREE;
    assign drain_vec[c]  = state[c] == CLOSED && !discard_after[c];
    assign ctx_open[c]   = state[c] == OPEN;
    assign ctx_timed_out[c] = state[c] == CLOSED && status[c] == TIMEOUT;
  end

  logic [CTX_W-1:0] free_idx;
  logic [CTX_W-1:0] hit_idx;
  logic [CTX_W-1:0] expire_idx;

  always_comb begin
    free_idx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (free_vec[c]) begin
        free_idx = CTX_W'(c);
      end
    end
  end

  always_comb begin
    hit_idx = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (join_hit[c]) begin
        hit_idx = hit_idx | CTX_W'(c);
      end
    end
  end

  always_comb begin
    expire_idx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (expire_vec[c]) begin
        expire_idx = CTX_W'(c);
      end
    end
  end

  // BEAT DECISION
  logic do_join;
  logic do_alloc;
  logic do_late;
  logic do_collision;
  logic do_no_context;
  logic hold;
  logic frag_limit;
  logic close_oversize;
  logic accept;
  logic act;
  logic [CTX_W-1:0] target;
  logic [7:0] join_tag;

  logic [CONTEXTS-1:0] full_vec;

  // Windows in flight, a cycle late. The beat taken in the last cycle counts as well, since
  // it is not yet in the aligner's busy flags.
  logic in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= |ctx_busy || beat_load;
    end
  end

  // A window may close its context after later beats were taken, but only once a beat of the
  // final fragment has been taken. A first beat that joins while such windows are in flight is
  // taken speculatively, and its events and those of its later beats are decided at the granule
  // map, where its windows meet the context in order. A beat that would close the context itself
  // (past 2 KB, or the first beat that would get tag 255) waits for those windows instead.
  logic [CONTEXTS-1:0] final_taken;
  logic [CONTEXTS-1:0] close_in_flight;   // a cycle late, like in_flight
  logic [CONTEXTS-1:0] close_wait;
  logic                flight_wait;
  logic                speculative;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_flight
    logic this_load;
    logic this_alloc;
    logic final_next;

    assign this_load  = beat_load && beat_ctx == CTX_W'(c);
    assign this_alloc = alloc && free_idx == CTX_W'(c);
    assign final_next = (final_taken[c] && !this_alloc) || (this_load && head_final);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_taken[c]     <= 1'b0;
        close_in_flight[c] <= 1'b0;
      end else begin
        final_taken[c]     <= final_next;
        close_in_flight[c] <= final_next && (close_busy[c] || this_load);
      end
    end

    assign close_wait[c] = ctx_open[c] && close_in_flight[c] && (head_oversize || (head_first && tag_full[c]));
  end

  // Built from flops only, so a completion in this cycle holds the beat for one more cycle,
  // after which it is dropped as late.
  assign flight_wait = |(full_hit & close_wait);

  // A beat that waits to close its context defers that context's timeout, so that it closes
  // the context as it would have done had it been taken at once.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_expire
    assign expire_vec[c] = state[c] == OPEN && expired[c] && !(head_valid && full_hit[c] && close_wait[c]);
  end
  assign speculative = head_first ? |(full_hit & close_in_flight) : frag_spec[hit_idx];

  assign join_tag = tag_next[hit_idx];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_full
    assign full_vec[c] = tag_full[c];
  end

  always_comb begin
    do_join       = 1'b0;
    do_alloc      = 1'b0;
    do_late       = 1'b0;
    do_collision  = 1'b0;
    do_no_context = 1'b0;
    hold          = 1'b0;
    if (head_first) begin
      if (|full_hit) begin
        do_join = |join_hit;
        do_late = !(|join_hit);
      end else if (|hash_hit) begin
        do_collision = 1'b1;
      end else if (|free_vec) begin
        do_alloc = 1'b1;
      end else if (|drain_vec || in_flight) begin
        // Windows still in flight may complete a datagram, so the beat waits for them
        // before it counts the draining contexts.
        hold = 1'b1;
      end else begin
        do_no_context = 1'b1;
      end
    end else begin
      do_join = |join_hit;
      do_late = !(|join_hit);
    end
  end

  assign frag_limit     = head_first && |(join_hit & full_vec);
  assign close_oversize = (do_join || do_alloc) && !frag_limit && head_oversize;
  assign accept         = (do_join || do_alloc) && !frag_limit && !head_oversize;
  assign act            = head_valid && !hold && !flight_wait && (beat_ready || !accept);
  assign target         = do_alloc ? free_idx : hit_idx;

  assign head_pop   = act;
  assign beat_load  = act && accept;
  assign beat_ctx   = target;
  assign beat_start = head_first ? head_granule : frag_start[hit_idx];
  assign beat_tag   = do_alloc ? 8'd0 : (head_first ? join_tag : frag_tag[hit_idx]);
  assign beat_spec  = speculative;

  assign alloc     = act && do_alloc;
  assign alloc_ctx = free_idx;

  // The map and policy of a new context are cleared a cycle later, still ahead of its first window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    clear_ctx <= alloc_ctx;
  end

  // TIMEOUT PICK
  logic        tick;
  logic [3:0]  prescale;
  logic        timeout_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  assign tick = prescale == 4'hF;

  // A completion or a close by the beat or window on the same context wins over the timeout.
  assign timeout_close = (|expire_vec)
                      && !(complete_req && complete_ctx == expire_idx)
                      && !(act && (close_oversize || frag_limit) && target == expire_idx)
                      && !(limit_req && limit_ctx == expire_idx);

  // CONTEXT STATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic this_alloc;
    logic this_first;
    logic this_close_beat;
    logic this_close_window;
    logic this_complete;
    logic this_timeout;
    logic this_release;
    logic key_clk;
    logic [31:0] hash_q;
    logic        v6_q;
    logic [63:0] key_q;

    assign this_alloc      = alloc && free_idx == CTX_W'(c);
    assign this_first      = act && accept && head_first && target == CTX_W'(c);
    assign this_close_beat = act && (close_oversize || frag_limit) && target == CTX_W'(c);
    assign this_complete   = complete_req && complete_ctx == CTX_W'(c) && state[c] == OPEN;
    assign this_timeout    = timeout_close && expire_idx == CTX_W'(c);
    assign this_release    = !ctx_busy[c]
                          && ((state[c] == CLOSED && readout_over[c]) || (state[c] == DISCARD && expired[c]));

    // a window that meets the slot limit closes the context as the fragment limit does
    assign this_close_window = limit_req && limit_ctx == CTX_W'(c);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[c]         <= FREE;
        status[c]        <= COMPLETE;
        discard_after[c] <= 1'b0;
        readout_taken[c] <= 1'b0;
        readout_over[c]  <= 1'b0;
      end else begin
        if (this_alloc) begin
          state[c]         <= close_oversize ? CLOSED : OPEN;
          status[c]        <= OVERSIZE;
          discard_after[c] <= close_oversize;
          readout_taken[c] <= 1'b0;
          readout_over[c]  <= 1'b0;
        end else if (this_complete) begin
          state[c]  <= CLOSED;
          status[c] <= COMPLETE;
        end else if (this_close_beat) begin
          state[c]         <= CLOSED;
          status[c]        <= frag_limit ? FRAGLIMIT : OVERSIZE;
          discard_after[c] <= 1'b1;
        end else if (this_close_window) begin
          state[c]         <= CLOSED;
          status[c]        <= FRAGLIMIT;
          discard_after[c] <= 1'b1;
        end else if (this_timeout) begin
          state[c]  <= CLOSED;
          status[c] <= TIMEOUT;
        end else if (this_release) begin
          state[c] <= (state[c] == CLOSED && discard_after[c]) ? DISCARD : FREE;
        end
        if (readout_start && readout_select == CTX_W'(c)) begin
          readout_taken[c] <= 1'b1;
        end
        if (readout_done && readout_ctx == CTX_W'(c)) begin
          readout_over[c] <= 1'b1;
        end
      end
    end

    // fragment tags and start
    always_ff @(posedge clk) begin
      if (this_alloc) begin
        tag_next[c] <= 8'd1;
        tag_full[c] <= 1'b0;
      end else if (this_first) begin
        tag_next[c] <= tag_next[c] + 8'd1;
        tag_full[c] <= tag_next[c] == 8'hFE;
      end
      if (this_first) begin
        frag_start[c] <= head_granule;
        frag_tag[c]   <= beat_tag;
        frag_spec[c]  <= beat_spec;
      end
      if (this_complete) begin
        length[c]   <= complete_length;
        last_row[c] <= 5'((complete_length - 12'd1) >> 6);
      end
    end

    // lifetime timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer[c]   <= '0;
        expired[c] <= 1'b0;
      end else if (this_alloc) begin
        timer[c]   <= cfg_timeout;
        expired[c] <= 1'b0;
      end else if (tick && timer[c] != 16'd0) begin
        timer[c] <= timer[c] - 16'd1;
        if (timer[c] == 16'd1) begin
          expired[c] <= 1'b1;
        end
      end
    end

    // flow identity
    clock_gate u_key_gate (
      .clk         (clk),
      .enable      (this_alloc),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      hash_q <= head_hash;
      v6_q   <= head_v6;
      key_q  <= head_key;
    end

    assign ctx_hash[c] = hash_q;
    assign ctx_v6[c]   = v6_q;
    assign ctx_key[c]  = key_q;

    assign readout_short[c] = status[c] != COMPLETE || last_row[c][4:2] == 3'd0;
    assign readout_ready[c] = state[c] == CLOSED && !readout_taken[c] && (status[c] != COMPLETE || !ctx_busy[c]);
  end

  // READOUT AND LOOKUP VIEWS
  assign readout_status = status[readout_select];
  assign readout_length = (status[readout_select] == COMPLETE) ? length[readout_select] : 12'd0;
  assign readout_last_row = (status[readout_select] == COMPLETE) ? last_row[readout_select] : 5'd0;
  assign readout_hash   = ctx_hash[readout_select];
  assign lookup_key     = ctx_key[lookup_ctx];
  assign lookup_v6      = ctx_v6[lookup_ctx];

  // EVENTS
  assign evt_fragment   = act && head_first && (do_alloc || (do_join && !frag_limit && !speculative));
  assign evt_collision  = head_valid && do_collision;
  assign evt_no_context = head_valid && do_no_context;
  assign evt_late       = head_valid && do_late && !flight_wait;
  assign evt_oversize   = act && close_oversize;
  assign evt_timeout    = timeout_close;
  assign evt_frag_limit = act && frag_limit;

endmodule
