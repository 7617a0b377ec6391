// Granule presence map and partial granule slots per context, window issue and completion check.
module granule_map #(
  parameter int CONTEXTS = 8,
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
  output logic [1:0]          issue_slot_update,
  output logic [1:0]          issue_slot_hit,
  output logic [1:0][1:0]     issue_slot_position,
  output logic [1:0][2:0]     issue_slot_present,
  output logic [1:0][2:0]     issue_slot_owned,
  output logic [1:0][2:0]     issue_slot_last,
  output logic [1:0]          issue_slot_before,
  output logic                issue_partial,
  output logic [1:0]          issue_partial_position,
  output logic [2:0]          issue_partial_last,

  input  logic [1:0]          slot_write,
  input  logic [CTX_W-1:0]    slot_write_ctx,
  input  logic [1:0]          slot_take,
  input  logic [1:0]          slot_second,
  input  logic                slot_single,
  input  logic [1:0][2:0]     slot_last,
  input  logic [15:0]         slot_record,
  input  logic [15:0]         slot_owner,

  output logic                complete_req,
  output logic [CTX_W-1:0]    complete_ctx,
  output logic [11:0]         complete_length,

  output logic                limit_req,
  output logic [CTX_W-1:0]    limit_ctx,
  output logic [CONTEXTS-1:0] check_ctx_busy,

  output logic                evt_fragment,
  output logic                evt_overlap,
  output logic                evt_late
);

  // A granule's map bit says that all eight of its bytes are present. A slot describes a
  // granule that is partly present (bytes 0 to P), or whose bytes 0 to Q belong to the
  // record's owner and bytes Q + 1 to P to a second owner {start, tag}. P and Q are byte
  // indices, so 7 means the whole granule.
  logic [255:0] present      [CONTEXTS];
  logic         final_seen   [CONTEXTS];
  logic [11:0]  length       [CONTEXTS];
  logic         limit_closed [CONTEXTS];

  logic         slot_valid   [CONTEXTS][2];
  logic         slot_pending [CONTEXTS][2];
  logic [7:0]   slot_granule [CONTEXTS][2];
  logic [2:0]   slot_present [CONTEXTS][2];
  logic [2:0]   slot_owned   [CONTEXTS][2];
  logic [7:0]   slot_start   [CONTEXTS][2];
  logic [7:0]   slot_tag     [CONTEXTS][2];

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
  // a second owner's bytes, and under BSD-right only from a start at or after that owner's.
  logic known;
  logic single;
  logic right;

  assign known  = policy_known[win_ctx];
  assign single = policy_single[win_ctx];
  assign right  = policy_right[win_ctx];

  // SLOT LOOKUP
  logic [1:0] in_window;
  logic [1:0] hit;
  logic [1:0] hit_partial;
  logic [1:0] at_before;
  logic [1:0] busy_slot;
  logic [1:0] limit_slot;
  logic [1:0] second_before;
  logic [3:0] slot_map;

  for (genvar i = 0; i < 2; i++) begin : g_lookup
    logic       valid;
    logic [7:0] granule;
    logic [2:0] present_last;
    logic [2:0] owned_last;
    logic [7:0] second_start;
    logic [2:0] end_last;
    logic       split;

    assign valid        = slot_valid[win_ctx][i];
    assign granule      = slot_granule[win_ctx][i];
    assign present_last = slot_present[win_ctx][i];
    assign owned_last   = slot_owned[win_ctx][i];
    assign second_start = slot_start[win_ctx][i];

    assign in_window[i]   = valid && granule[7:2] == win_index;
    assign hit[i]         = in_window[i] && win_mask[granule[1:0]];
    assign hit_partial[i] = hit[i] && partial && granule[1:0] == partial_position;
    assign at_before[i]   = valid && win_first && win_start != 8'd0 && granule == before_start;
    assign busy_slot[i]   = slot_pending[win_ctx][i] && (hit[i] || at_before[i]);

    assign end_last = hit_partial[i] ? partial_last : 3'd7;
    assign split    = owned_last < present_last;

    // A window that ends inside the second owner's bytes, or that passes them under
    // BSD-right from an earlier start, can leave a third owner. Only first and last keep
    // no second owner, and a split slot means that the policy is known.
    assign limit_slot[i] = hit[i] && split
                        && ((end_last < present_last && end_last != owned_last && (!right || second_before[i]))
                         || (right && end_last > present_last && !second_before[i]));

    assign second_before[i]     = second_start <= win_start;
    assign issue_slot_present[i] = present_last;
    assign issue_slot_owned[i]   = owned_last;
    assign issue_slot_before[i]  = second_before[i];
  end

  // A granule with a slot holds bytes even where its map bit is 0, so its records and
  // payload word are read and kept also when the window does not cover it.
  for (genvar k = 0; k < 4; k++) begin : g_slot_map
    assign slot_map[k] = (in_window[0] && slot_granule[win_ctx][0][1:0] == 2'(k))
                      || (in_window[1] && slot_granule[win_ctx][1][1:0] == 2'(k));
  end

  assign issue_present     = row_window | slot_map;
  assign issue_prev_second = |at_before;
  assign issue_prev_tag    = at_before[1] ? slot_tag[win_ctx][1] : slot_tag[win_ctx][0];

  // A partial granule without a slot takes a free one. With both slots taken, a window that
  // ends inside a whole granule goes on without one under first and last, and otherwise
  // meets the limit, so it waits for its policy.
  logic       need_slot;
  logic       slots_full;
  logic       whole_end;
  logic [1:0] alloc_slot;
  logic       policy_wait;
  logic       decide_wait;
  logic       decide_limit;

  assign need_slot  = partial && !(|hit_partial);
  assign slots_full = slot_valid[win_ctx][0] && slot_valid[win_ctx][1];
  assign whole_end  = row_window[partial_position];
  assign alloc_slot = !need_slot ? 2'b00
                    : (!slot_valid[win_ctx][0] ? 2'b01 : (!slot_valid[win_ctx][1] ? 2'b10 : 2'b00));

  assign policy_wait  = need_slot && slots_full && whole_end && !known;
  assign decide_wait  = |busy_slot || (need_slot && (slot_pending[win_ctx][0] || slot_pending[win_ctx][1])) || policy_wait;
  assign decide_limit = |limit_slot || (need_slot && slots_full && !(whole_end && single));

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
  // spends a cycle here and issues with the slot decision from flops, which keeps the slot
  // lookup out of the issue enables. The decision stays true for that cycle, since it is
  // taken only when no slot that it reads is pending. A context without slots gives slot 0
  // straight away, as at the end of an ordinary datagram.
  logic       any_slot;
  logic       fresh_slot;
  logic       touch;
  logic       slot_checked;
  logic       checked_limit;
  logic [1:0] checked_hit;
  logic [1:0] checked_alloc;
  logic [1:0] take_slot;
  logic       slot_wait;
  logic       limit;

  assign any_slot   = slot_valid[win_ctx][0] || slot_valid[win_ctx][1];
  assign fresh_slot = partial && !any_slot;
  assign touch      = (partial && any_slot) || |in_window || |at_before;
  assign slot_wait  = touch && !slot_checked;
  assign limit      = slot_checked && checked_limit;
  assign take_slot  = slot_checked ? checked_alloc : {1'b0, fresh_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_checked <= 1'b0;
    end else if (win_take) begin
      slot_checked <= 1'b0;
    end else if (win_valid && touch && !decide_wait) begin
      slot_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_checked) begin
      checked_limit <= decide_limit;
      checked_hit   <= hit;
      checked_alloc <= alloc_slot;
    end
  end

  assign issue_slot_hit    = slot_checked ? checked_hit : 2'b00;
  assign issue_slot_update = issue_slot_hit | take_slot;

  for (genvar i = 0; i < 2; i++) begin : g_issue_slot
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
  // a cycle after that window's decision, which tells whether the record's owner kept or
  // lost its bytes. It is freed once the granule is whole with one owner.
  logic [2:0] new_present [2];
  logic [2:0] new_owned   [2];
  logic [1:0] new_valid;
  logic [1:0] new_second;
  logic [7:0] second_start [2];
  logic [7:0] second_tag   [2];

  for (genvar i = 0; i < 2; i++) begin : g_settle
    logic [2:0] old_present;
    logic [2:0] old_owned;

    assign old_present = slot_present[slot_write_ctx][i];
    assign old_owned   = slot_owned[slot_write_ctx][i];

    assign new_present[i] = (slot_last[i] > old_present) ? slot_last[i] : old_present;
    assign new_owned[i]   = slot_single ? new_present[i] : (slot_take[i] ? slot_last[i] : old_owned);
    assign new_valid[i]   = !(new_present[i] == 3'd7 && new_owned[i] == 3'd7);

    // A second owner is written only when it changes: the old record's owner when the new
    // fragment takes part of the prefix, otherwise the new fragment. A window that ends at
    // the second owner's first byte leaves that owner in place.
    assign new_second[i] = (slot_take[i] && slot_last[i] < old_owned) || slot_second[i];
    assign {second_start[i], second_tag[i]} = slot_take[i] ? slot_record : slot_owner;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_slot_ctx
    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic this_clear;
      logic this_alloc;
      logic this_hit;
      logic this_settle;
      logic granule_clk;
      logic state_clk;
      logic second_clk;

      assign this_clear  = clear && clear_ctx == CTX_W'(c);
      assign this_alloc  = issue_load && win_ctx == CTX_W'(c) && take_slot[i];
      assign this_hit    = issue_load && win_ctx == CTX_W'(c) && slot_checked && checked_hit[i];
      assign this_settle = slot_write[i] && slot_write_ctx == CTX_W'(c);

      logic       valid_q;
      logic       pending_q;
      logic [7:0] granule_q;
      logic [2:0] present_q;
      logic [2:0] owned_q;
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

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (this_settle && new_second[i]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always_ff @(posedge granule_clk) begin
        if (this_alloc) begin
          granule_q <= {win_index, partial_position};
        end
      end

      // Settling and taking a slot never fall in one cycle, so the early settle strobe
      // selects the data. A granule that was whole keeps its record's owner on all eight
      // bytes until the decision settles it.
      always_ff @(posedge state_clk) begin
        if (this_settle) begin
          present_q <= new_present[i];
          owned_q   <= new_owned[i];
        end else if (this_alloc) begin
          present_q <= row_window[partial_position] ? 3'd7 : partial_last;
          owned_q   <= 3'd7;
        end
      end

      always_ff @(posedge second_clk) begin
        start_q <= second_start[i];
        tag_q   <= second_tag[i];
      end

      assign slot_valid[c][i]   = valid_q;
      assign slot_pending[c][i] = pending_q;
      assign slot_granule[c][i] = granule_q;
      assign slot_present[c][i] = present_q;
      assign slot_owned[c][i]   = owned_q;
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

endmodule
