// Fragment resolver lane: contexts, aligner, ownership, merge, trie walk and readout.
module frag_lane #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         out_avail,
  input  logic         out_grant,
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [6:0]   out_count,
  output logic         out_last,
  output logic [49:0]  out_user,

  input  logic         trie_valid,
  input  logic         trie_sel,
  input  logic [7:0]   trie_addr,
  input  logic [127:0] trie_data,

  input  logic [15:0]  cfg_timeout,
  input  logic [2:0]   cfg_default_policy,

  output logic         evt_fragment,
  output logic         evt_complete,
  output logic         evt_overlap,
  output logic         evt_collision,
  output logic         evt_no_context,
  output logic         evt_late,
  output logic         evt_oversize,
  output logic         evt_timeout,
  output logic         evt_frag_limit,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int CTX_W = $clog2(CONTEXTS);
  localparam int ROW_W = CTX_W + 5;
  localparam int SLOTS = 4;     // partial granule slots per context

  // RESET
  logic lane_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_rst_n)
  );

  // CONFIGURATION REGISTERS
  logic [15:0] timeout;
  logic [2:0]  default_policy;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      timeout        <= '0;
      default_policy <= '0;
    end else begin
      timeout        <= cfg_timeout;
      default_policy <= cfg_default_policy;
    end
  end

  // INPUT BUFFER
  logic         head_valid;
  logic [255:0] head_data;
  logic [1:0]   head_size;
  logic [7:0]   head_granule;
  logic [11:0]  head_end;
  logic         head_oversize;
  logic [31:0]  head_hash;
  logic         head_first;
  logic         head_last;
  logic         head_final;
  logic         head_v6;
  logic [63:0]  head_key;
  logic         head_pop;
  logic         next_load;
  logic [31:0]  next_hash;
  logic         next_v6;
  logic [63:0]  next_key;

  lane_input u_input (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_count      (in_count),
    .in_offset     (in_offset),
    .in_hash       (in_hash),
    .in_first      (in_first),
    .in_end        (in_end),
    .in_last_frag  (in_last_frag),
    .in_v6         (in_v6),
    .in_key        (in_key),
    .in_credit     (in_credit),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_size     (head_size),
    .head_granule  (head_granule),
    .head_end      (head_end),
    .head_oversize (head_oversize),
    .head_hash     (head_hash),
    .head_first    (head_first),
    .head_last     (head_last),
    .head_final    (head_final),
    .head_v6       (head_v6),
    .head_key      (head_key),
    .head_pop      (head_pop),
    .next_load     (next_load),
    .next_hash     (next_hash),
    .next_v6       (next_v6),
    .next_key      (next_key)
  );

  // CONTEXT TABLE
  logic                beat_ready;
  logic                beat_load;
  logic [CTX_W-1:0]    beat_ctx;
  logic [7:0]          beat_start;
  logic [7:0]          beat_tag;
  logic                beat_spec;
  logic                clear;
  logic [CTX_W-1:0]    clear_ctx;
  logic [CONTEXTS-1:0] ctx_open;
  logic [CONTEXTS-1:0] ctx_timed_out;
  logic [CONTEXTS-1:0] ctx_busy;
  logic [CONTEXTS-1:0] settle_busy;
  logic [CONTEXTS-1:0] close_busy;
  logic [CONTEXTS-1:0] check_busy;
  logic                complete_req;
  logic [CTX_W-1:0]    complete_ctx;
  logic [11:0]         complete_length;
  logic                limit_req;
  logic [CTX_W-1:0]    limit_ctx;
  logic [CONTEXTS-1:0] readout_ready;
  logic [CONTEXTS-1:0] readout_short;
  logic [CTX_W-1:0]    readout_select;
  logic [1:0]          readout_status;
  logic [11:0]         readout_length;
  logic [4:0]          readout_last_row;
  logic [31:0]         readout_hash;
  logic                readout_start;
  logic                readout_done;
  logic [CTX_W-1:0]    readout_ctx;
  logic                walk_req;
  logic [CTX_W-1:0]    walk_ctx;
  logic [63:0]         walk_key;
  logic                walk_v6;
  logic                fragment_pulse;
  logic                collision_pulse;
  logic                no_context_pulse;
  logic                late_pulse;
  logic                oversize_pulse;
  logic                timeout_pulse;
  logic                frag_limit_pulse;

  ctx_table #(.CONTEXTS(CONTEXTS)) u_ctx_table (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .cfg_timeout     (timeout),
    .head_valid      (head_valid),
    .head_granule    (head_granule),
    .head_oversize   (head_oversize),
    .head_hash       (head_hash),
    .head_first      (head_first),
    .head_final      (head_final),
    .head_v6         (head_v6),
    .head_key        (head_key),
    .head_pop        (head_pop),
    .next_load       (next_load),
    .next_hash       (next_hash),
    .next_v6         (next_v6),
    .next_key        (next_key),
    .beat_ready      (beat_ready),
    .beat_load       (beat_load),
    .beat_ctx        (beat_ctx),
    .beat_start      (beat_start),
    .beat_tag        (beat_tag),
    .beat_spec       (beat_spec),
    .clear           (clear),
    .clear_ctx       (clear_ctx),
    .ctx_open        (ctx_open),
    .ctx_timed_out   (ctx_timed_out),
    .ctx_busy        (ctx_busy),
    .close_busy      (close_busy),
    .complete_req    (complete_req),
    .complete_ctx    (complete_ctx),
    .complete_length (complete_length),
    .limit_req       (limit_req),
    .limit_ctx       (limit_ctx),
    .readout_ready   (readout_ready),
    .readout_short   (readout_short),
    .readout_select  (readout_select),
    .readout_status  (readout_status),
    .readout_length  (readout_length),
    .readout_last_row (readout_last_row),
    .readout_hash    (readout_hash),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .readout_ctx     (readout_ctx),
    .lookup_ctx      (walk_ctx),
    .lookup_key      (walk_key),
    .lookup_v6       (walk_v6),
    .evt_fragment    (fragment_pulse),
    .evt_collision   (collision_pulse),
    .evt_no_context  (no_context_pulse),
    .evt_late        (late_pulse),
    .evt_oversize    (oversize_pulse),
    .evt_timeout     (timeout_pulse),
    .evt_frag_limit  (frag_limit_pulse)
  );

  // ALIGNER
  logic                win_valid;
  logic                win_take;
  logic [CTX_W-1:0]    win_ctx;
  logic [CONTEXTS-1:0] win_ctx_hot;
  logic [5:0]          win_index;
  logic [CTX_W-1:0]    win_ctx_own;
  logic [5:0]          win_index_own;
  logic [5:0]          win_index_gray;
  logic [3:0]          win_mask;
  logic [255:0]        win_data;
  logic [7:0]          win_start;
  logic [7:0]          win_tag;
  logic                win_first;
  logic                win_head;
  logic                win_last;
  logic                win_final;
  logic                win_spec;
  logic [11:0]         win_end;
  logic [CONTEXTS-1:0] aligner_busy;

  aligner #(.CONTEXTS(CONTEXTS)) u_aligner (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .beat_load    (beat_load),
    .beat_ready   (beat_ready),
    .beat_ctx     (beat_ctx),
    .beat_start   (beat_start),
    .beat_tag     (beat_tag),
    .beat_data    (head_data),
    .beat_size    (head_size),
    .beat_granule (head_granule),
    .beat_end     (head_end),
    .beat_first   (head_first),
    .beat_last    (head_last),
    .beat_final   (head_final),
    .beat_spec    (beat_spec),
    .win_valid    (win_valid),
    .win_take     (win_take),
    .win_ctx      (win_ctx),
    .win_ctx_hot  (win_ctx_hot),
    .win_index    (win_index),
    .win_mask     (win_mask),
    .win_data     (win_data),
    .win_start    (win_start),
    .win_tag      (win_tag),
    .win_first    (win_first),
    .win_head     (win_head),
    .win_last     (win_last),
    .win_final    (win_final),
    .win_spec     (win_spec),
    .win_end      (win_end),
    .win_ctx_copy   (win_ctx_own),
    .win_index_copy (win_index_own),
    .win_index_gray (win_index_gray),
    .busy         (aligner_busy)
  );

  // GRANULE MAP
  logic             issue_ready;
  logic             issue_load;
  logic [3:0]       issue_present;
  logic             issue_prev_whole;
  logic             issue_prev_second;
  logic [7:0]       issue_prev_tag;
  logic [SLOTS-1:0]       issue_slot_update;
  logic [SLOTS-1:0]       issue_slot_hit;
  logic [SLOTS-1:0][1:0]  issue_slot_position;
  logic [SLOTS-1:0][2:0]  issue_slot_present;
  logic [SLOTS-1:0][2:0]  issue_slot_owned;
  logic [SLOTS-1:0][2:0]  issue_slot_split;
  logic [SLOTS-1:0][2:0]  issue_slot_last;
  logic [SLOTS-1:0]       issue_slot_before;
  logic [SLOTS-1:0]       issue_slot_third_before;
  logic             issue_partial;
  logic [1:0]       issue_partial_position;
  logic [2:0]       issue_partial_last;
  logic [CONTEXTS-1:0] policy_known;
  logic [CONTEXTS-1:0] policy_single;
  logic [CONTEXTS-1:0] policy_right;
  logic             policy_req;
  logic [CTX_W-1:0] policy_req_ctx;
  logic [SLOTS-1:0]       slot_write;
  logic [CTX_W-1:0]       slot_write_ctx;
  logic [SLOTS-1:0]       slot_take;
  logic                   slot_single;
  logic                   slot_right;
  logic [SLOTS-1:0][2:0]  slot_last;
  logic [15:0]      slot_record;
  logic [15:0]      slot_owner;
  logic             window_fragment_pulse;
  logic             overlap_pulse;
  logic             window_late_pulse;

  granule_map #(.CONTEXTS(CONTEXTS), .SLOTS(SLOTS)) u_granule_map (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .clear_ctx          (clear_ctx),
    .ctx_open           (ctx_open),
    .ctx_timed_out      (ctx_timed_out),
    .policy_known       (policy_known),
    .policy_single      (policy_single),
    .policy_right       (policy_right),
    .policy_req         (policy_req),
    .policy_req_ctx     (policy_req_ctx),
    .win_valid          (win_valid),
    .win_take           (win_take),
    .win_ctx            (win_ctx),
    .win_ctx_hot        (win_ctx_hot),
    .win_index          (win_index),
    .win_index_gray     (win_index_gray),
    .win_mask           (win_mask),
    .win_start          (win_start),
    .win_first          (win_first),
    .win_head           (win_head),
    .win_last           (win_last),
    .win_final          (win_final),
    .win_spec           (win_spec),
    .win_end            (win_end),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_present      (issue_present),
    .issue_prev_whole   (issue_prev_whole),
    .issue_prev_second  (issue_prev_second),
    .issue_prev_tag     (issue_prev_tag),
    .issue_slot_update  (issue_slot_update),
    .issue_slot_hit     (issue_slot_hit),
    .issue_slot_position (issue_slot_position),
    .issue_slot_present (issue_slot_present),
    .issue_slot_owned   (issue_slot_owned),
    .issue_slot_split   (issue_slot_split),
    .issue_slot_last    (issue_slot_last),
    .issue_slot_before  (issue_slot_before),
    .issue_slot_third_before (issue_slot_third_before),
    .issue_partial      (issue_partial),
    .issue_partial_position (issue_partial_position),
    .issue_partial_last (issue_partial_last),
    .slot_write         (slot_write),
    .slot_write_ctx     (slot_write_ctx),
    .slot_take          (slot_take),
    .slot_single        (slot_single),
    .slot_right         (slot_right),
    .slot_last          (slot_last),
    .slot_record        (slot_record),
    .slot_owner         (slot_owner),
    .complete_req       (complete_req),
    .complete_ctx       (complete_ctx),
    .complete_length    (complete_length),
    .limit_req          (limit_req),
    .limit_ctx          (limit_ctx),
    .check_ctx_busy     (check_busy),
    .settle_ctx_busy    (settle_busy),
    .evt_fragment       (window_fragment_pulse),
    .evt_overlap        (overlap_pulse),
    .evt_late           (window_late_pulse)
  );

  // OWNERSHIP
  logic                walk_cancel;
  logic                walk_busy;
  logic                walk_done;
  logic [CTX_W-1:0]    walk_done_ctx;
  logic [2:0]          walk_policy;
  logic                pay_go;
  logic [ROW_W-1:0]    pay_row;
  logic [3:0]          pay_read;
  logic [3:0]          pay_write_next;
  logic [3:0]          pay_old_last;
  logic [3:0]          pay_old_read;
  logic [31:0]         pay_take;
  logic [3:0]          pay_write;
  logic [ROW_W-1:0]    pay_write_row;
  logic [CONTEXTS-1:0] own_busy;

  own_unit #(.CONTEXTS(CONTEXTS), .SLOTS(SLOTS)) u_own_unit (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .clear              (clear),
    .clear_ctx          (clear_ctx),
    .ctx_open           (ctx_open),
    .issue_ready        (issue_ready),
    .issue_load         (issue_load),
    .issue_ctx          (win_ctx_own),
    .issue_index        (win_index_own),
    .issue_mask         (win_mask),
    .issue_present      (issue_present),
    .issue_prev_whole   (issue_prev_whole),
    .issue_prev_second  (issue_prev_second),
    .issue_prev_tag     (issue_prev_tag),
    .issue_slot_update  (issue_slot_update),
    .issue_slot_hit     (issue_slot_hit),
    .issue_slot_position (issue_slot_position),
    .issue_slot_present (issue_slot_present),
    .issue_slot_owned   (issue_slot_owned),
    .issue_slot_split   (issue_slot_split),
    .issue_slot_last    (issue_slot_last),
    .issue_slot_before  (issue_slot_before),
    .issue_slot_third_before (issue_slot_third_before),
    .issue_partial      (issue_partial),
    .issue_partial_position (issue_partial_position),
    .issue_partial_last (issue_partial_last),
    .issue_start        (win_start),
    .issue_tag          (win_tag),
    .issue_first        (win_first),
    .policy_known       (policy_known),
    .policy_single      (policy_single),
    .policy_right       (policy_right),
    .policy_req         (policy_req),
    .policy_req_ctx     (policy_req_ctx),
    .walk_req           (walk_req),
    .walk_ctx           (walk_ctx),
    .walk_cancel        (walk_cancel),
    .walk_busy          (walk_busy),
    .walk_done          (walk_done),
    .walk_done_ctx      (walk_done_ctx),
    .walk_policy        (walk_policy),
    .pay_go             (pay_go),
    .pay_row            (pay_row),
    .pay_read           (pay_read),
    .pay_write_next     (pay_write_next),
    .pay_old_last       (pay_old_last),
    .pay_old_read       (pay_old_read),
    .pay_take           (pay_take),
    .pay_write          (pay_write),
    .pay_write_row      (pay_write_row),
    .slot_write         (slot_write),
    .slot_write_ctx     (slot_write_ctx),
    .slot_take          (slot_take),
    .slot_single        (slot_single),
    .slot_right         (slot_right),
    .slot_last          (slot_last),
    .slot_record        (slot_record),
    .slot_owner         (slot_owner),
    .busy               (own_busy)
  );

  assign ctx_busy = aligner_busy | own_busy | settle_busy;

  // Closes are decided at window issue and by the completion check after it, so a held
  // beat need not wait for windows in the ownership unit.
  assign close_busy = aligner_busy | check_busy;

  // PAYLOAD
  logic [1:0]       readout_request;
  logic [ROW_W-1:0] readout_row [2];
  logic [1:0]       readout_grant;
  logic [511:0]     read_data;

  merge #(.CONTEXTS(CONTEXTS)) u_merge (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .issue_offer     (win_valid && issue_ready),
    .issue_data      (win_data),
    .pay_go          (pay_go),
    .pay_row         (pay_row),
    .pay_read        (pay_read),
    .pay_write_next  (pay_write_next),
    .pay_old_last    (pay_old_last),
    .pay_old_read    (pay_old_read),
    .pay_take        (pay_take),
    .pay_write       (pay_write),
    .pay_write_row   (pay_write_row),
    .readout_request (readout_request),
    .readout_row     (readout_row),
    .readout_grant   (readout_grant),
    .read_data       (read_data)
  );

  // TRIE
  trie_walker #(.CONTEXTS(CONTEXTS)) u_trie_walker (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .trie_valid     (trie_valid),
    .trie_sel       (trie_sel),
    .trie_addr      (trie_addr),
    .trie_data      (trie_data),
    .default_policy (default_policy),
    .walk_req       (walk_req),
    .walk_ctx       (walk_ctx),
    .walk_key       (walk_key),
    .walk_v6        (walk_v6),
    .walk_cancel    (walk_cancel),
    .walk_busy      (walk_busy),
    .walk_done      (walk_done),
    .walk_done_ctx  (walk_done_ctx),
    .walk_policy    (walk_policy)
  );

  // READOUT
  logic complete_pulse;

  readout #(.CONTEXTS(CONTEXTS)) u_readout (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .readout_ready   (readout_ready),
    .readout_short   (readout_short),
    .readout_select  (readout_select),
    .readout_status  (readout_status),
    .readout_length  (readout_length),
    .readout_last_row (readout_last_row),
    .readout_hash    (readout_hash),
    .readout_start   (readout_start),
    .readout_done    (readout_done),
    .readout_ctx     (readout_ctx),
    .readout_request (readout_request),
    .readout_row     (readout_row),
    .readout_grant   (readout_grant),
    .read_data       (read_data),
    .out_avail       (out_avail),
    .out_grant       (out_grant),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_count       (out_count),
    .out_last        (out_last),
    .out_user        (out_user),
    .evt_complete    (complete_pulse)
  );

  // EVENT MERGE
  // The context table and the granule map can each report a fragment, a late beat or a
  // fragment limit in the same cycle. The second of a pair is sent in a later cycle. The
  // granule map reports only beats that were in the aligner when their context closed, or
  // that the context table took speculatively, so the counts stay small.
  logic       fragment_any;
  logic       late_any;
  logic       limit_any;
  logic [2:0] fragment_owed;
  logic [2:0] late_owed;
  logic [2:0] limit_owed;
  logic [3:0] fragment_sum;
  logic [3:0] late_sum;
  logic [3:0] limit_sum;

  assign fragment_sum = 4'(fragment_pulse) + 4'(window_fragment_pulse) + 4'(fragment_owed);
  assign late_sum     = 4'(late_pulse) + 4'(window_late_pulse) + 4'(late_owed);
  assign limit_sum    = 4'(frag_limit_pulse) + 4'(limit_req) + 4'(limit_owed);
  assign fragment_any = fragment_sum != 4'd0;
  assign late_any     = late_sum != 4'd0;
  assign limit_any    = limit_sum != 4'd0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      fragment_owed <= 3'd0;
      late_owed     <= 3'd0;
      limit_owed    <= 3'd0;
    end else begin
      fragment_owed <= fragment_any ? 3'(fragment_sum - 4'd1) : 3'd0;
      late_owed     <= late_any ? 3'(late_sum - 4'd1) : 3'd0;
      limit_owed    <= limit_any ? 3'(limit_sum - 4'd1) : 3'd0;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      evt_fragment   <= 1'b0;
      evt_complete   <= 1'b0;
      evt_overlap    <= 1'b0;
      evt_collision  <= 1'b0;
      evt_no_context <= 1'b0;
      evt_late       <= 1'b0;
      evt_oversize   <= 1'b0;
      evt_timeout    <= 1'b0;
      evt_frag_limit <= 1'b0;
    end else begin
      evt_fragment   <= fragment_any;
      evt_complete   <= complete_pulse;
      evt_overlap    <= overlap_pulse;
      evt_collision  <= collision_pulse;
      evt_no_context <= no_context_pulse;
      evt_late       <= late_any;
      evt_oversize   <= oversize_pulse;
      evt_timeout    <= timeout_pulse;
      evt_frag_limit <= limit_any;
    end
  end

  // Scan chains are stitched by the flow; the RTL ties the outputs.
  assign scan_out = 8'd0;

endmodule
