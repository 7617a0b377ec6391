// Granule presence map and partial granule slots per context, window issue and completion check.
module granule_map #(
  parameter int CONTEXTS = 8,
  parameter int SLOTS = 4,
  localparam int CTX_W = $clog2(CONTEXTS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                clear,
  input  logic [CTX_W-1:0]    clear_ctx,
  input  logic [CONTEXTS-1:0] ctx_open,
  input  logic [CONTEXTS-1:0] ctx_timed_out,
  input  logic [CONTEXTS-1:0] policy_known,
  input  logic [CONTEXTS-1:0] policy_single,
  input  logic [CONTEXTS-1:0] policy_right,
  output logic                policy_req,
  output logic [CTX_W-1:0]    policy_req_ctx,

  input  logic                win_valid,
  output logic                win_take,
  input  logic [CTX_W-1:0]    win_ctx,
  input  logic [CONTEXTS-1:0] win_ctx_hot,   // win_ctx one-hot, from registers of its own
  input  logic [5:0]          win_index,
  input  logic [5:0]          win_index_gray,   // Gray copy of win_index for the slot lookup
  input  logic [3:0]          win_mask,
  input  logic [7:0]          win_start,
  input  logic                win_first,
  input  logic                win_head,
  input  logic                win_last,
  input  logic                win_final,
  input  logic                win_spec,
  input  logic [11:0]         win_end,

  input  logic                issue_ready,
  output logic                issue_load,
  output logic [3:0]          issue_present,
  output logic                issue_prev_whole,
  output logic                issue_prev_second,
  output logic [7:0]          issue_prev_tag,
  output logic [SLOTS-1:0]        issue_slot_update,
  output logic [SLOTS-1:0]        issue_slot_hit,
  output logic [SLOTS-1:0][1:0]   issue_slot_position,
  output logic [SLOTS-1:0][2:0]   issue_slot_present,
  output logic [SLOTS-1:0][2:0]   issue_slot_owned,
  output logic [SLOTS-1:0][2:0]   issue_slot_split,
  output logic [SLOTS-1:0][2:0]   issue_slot_last,
  output logic [SLOTS-1:0]        issue_slot_before,
  output logic [SLOTS-1:0]        issue_slot_third_before,
  output logic                issue_partial,
  output logic [1:0]          issue_partial_position,
  output logic [2:0]          issue_partial_last,

  input  logic [SLOTS-1:0]        slot_write,
  input  logic [CTX_W-1:0]        slot_write_ctx,
  input  logic [SLOTS-1:0]        slot_take,
  input  logic                    slot_single,
  input  logic                    slot_right,
  input  logic [SLOTS-1:0][2:0]   slot_last,
  input  logic [15:0]             slot_record,
  input  logic [15:0]             slot_owner,

  output logic                complete_req,
  output logic [CTX_W-1:0]    complete_ctx,
  output logic [11:0]         complete_length,

  output logic                limit_req,
  output logic [CTX_W-1:0]    limit_ctx,
  output logic [CONTEXTS-1:0] check_ctx_busy,
  output logic [CONTEXTS-1:0] settle_ctx_busy,

  output logic                evt_fragment,
  output logic                evt_overlap,
  output logic                evt_late
);

  // A granule's map bit says that all eight of its bytes are present. A slot describes a
  // granule that is partly present (bytes 0 to P), or that has several owners: bytes 0 to Q
  // belong to the record's owner. Under BSD and Linux the slot keeps the tag of the owner
  // of byte P. Under BSD-right bytes Q + 1 to S belong to a second owner and bytes S + 1 to
  // P to a third, and the slot keeps the start granules of the record's owner and of both.
  // P, Q and S are byte indices, so 7 means the whole granule.
  logic [255:0] present      [CONTEXTS];
  logic         final_seen   [CONTEXTS];
  logic [11:0]  length       [CONTEXTS];
  logic         limit_closed [CONTEXTS];

  logic         slot_valid   [CONTEXTS][SLOTS];
  logic         slot_pending [CONTEXTS][SLOTS];
  logic [7:0]   slot_granule [CONTEXTS][SLOTS];
  logic [2:0]   slot_present [CONTEXTS][SLOTS];
  logic [2:0]   slot_owned   [CONTEXTS][SLOTS];
  logic [2:0]   slot_split   [CONTEXTS][SLOTS];
  logic [7:0]   slot_first   [CONTEXTS][SLOTS];   // record owner's start, BSD-right
  logic [7:0]   slot_start   [CONTEXTS][SLOTS];   // second owner's start, BSD-right
  logic [7:0]   slot_tag     [CONTEXTS][SLOTS];   // last byte's owner tag, or third owner's start

  // PENDING MAP UPDATE
  // A window's granules are written to the map in the cycle after its issue, from registers,
  // so that the issue decision reaches no map register. The lookups below add the pending
  // granules to the map's row. The update of a context that is cleared in the cycle of the
  // issue is dropped, as the clear would have removed it.
  logic                upd_valid;
  logic [CONTEXTS-1:0] upd_hot;
  logic [5:0]          upd_index;
  logic [3:0]          upd_mask;
  logic [255:0]        upd_bits;

  // WINDOW LOOKUP
  logic [255:0] row;
  logic [3:0]   row_window;
  logic         row_before;
  logic         check_busy;
  logic         open;
  logic         upd_same;

  always_comb begin
    row = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      row |= win_ctx_hot[c] ? present[c] : 256'd0;
    end
  end

  assign open     = ctx_open[win_ctx];
  assign upd_same = upd_valid && |(upd_hot & win_ctx_hot);

  assign row_window = row[4*win_index +: 4] | ((upd_same && upd_index == win_index) ? upd_mask : 4'b0000);
  assign row_before = (win_index != 6'd0)
                    ? (row[4*win_index - 1] || (upd_same && upd_index == win_index - 6'd1 && upd_mask[3]))
                    : 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && win_valid) begin
      assert (win_ctx_hot == CONTEXTS'(1) << win_ctx);
      assert (win_index_gray == (win_index ^ (win_index >> 1)));
    end
  end

  // The granule before the fragment start, read only on its first window.
  logic [7:0] before_start;

  assign before_start     = win_start - 8'd1;
  assign issue_prev_whole = (win_start[1:0] != 2'd0) ? row_window[win_start[1:0] - 2'd1] : row_before;

  // A final fragment ends inside its last granule.
  logic       partial;
  logic [1:0] partial_position;
  logic [2:0] partial_last;

  assign partial          = win_last && win_final && win_end[2:0] != 3'd0;
  assign partial_position = win_end[4:3];
  assign partial_last     = win_end[2:0] - 3'd1;

  assign issue_partial          = partial;
  assign issue_partial_position = partial_position;
  assign issue_partial_last     = partial_last;

  // Policy of the window's context. Under first and last no later decision reads who owns a
  // present byte, so their slots keep one owner. Under BSD and Linux a window always takes
  // the bytes past the record owner's, and under BSD-right the bytes of each owner that
  // started at or before it.
  logic known;
  logic single;
  logic right;

  assign known  = policy_known[win_ctx];
  assign single = policy_single[win_ctx];
  assign right  = policy_right[win_ctx];

  // SLOT LOOKUP
  logic             slot_staged;
  logic             slot_checked;
  logic [SLOTS-1:0] in_window;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] hit_partial;
  logic [SLOTS-1:0] at_before;
  logic [SLOTS-1:0] busy_slot;
  logic [SLOTS-1:0] limit_slot;
  logic [SLOTS-1:0] valid_all;
  logic [3:0]       slot_map;

  for (genvar i = 0; i < SLOTS; i++) begin : g_lookup
    logic       valid;
    logic [7:0] granule;
    logic [3:0] present_count;
    logic [3:0] owned_count;
    logic [3:0] split_count;
    logic [3:0] end_count;
    logic       first_before;
    logic       second_before;
    logic       third_before;

    assign valid         = slot_valid[win_ctx][i];
    assign granule       = slot_granule[win_ctx][i];
    assign present_count = 4'(slot_present[win_ctx][i]) + 4'd1;
    assign owned_count   = 4'(slot_owned[win_ctx][i]) + 4'd1;
    assign split_count   = 4'(slot_split[win_ctx][i]) + 4'd1;
    assign first_before  = slot_first[win_ctx][i] <= win_start;
    assign second_before = slot_start[win_ctx][i] <= win_start;
    assign third_before  = slot_tag[win_ctx][i] <= win_start;

    // The compares are made for every context and selected by the one-hot context, which
    // keeps the context select after them on the way to the issue enables.
    logic [CONTEXTS-1:0] window_each;
    logic [CONTEXTS-1:0] before_each;

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_each
      logic [5:0] window_gray;

      assign window_gray    = slot_granule[c][i][7:2] ^ (slot_granule[c][i][7:2] >> 1);
      assign window_each[c] = slot_valid[c][i] && window_gray == win_index_gray;
      assign before_each[c] = slot_valid[c][i] && slot_granule[c][i] == before_start;
    end

    assign valid_all[i]   = valid;
    assign in_window[i]   = |(window_each & win_ctx_hot);
    assign hit[i]         = in_window[i] && win_mask[granule[1:0]];
    assign hit_partial[i] = hit[i] && partial && granule[1:0] == partial_position;
    assign at_before[i]   = |(before_each & win_ctx_hot) && win_first && win_start != 8'd0;
    assign busy_slot[i]   = slot_pending[win_ctx][i] && (hit[i] || at_before[i]);
    assign end_count      = hit_partial[i] ? 4'(partial_last) + 4'd1 : 4'd8;

    // BSD-RIGHT OWNER COUNT
    // Owners' starts never rise from byte 0 up, so the window takes the bytes from the first
    // owner that started at or before it to its end. The owners before that run, the
    // window and the owners past its end must number three at most. The compares are
    // registered in the slot check's first cycle and counted in its second.
    logic       has_second;
    logic       has_third;
    logic [7:0] after_start;
    logic       after_same;

    assign has_second = owned_count < split_count;
    assign has_third  = split_count < present_count;

    always_comb begin
      if (end_count < owned_count) begin
        after_start = slot_first[win_ctx][i];
      end else if (has_second && end_count < split_count) begin
        after_start = slot_start[win_ctx][i];
      end else begin
        after_start = slot_tag[win_ctx][i];
      end
    end

    // Owners with one start count as one, since no decision reads a tag here, so the run
    // just past the window's end joins the window's own when its owner started with it.
    assign after_same = after_start == win_start;

    logic       staged_hit;
    logic [3:0] staged_present;
    logic [3:0] staged_owned;
    logic [3:0] staged_split;
    logic [3:0] staged_end;
    logic [2:0] staged_before;
    logic       staged_same;

    always_ff @(posedge clk) begin
      if (!slot_staged && !slot_checked) begin
        staged_hit     <= hit[i] && right;
        staged_present <= present_count;
        staged_owned   <= owned_count;
        staged_split   <= split_count;
        staged_end     <= end_count;
        staged_before  <= {third_before, second_before, first_before};
        staged_same    <= after_same;
      end
    end

    logic       staged_second;
    logic       staged_third;
    logic [3:0] taken_from;
    logic [1:0] kept_before;
    logic [1:0] kept_after;
    logic       joined;

    assign staged_second = staged_owned < staged_split;
    assign staged_third  = staged_split < staged_present;

    always_comb begin
      if (staged_before[0]) begin
        taken_from  = 4'd0;
        kept_before = 2'd0;
      end else if (staged_second && staged_before[1]) begin
        taken_from  = staged_owned;
        kept_before = 2'd1;
      end else if (staged_third && staged_before[2]) begin
        taken_from  = staged_split;
        kept_before = 2'd2;
      end else begin
        taken_from  = staged_present;
        kept_before = 2'd1 + 2'(staged_second) + 2'(staged_third);
      end
    end

    assign kept_after = 2'(staged_end < staged_owned) + 2'(staged_second && staged_end < staged_split)
                      + 2'(staged_third && staged_end < staged_present);
    assign joined     = kept_after != 2'd0 && staged_same;

    assign limit_slot[i] = staged_hit && staged_end > taken_from
                        && 3'(kept_before) + 3'(kept_after) - 3'(joined) > 3'd2;

    assign issue_slot_present[i]      = slot_present[win_ctx][i];
    assign issue_slot_owned[i]        = slot_owned[win_ctx][i];
    assign issue_slot_split[i]        = slot_split[win_ctx][i];
    assign issue_slot_before[i]       = second_before;
    assign issue_slot_third_before[i] = third_before;
  end

  // A granule with a slot holds bytes even where its map bit is 0, so its records and
  // payload word are read and kept also when the window does not cover it.
  always_comb begin
    slot_map = 4'b0000;
    for (int i = 0; i < SLOTS; i++) begin
      if (in_window[i]) begin
        slot_map[slot_granule[win_ctx][i][1:0]] = 1'b1;
      end
    end
  end

  logic [7:0] prev_tag;

  always_comb begin
    prev_tag = 8'd0;
    for (int i = 0; i < SLOTS; i++) begin
      prev_tag |= at_before[i] ? slot_tag[win_ctx][i] : 8'd0;
    end
  end

  assign issue_present     = row_window | slot_map;
  assign issue_prev_second = |at_before;
  assign issue_prev_tag    = prev_tag;

  // A partial granule without a slot takes a free one. With every slot taken, a window that
  // ends inside a whole granule goes on without one under first and last, and otherwise
  // meets the limit, so it waits for its policy.
  logic             need_slot;
  logic             slots_full;
  logic             whole_end;
  logic [SLOTS-1:0] alloc_slot;
  logic             policy_wait;
  logic             decide_wait;
  logic             decide_limit;

  assign need_slot  = partial && !(|hit_partial);
  assign slots_full = &valid_all;
  assign whole_end  = row_window[partial_position];

  always_comb begin
    alloc_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!valid_all[i]) begin
        alloc_slot = '0;
        alloc_slot[i] = need_slot;
      end
    end
  end

  logic any_pending;

  always_comb begin
    any_pending = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      any_pending |= slot_pending[win_ctx][i];
    end
  end

  assign policy_wait  = need_slot && slots_full && whole_end && !known;
  // A new slot is taken without waiting while one is free, since a slot that settles can
  // only become free. With every slot taken, the window waits for them to settle.
  assign decide_wait  = |busy_slot || (need_slot && slots_full && any_pending) || policy_wait;
  assign decide_limit = need_slot && slots_full && !(whole_end && single);

  // The walk request is registered to keep the slot lookup off the walker's inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      policy_req <= 1'b0;
    end else begin
      policy_req <= win_valid && policy_wait;
    end
  end

  always_ff @(posedge clk) begin
    policy_req_ctx <= win_ctx;
  end

  // SLOT CHECK
  // A window that meets a slot, or ends inside a granule of a context that holds one,
  // spends two cycles here and issues with the slot decision from flops, which keeps the
  // slot lookup out of the issue enables. The first cycle registers the lookup, the second
  // the limit. The decision stays true meanwhile, since it is taken only when no slot that
  // it reads is pending. A context without slots gives slot 0 straight away, as at the end
  // of an ordinary datagram.
  logic             any_slot;
  logic             fresh_slot;
  logic             touch;
  logic             staged_limit;
  logic             checked_limit;
  logic [SLOTS-1:0] checked_hit;
  logic [SLOTS-1:0] checked_alloc;
  logic [SLOTS-1:0] take_slot;
  logic             slot_wait;
  logic             limit;

  assign any_slot   = |valid_all;
  assign fresh_slot = partial && !any_slot;
  assign touch      = (partial && any_slot) || |in_window || |at_before;
  assign slot_wait  = touch && !slot_checked;
  assign limit      = slot_checked && checked_limit;
  assign take_slot  = slot_checked ? checked_alloc : SLOTS'(fresh_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_staged  <= 1'b0;
      slot_checked <= 1'b0;
    end else if (win_take) begin
      slot_staged  <= 1'b0;
      slot_checked <= 1'b0;
    end else if (slot_staged) begin
      slot_staged  <= 1'b0;
      slot_checked <= 1'b1;
    end else if (win_valid && touch && !decide_wait && !slot_checked) begin
      slot_staged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_staged && !slot_checked) begin
      staged_limit  <= decide_limit;
      checked_hit   <= hit;
      checked_alloc <= alloc_slot;
    end
    if (slot_staged) begin
      checked_limit <= staged_limit || |limit_slot;
    end
  end

  assign issue_slot_hit    = slot_checked ? checked_hit : '0;
  assign issue_slot_update = issue_slot_hit | take_slot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_issue_slot
    assign issue_slot_position[i] = take_slot[i] ? partial_position : slot_granule[win_ctx][i][1:0];
    assign issue_slot_last[i]     = (take_slot[i] || hit_partial[i]) ? partial_last : 3'd7;
  end

  // WINDOW ISSUE
  // A window waits while a completion check of its own context is in flight, so none slips
  // into a context that is closing, and while a window ahead of it will still change a slot
  // that it reads. Windows of other contexts pass. A window that meets the slot limit closes
  // its context and writes nothing.
  logic go_ahead;

  assign go_ahead    = win_valid && !check_busy && !slot_wait && open;
  assign win_take    = win_valid && !check_busy && (!open || (!slot_wait && (limit || issue_ready)));
  assign issue_load  = go_ahead && !limit && issue_ready;
  assign limit_req   = go_ahead && limit;
  assign limit_ctx   = win_ctx;

  // The overlap event is registered, since the lookup behind it is the lane's deepest logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_overlap <= 1'b0;
    end else begin
      evt_overlap <= (issue_load || limit_req) && |(win_mask & issue_present);
    end
  end

  // The beats taken behind a window that met the limit are dropped here, one late event for
  // each, as if they had come after the close. So are the beats that the context table took
  // speculatively when the windows ahead closed the context. A speculative fragment counts its
  // fragment here, at its first window, when the context is still open or closed only by its
  // timeout, since the beats were taken before the timeout.
  logic timed_out;

  assign timed_out    = ctx_timed_out[win_ctx];
  assign evt_late     = win_valid && !check_busy && !open && win_head
                     && ((win_spec && !timed_out) || (!win_first && limit_closed[win_ctx]));
  assign evt_fragment = win_spec && win_first
                     && (issue_load || limit_req || (win_valid && !check_busy && !open && timed_out));

  // MAP UPDATE
  // The granule where a final fragment ends becomes whole only when it was whole already.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= issue_load && !(clear && clear_ctx == win_ctx);
    end
  end

  always_ff @(posedge clk) begin
    upd_hot   <= win_ctx_hot;
    upd_index <= win_index;
    upd_mask  <= win_mask & ~(partial ? 4'b0001 << partial_position : 4'b0000);
  end

  for (genvar i = 0; i < 256; i++) begin : g_set
    assign upd_bits[i] = upd_index == 6'(i / 4) && upd_mask[i % 4];
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic this_clear;
    logic this_update;
    logic this_issue;
    logic map_clk;
    logic [255:0] map_q;

    assign this_clear  = clear && clear_ctx == CTX_W'(c);
    assign this_update = upd_valid && upd_hot[c];
    assign this_issue  = issue_load && win_ctx == CTX_W'(c);

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (this_clear || this_update),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map_q <= this_clear ? 256'd0 : (map_q | upd_bits);
    end

    assign present[c] = map_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        final_seen[c]   <= 1'b0;
        limit_closed[c] <= 1'b0;
      end else if (this_clear) begin
        final_seen[c]   <= 1'b0;
        limit_closed[c] <= 1'b0;
      end else begin
        if (this_issue && win_last && win_final) begin
          final_seen[c] <= 1'b1;
        end
        if (limit_req && win_ctx == CTX_W'(c)) begin
          limit_closed[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (this_issue && win_last && win_final) begin
        length[c] <= win_end;
      end
    end
  end

  // SLOT UPDATE
  // A slot is taken at the issue of the window that ends inside its granule and is settled
  // three cycles after that window's decision, which tells whether the record's owner kept
  // or lost its bytes. It is freed once the granule is whole with one owner. The settle
  // registers the slot's old state, selected by context, then its runs of owners, and then
  // packs them, so that the context select, the runs and the packing fall in different
  // cycles. Counts below are of bytes, 0 to 8.
  logic [SLOTS-1:0]      settle_write;
  logic [CTX_W-1:0]      settle_ctx;
  logic [SLOTS-1:0]      settle_take;
  logic                  settle_single;
  logic                  settle_right;
  logic [SLOTS-1:0][2:0] settle_last;
  logic [15:0]           settle_record;
  logic [15:0]           settle_owner;
  logic [2:0]            settle_present [SLOTS];
  logic [2:0]            settle_owned   [SLOTS];
  logic [2:0]            settle_split   [SLOTS];
  logic [7:0]            settle_first   [SLOTS];
  logic [7:0]            settle_start   [SLOTS];
  logic [7:0]            settle_tag     [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_write <= '0;
    end else begin
      settle_write <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (|slot_write) begin
      settle_ctx    <= slot_write_ctx;
      settle_take   <= slot_take;
      settle_single <= slot_single;
      settle_right  <= slot_right;
      settle_last   <= slot_last;
      settle_record <= slot_record;
      settle_owner  <= slot_owner;
      for (int i = 0; i < SLOTS; i++) begin
        settle_present[i] <= slot_present[slot_write_ctx][i];
        settle_owned[i]   <= slot_owned[slot_write_ctx][i];
        settle_split[i]   <= slot_split[slot_write_ctx][i];
        settle_first[i]   <= slot_first[slot_write_ctx][i];
        settle_start[i]   <= slot_start[slot_write_ctx][i];
        settle_tag[i]     <= slot_tag[slot_write_ctx][i];
      end
    end
  end

  logic [SLOTS-1:0] packed_write;
  logic [CTX_W-1:0] packed_ctx;
  logic             packed_single;
  logic             packed_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_write <= '0;
    end else begin
      packed_write <= settle_write;
    end
  end

  always_ff @(posedge clk) begin
    if (|settle_write) begin
      packed_ctx    <= settle_ctx;
      packed_single <= settle_single;
      packed_right  <= settle_right;
    end
  end

  logic [2:0] new_present [SLOTS];
  logic [2:0] new_owned   [SLOTS];
  logic [2:0] new_split   [SLOTS];
  logic [7:0] new_first   [SLOTS];
  logic [7:0] new_start   [SLOTS];
  logic [7:0] new_tag     [SLOTS];
  logic [SLOTS-1:0] new_valid;

  for (genvar i = 0; i < SLOTS; i++) begin : g_settle
    logic [3:0] present_count;
    logic [3:0] owned_count;
    logic [3:0] split_count;
    logic [3:0] end_count;
    logic [3:0] total;
    logic [7:0] old_first;
    logic [7:0] old_start;
    logic [7:0] old_tag;
    logic [7:0] owner_start;
    logic [7:0] owner_tag;

    assign present_count = 4'(settle_present[i]) + 4'd1;
    assign owned_count   = 4'(settle_owned[i]) + 4'd1;
    assign split_count   = 4'(settle_split[i]) + 4'd1;
    assign end_count     = 4'(settle_last[i]) + 4'd1;
    assign total         = (end_count > present_count) ? end_count : present_count;
    assign old_start     = settle_start[i];
    assign old_tag       = settle_tag[i];
    assign {owner_start, owner_tag} = settle_owner;

    // Only the granule where a final fragment ends can keep part of its old record, and the
    // write stage passes that record. It also names the record's owner of a slot just taken
    // on a whole granule.
    assign old_first = (settle_last[i] != 3'd7) ? settle_record[15:8] : settle_first[i];

    // BSD and Linux: the new fragment's bytes end at the end count, after its own start
    // or after the record's bytes that it left. The owner of the last byte changes only
    // when the fragment reaches it.
    logic [3:0] shared_owned;
    logic [7:0] shared_tag;

    always_comb begin
      shared_owned = owned_count;
      shared_tag   = old_tag;
      if (settle_take[i]) begin
        shared_owned = end_count;
        if (end_count >= present_count) begin
          shared_owned = total;
        end else if (owned_count == present_count) begin
          shared_tag = settle_record[7:0];
        end
      end else if (end_count > owned_count && end_count >= present_count) begin
        shared_tag = owner_tag;
      end
    end

    // BSD-right: up to three runs of bytes with one start each: those before the window's
    // run, the window's own, and those after it.
    logic       has_second;
    logic       has_third;
    logic       second_taken;
    logic       third_taken;
    logic [3:0] taken_from;
    logic       takes;

    assign has_second   = owned_count < split_count;
    assign has_third    = split_count < present_count;
    assign second_taken = old_start <= owner_start;
    assign third_taken  = old_tag <= owner_start;

    always_comb begin
      if (settle_take[i]) begin
        taken_from = 4'd0;
      end else if (has_second && second_taken) begin
        taken_from = owned_count;
      end else if (has_third && third_taken) begin
        taken_from = split_count;
      end else begin
        taken_from = present_count;
      end
    end

    assign takes = end_count > taken_from;

    // runs in byte order: kept before (0 to 2), the window (3), kept after (4 to 6)
    logic [3:0] list_end   [7];
    logic [7:0] list_start [7];
    logic [6:0] list_valid;
    logic       joined;

    assign list_end[0]   = owned_count;
    assign list_start[0] = old_first;
    assign list_end[1]   = split_count;
    assign list_start[1] = old_start;
    assign list_end[2]   = present_count;
    assign list_start[2] = old_tag;
    assign list_start[3] = owner_start;
    assign list_end[4]   = owned_count;
    assign list_start[4] = old_first;
    assign list_end[5]   = split_count;
    assign list_start[5] = old_start;
    assign list_end[6]   = present_count;
    assign list_start[6] = old_tag;

    // Owners with one start count as one, since no decision reads a tag here, so a run just
    // past the window's end whose owner started with it joins the window's run.
    logic [2:0] after_valid;
    logic [2:0] after_first;

    assign after_valid[0] = takes && end_count < owned_count;
    assign after_valid[1] = takes && end_count < split_count && has_second;
    assign after_valid[2] = takes && end_count < present_count && has_third;
    assign after_first    = after_valid & ~{after_valid[1:0], 1'b0} & ~{after_valid[0], 2'b00};
    assign joined         = (after_first[0] && old_first == owner_start)
                         || (after_first[1] && old_start == owner_start)
                         || (after_first[2] && old_tag == owner_start);

    always_comb begin
      if (!takes) begin
        list_valid = {4'b0000, has_third, has_second, 1'b1};
      end else begin
        list_valid[0] = taken_from != 4'd0;
        list_valid[1] = taken_from > owned_count && has_second;
        list_valid[2] = taken_from > split_count && has_third;
        list_valid[3] = 1'b1;
        list_valid[6:4] = after_valid & ~(joined ? after_first : 3'b000);
      end
    end

    always_comb begin
      list_end[3] = end_count;
      if (joined) begin
        list_end[3] = after_first[0] ? owned_count : (after_first[1] ? split_count : present_count);
      end
    end

    // The runs are registered here, and packed and written in the next cycle.
    logic [3:0] packed_end   [7];
    logic [7:0] packed_start [7];
    logic [6:0] packed_valid;
    logic [3:0] packed_total;
    logic [3:0] packed_shared;
    logic [7:0] packed_tag;

    always_ff @(posedge clk) begin
      if (|settle_write) begin
        for (int r = 0; r < 7; r++) begin
          packed_end[r]   <= list_end[r];
          packed_start[r] <= list_start[r];
        end
        packed_valid  <= list_valid;
        packed_total  <= total;
        packed_shared <= shared_owned;
        packed_tag    <= shared_tag;
      end
    end

    // Pack the first three runs. The slot check closed the context of a window that would
    // leave a fourth.
    logic [3:0] right_end   [3];
    logic [7:0] right_start [3];
    logic [2:0] right_valid;
    logic [2:0] run_count;

    always_comb begin
      int count;
      count = 0;
      right_valid = 3'b000;
      for (int r = 0; r < 3; r++) begin
        right_end[r]   = packed_total;
        right_start[r] = 8'd0;
      end
      for (int r = 0; r < 7; r++) begin
        if (packed_valid[r]) begin
          if (count < 3) begin
            right_end[count]   = packed_end[r];
            right_start[count] = packed_start[r];
            right_valid[count] = 1'b1;
          end
          count++;
        end
      end
      run_count = 3'(count);
    end

    always_ff @(posedge clk) begin
      if (rst_n && packed_write[i] && packed_right && !packed_single) begin
        assert (run_count <= 3'd3);
      end
    end

    // new state: the window's start, the old second and third starts and the tags come
    // from the run list, whose entries 3, 5 and 6 hold them
    always_comb begin
      logic [3:0] owned_next;
      logic [3:0] split_next;

      if (packed_single) begin
        owned_next   = packed_total;
        split_next   = packed_total;
        new_first[i] = packed_start[3];
        new_start[i] = packed_start[5];
        new_tag[i]   = packed_start[6];
      end else if (packed_right) begin
        owned_next   = right_end[0];
        split_next   = right_valid[2] ? right_end[1] : packed_total;
        new_first[i] = right_start[0];
        new_start[i] = right_start[1];
        new_tag[i]   = right_start[2];
      end else begin
        owned_next   = packed_shared;
        split_next   = packed_total;
        new_first[i] = packed_start[3];
        new_start[i] = packed_start[5];
        new_tag[i]   = packed_tag;
      end
      new_present[i] = 3'(packed_total - 4'd1);
      new_owned[i]   = 3'(owned_next - 4'd1);
      new_split[i]   = 3'(split_next - 4'd1);
      new_valid[i]   = !(packed_total == 4'd8 && owned_next == 4'd8);
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot_ctx
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic this_clear;
      logic this_alloc;
      logic this_hit;
      logic this_settle;
      logic granule_clk;
      logic state_clk;
      logic owner_clk;

      assign this_clear  = clear && clear_ctx == CTX_W'(c);
      assign this_alloc  = issue_load && win_ctx == CTX_W'(c) && take_slot[i];
      assign this_hit    = issue_load && win_ctx == CTX_W'(c) && slot_checked && checked_hit[i];
      assign this_settle = packed_write[i] && packed_ctx == CTX_W'(c);

      logic       valid_q;
      logic       pending_q;
      logic [7:0] granule_q;
      logic [2:0] present_q;
      logic [2:0] owned_q;
      logic [2:0] split_q;
      logic [7:0] first_q;
      logic [7:0] start_q;
      logic [7:0] tag_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q   <= 1'b0;
          pending_q <= 1'b0;
        end else if (this_clear) begin
          valid_q   <= 1'b0;
          pending_q <= 1'b0;
        end else if (this_alloc || this_hit) begin
          valid_q   <= 1'b1;
          pending_q <= 1'b1;
        end else if (this_settle) begin
          valid_q   <= new_valid[i];
          pending_q <= 1'b0;
        end
      end

      // As for the map, the gates open for a window that would take the slot and the issue
      // selects the data.
      logic this_offer;

      assign this_offer = win_valid && win_ctx == CTX_W'(c) && take_slot[i];

      clock_gate u_granule_gate (
        .clk         (clk),
        .enable      (this_offer),
        .test_enable (scan_en),
        .gated_clk   (granule_clk)
      );

      clock_gate u_state_gate (
        .clk         (clk),
        .enable      (this_offer || this_settle),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      clock_gate u_owner_gate (
        .clk         (clk),
        .enable      (this_settle),
        .test_enable (scan_en),
        .gated_clk   (owner_clk)
      );

      always_ff @(posedge granule_clk) begin
        if (this_alloc) begin
          granule_q <= {win_index, partial_position};
        end
      end

      // Settling and taking a slot never fall in one cycle, so the early settle strobe
      // selects the data. A granule that was absent is the window's alone, and one that was
      // whole keeps its record's owner on all eight bytes until the decision settles it.
      always_ff @(posedge state_clk) begin
        if (this_settle) begin
          present_q <= new_present[i];
          owned_q   <= new_owned[i];
          split_q   <= new_split[i];
          first_q   <= new_first[i];
        end else if (this_alloc) begin
          present_q <= row_window[partial_position] ? 3'd7 : partial_last;
          owned_q   <= row_window[partial_position] ? 3'd7 : partial_last;
          split_q   <= row_window[partial_position] ? 3'd7 : partial_last;
          first_q   <= win_start;
        end
      end

      always_ff @(posedge owner_clk) begin
        start_q <= new_start[i];
        tag_q   <= new_tag[i];
      end

      assign slot_valid[c][i]   = valid_q;
      assign slot_pending[c][i] = pending_q;
      assign slot_granule[c][i] = granule_q;
      assign slot_present[c][i] = present_q;
      assign slot_owned[c][i]   = owned_q;
      assign slot_split[c][i]   = split_q;
      assign slot_first[c][i]   = first_q;
      assign slot_start[c][i]   = start_q;
      assign slot_tag[c][i]     = tag_q;
    end
  end

  // COMPLETION CHECK
  // The granule that holds the last byte is not checked: the final fragment that set the
  // length holds every byte of it below the length. The checked window's own granules are
  // still pending then, so they are added to the row. The row is selected by one-hot flags
  // and the length is taken at the issue, so no context number drives the check's selects.
  logic                check_valid;
  logic [CTX_W-1:0]    check_ctx;
  logic [CONTEXTS-1:0] check_hot;
  logic                result_valid;
  logic [15:0]         group_full;
  logic [255:0]        check_row;
  logic [11:0]         check_length;
  logic [8:0]          granules;
  logic [255:0]        needed;

  always_comb begin
    check_row = upd_valid ? upd_bits : 256'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      check_row |= check_hot[c] ? present[c] : 256'd0;
    end
  end

  assign granules = 9'(check_length >> 3);

  for (genvar i = 0; i < 256; i++) begin : g_need
    assign needed[i] = 9'(i) < granules;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      check_valid  <= issue_load && win_last && (win_final || final_seen[win_ctx]);
      result_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      check_ctx    <= win_ctx;
      check_hot    <= win_ctx_hot;
      check_length <= (win_last && win_final) ? win_end : length[win_ctx];
    end
    if (check_valid) begin
      complete_ctx    <= check_ctx;
      complete_length <= check_length;
    end
  end

  // The check is split into sixteen groups so that the final AND falls in the next cycle.
  for (genvar i = 0; i < 16; i++) begin : g_group
    always_ff @(posedge clk) begin
      if (check_valid) begin
        group_full[i] <= &(check_row[16*i +: 16] | ~needed[16*i +: 16]);
      end
    end
  end

  assign check_busy   = (check_valid && check_ctx == win_ctx) || (result_valid && complete_ctx == win_ctx);
  assign complete_req = result_valid && &group_full;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_check_busy
    assign check_ctx_busy[c] = (check_valid && check_ctx == CTX_W'(c)) || (result_valid && complete_ctx == CTX_W'(c));
  end

  // A context is not freed while a slot of it still settles, so that no settle writes into
  // the next datagram's slots.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_settle_busy
    assign settle_ctx_busy[c] = (|settle_write && settle_ctx == CTX_W'(c)) || (|packed_write && packed_ctx == CTX_W'(c));
  end

endmodule
