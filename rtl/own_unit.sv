// Granule ownership records, overlap policy decision and window issue to the payload banks.
module own_unit #(
  parameter int CONTEXTS = 8,
  parameter int SLOTS = 4,
  localparam int CTX_W = $clog2(CONTEXTS),
  localparam int ROW_W = CTX_W + 5
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                clear,
  input  logic [CTX_W-1:0]    clear_ctx,
  input  logic [CONTEXTS-1:0] ctx_open,

  output logic                issue_ready,
  input  logic                issue_load,
  input  logic [CTX_W-1:0]    issue_ctx,
  input  logic [5:0]          issue_index,
  input  logic [3:0]          issue_mask,
  input  logic [3:0]          issue_present,
  input  logic                issue_prev_whole,
  input  logic                issue_prev_second,
  input  logic [7:0]          issue_prev_tag,
  input  logic [SLOTS-1:0]        issue_slot_update,
  input  logic [SLOTS-1:0]        issue_slot_hit,
  input  logic [SLOTS-1:0][1:0]   issue_slot_position,
  input  logic [SLOTS-1:0][2:0]   issue_slot_present,
  input  logic [SLOTS-1:0][2:0]   issue_slot_owned,
  input  logic [SLOTS-1:0][2:0]   issue_slot_split,
  input  logic [SLOTS-1:0][2:0]   issue_slot_last,
  input  logic [SLOTS-1:0]        issue_slot_before,
  input  logic [SLOTS-1:0]        issue_slot_third_before,
  input  logic                issue_partial,
  input  logic [1:0]          issue_partial_position,
  input  logic [2:0]          issue_partial_last,
  input  logic [7:0]          issue_start,
  input  logic [7:0]          issue_tag,
  input  logic                issue_first,

  output logic [CONTEXTS-1:0] policy_known,
  output logic [CONTEXTS-1:0] policy_single,
  output logic [CONTEXTS-1:0] policy_right,
  input  logic                policy_req,
  input  logic [CTX_W-1:0]    policy_req_ctx,

  output logic                walk_req,
  output logic [CTX_W-1:0]    walk_ctx,
  output logic                walk_cancel,
  input  logic                walk_busy,
  input  logic                walk_done,
  input  logic [CTX_W-1:0]    walk_done_ctx,
  input  logic [2:0]          walk_policy,

  output logic                pay_go,
  output logic [ROW_W-1:0]    pay_row,
  output logic [3:0]          pay_read,
  output logic [3:0]          pay_write_next,
  output logic [3:0]          pay_old_last,   // by bank: the merge's old word is the bank's last written word
  output logic [3:0]          pay_old_read,   // by bank: the merge's old word is the bank's read word
  output logic [31:0]         pay_take,
  output logic [3:0]          pay_write,
  output logic [ROW_W-1:0]    pay_write_row,

  output logic [SLOTS-1:0]        slot_write,
  output logic [CTX_W-1:0]        slot_write_ctx,
  output logic [SLOTS-1:0]        slot_take,
  output logic                    slot_single,
  output logic                    slot_right,
  output logic [SLOTS-1:0][2:0]   slot_last,
  output logic [15:0]         slot_record,
  output logic [15:0]         slot_owner,

  output logic [CONTEXTS-1:0] busy
);

  localparam logic [2:0] LAST      = 3'd1;
  localparam logic [2:0] BSD       = 3'd2;
  localparam logic [2:0] BSD_RIGHT = 3'd3;
  localparam logic [2:0] LINUX     = 3'd4;

  // POLICY PER CONTEXT
  // Every allocated context wants a walk, which runs in the background while it is open.
  logic       policy_valid [CONTEXTS];
  logic [2:0] policy       [CONTEXTS];
  logic [CONTEXTS-1:0] walk_want;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_policy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        policy_valid[c] <= 1'b0;
        walk_want[c]    <= 1'b0;
      end else if (clear && clear_ctx == CTX_W'(c)) begin
        policy_valid[c] <= 1'b0;
        walk_want[c]    <= 1'b1;
      end else if (walk_done && walk_done_ctx == CTX_W'(c)) begin
        policy_valid[c] <= 1'b1;
        walk_want[c]    <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (walk_done && walk_done_ctx == CTX_W'(c)) begin
        policy[c] <= walk_policy;
      end
    end

    // codes 5 to 7 act as first
    assign policy_known[c]  = policy_valid[c];
    assign policy_single[c] = !(policy[c] == BSD || policy[c] == BSD_RIGHT || policy[c] == LINUX);
    assign policy_right[c]  = policy[c] == BSD_RIGHT;
  end

  // ISSUE STAGE
  logic             m0_valid;
  logic [CTX_W-1:0] m0_ctx;
  logic [5:0]       m0_index;
  logic [3:0]       m0_mask;
  logic [3:0]       m0_present;
  logic             m0_prev_whole;
  logic             m0_prev_second;
  logic [7:0]       m0_prev_tag;
  logic [SLOTS-1:0]       m0_slot_update;
  logic [SLOTS-1:0]       m0_slot_hit;
  logic [SLOTS-1:0][1:0]  m0_slot_position;
  logic [SLOTS-1:0][2:0]  m0_slot_present;
  logic [SLOTS-1:0][2:0]  m0_slot_owned;
  logic [SLOTS-1:0][2:0]  m0_slot_split;
  logic [SLOTS-1:0][2:0]  m0_slot_last;
  logic [SLOTS-1:0]       m0_slot_before;
  logic [SLOTS-1:0]       m0_slot_third_before;
  logic             m0_partial;
  logic [1:0]       m0_partial_position;
  logic [2:0]       m0_partial_last;
  logic [7:0]       m0_start;
  logic [7:0]       m0_tag;
  logic             m0_first;
  logic             go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
    end else if (issue_load) begin
      m0_valid <= 1'b1;
    end else if (go) begin
      m0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      m0_ctx           <= issue_ctx;
      m0_index         <= issue_index;
      m0_mask          <= issue_mask;
      m0_present       <= issue_present;
      m0_prev_whole    <= issue_prev_whole;
      m0_prev_second   <= issue_prev_second;
      m0_prev_tag      <= issue_prev_tag;
      m0_slot_update   <= issue_slot_update;
      m0_slot_hit      <= issue_slot_hit;
      m0_slot_position <= issue_slot_position;
      m0_slot_present  <= issue_slot_present;
      m0_slot_owned    <= issue_slot_owned;
      m0_slot_split    <= issue_slot_split;
      m0_slot_last     <= issue_slot_last;
      m0_slot_before   <= issue_slot_before;
      m0_slot_third_before <= issue_slot_third_before;
      m0_partial       <= issue_partial;
      m0_partial_position <= issue_partial_position;
      m0_partial_last  <= issue_partial_last;
      m0_start         <= issue_start;
      m0_tag           <= issue_tag;
      m0_first         <= issue_first;
    end
  end

  assign issue_ready = !m0_valid || go;

  // DECISION STAGE REGISTERS
  logic             m1_valid;
  logic [CTX_W-1:0] m1_ctx;
  logic             m1_pair;
  logic [ROW_W-1:0] m1_row;
  logic [3:0]       m1_mask;
  logic [3:0]       m1_present;
  logic             m1_prev_whole;
  logic             m1_prev_second;
  logic             m1_prev_held;
  logic [SLOTS-1:0]       m1_slot_update;
  logic [SLOTS-1:0][1:0]  m1_slot_position;
  logic [SLOTS-1:0][2:0]  m1_slot_last;
  logic [31:0]      m1_prefix_bytes;
  logic [31:0]      m1_fixed_bytes;
  logic [7:0]       m1_start;
  logic [7:0]       m1_tag;
  logic             m1_first;
  logic [2:0]       m1_policy;
  logic [1:0]       m1_own_use_last;
  logic [3:0]       m1_pay_use_last;
  logic [1:0]       m1_own_old_last;
  logic [1:0]       m1_own_old_read;
  logic [1:0]       m1_prev_old_last;
  logic [1:0]       m1_prev_old_read;
  logic [3:0]       m1_pay_old_last;
  logic [3:0]       m1_pay_old_read;
  logic [3:0]       m1_pay_write;

  // WRITE STAGE REGISTERS
  logic             m2_valid;
  logic [CTX_W-1:0] m2_ctx;
  logic [ROW_W-1:0] m2_row;
  logic [1:0]       m2_own_write;
  logic [3:0]       m2_pay_write;

  // Last word written to each bank; it doubles as the write data register.
  logic [63:0]      own_last_data  [2];
  logic [ROW_W-1:0] own_last_row   [2];
  logic [1:0]       own_last_valid;
  logic [ROW_W-1:0] pay_last_row   [4];
  logic [3:0]       pay_last_valid;

  // READ REQUESTS
  logic             pair;
  logic [ROW_W-1:0] row;
  logic [4:0]       prev_half;
  logic [ROW_W-1:0] prev_row;
  logic             need_main;
  logic             need_prev;
  logic             overlap;
  logic             policy_ok;
  logic [1:0]       word_write;
  logic [1:0]       word_read;
  logic [1:0]       own_request;
  logic [ROW_W-1:0] own_address [2];
  logic [1:0]       own_hit;
  logic [1:0]       own_read;
  logic [3:0]       pay_request;
  logic [3:0]       pay_write_m0;
  logic [3:0]       pay_hit;
  logic [3:0]       pay_read_need;
  logic             conflict;

  assign pair       = m0_index[0];
  assign row        = {m0_ctx, m0_index[5:1]};
  assign prev_half  = 5'((m0_index - 6'd1) >> 1);
  assign prev_row   = {m0_ctx, prev_half};
  assign need_main  = |m0_present;
  assign need_prev  = m0_first && m0_start[1:0] == 2'd0 && m0_prev_whole && !m0_prev_second;
  assign overlap    = |(m0_mask & m0_present);
  assign policy_ok  = !overlap || policy_valid[m0_ctx];

  for (genvar j = 0; j < 2; j++) begin : g_word
    assign word_write[j] = |m0_mask[2*j +: 2];
    assign word_read[j]  = word_write[j] && |m0_present[2*j +: 2];
  end

  // word j of the window sits in bank {pair, j ^ row[0]}
  assign pay_request  = pair ? {word_read[~row[0]], word_read[row[0]], 2'b00}
                             : {2'b00, word_read[~row[0]], word_read[row[0]]};
  assign pay_write_m0 = pair ? {word_write[~row[0]], word_write[row[0]], 2'b00}
                             : {2'b00, word_write[~row[0]], word_write[row[0]]};

  // ROW COMPARES A CYCLE AHEAD
  // The issue stage's row is compared with the decision stage's row and with the rows last
  // written to each bank in the cycle before, for both windows that the issue stage can hold
  // then (the one that the granule map loads and the one that stays) and for both rows that
  // each bank's last row can hold (the decision stage's, when it writes the bank, and the one
  // that stays). Registered flags select the compare that applies, so the compares are off
  // the path from the issue stage's row to go, which feeds the granule map's issue and the
  // aligner's stall. The assertions below check the selected compares against the rows.
  logic [ROW_W-1:0] in_row;
  logic [ROW_W-1:0] in_prev_row;
  logic             in_pair;
  logic [ROW_W-1:0] in_address [2];
  logic [1:0]       own_pending_same;
  logic [1:0]       own_held_same;
  logic             pay_pending_same;
  logic [3:0]       pay_held_same;
  logic             ahead_loaded;
  logic [1:0]       ahead_own_written;
  logic [3:0]       ahead_pay_written;
  logic             pay_pending_q;

  assign in_pair     = issue_index[0];
  assign in_row      = {issue_ctx, issue_index[5:1]};
  assign in_prev_row = {issue_ctx, 5'((issue_index - 6'd1) >> 1)};

  for (genvar k = 0; k < 2; k++) begin : g_in_address
    assign in_address[k] = (in_pair == 1'(k)) ? in_row : in_prev_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_loaded      <= 1'b0;
      ahead_own_written <= 2'b00;
      ahead_pay_written <= 4'b0000;
    end else begin
      ahead_loaded      <= issue_load;
      ahead_own_written <= m1_valid ? {m1_pair, ~m1_pair} : 2'b00;
      ahead_pay_written <= m1_valid ? m1_pay_write : 4'b0000;
    end
  end

  // Index of each held compare: {the bank's row is the decision stage's, the window is loaded}.
  always_ff @(posedge clk) begin
    pay_pending_q <= row == in_row;
  end

  for (genvar k = 0; k < 2; k++) begin : g_own_ahead
    logic       pending_q;
    logic [3:0] held_q;

    always_ff @(posedge clk) begin
      pending_q <= row == in_address[k];
      held_q    <= {m1_row == in_address[k], m1_row == own_address[k],
                    own_last_row[k] == in_address[k], own_last_row[k] == own_address[k]};
    end

    assign own_pending_same[k] = pending_q;
    assign own_held_same[k]    = held_q[{ahead_own_written[k], ahead_loaded}];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pay_ahead
    logic [3:0] held_q;

    always_ff @(posedge clk) begin
      held_q <= {m1_row == in_row, m1_row == row, pay_last_row[k] == in_row, pay_last_row[k] == row};
    end

    assign pay_held_same[k] = held_q[{ahead_pay_written[k], ahead_loaded}];
  end

  // A decision stage that is valid took the issue stage's window of the cycle before, so the
  // issue stage now holds the window that was loaded then.
  assign pay_pending_same = pay_pending_q;

  for (genvar k = 0; k < 2; k++) begin : g_own_check
    always_ff @(posedge clk) begin
      if (rst_n && m0_valid) begin
        assert (!(m1_valid && m1_pair == 1'(k)) || own_pending_same[k] == (m1_row == own_address[k]));
        assert (!own_last_valid[k] || own_held_same[k] == (own_last_row[k] == own_address[k]));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pay_check
    always_ff @(posedge clk) begin
      if (rst_n && m0_valid) begin
        assert (!(m1_valid && m1_pay_write[k]) || pay_pending_same == (m1_row == row));
        assert (!pay_last_valid[k] || pay_held_same[k] == (pay_last_row[k] == row));
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_own_hit
    logic pending;
    logic held;

    assign own_request[k] = (pair == 1'(k)) ? need_main : need_prev;
    assign own_address[k] = (pair == 1'(k)) ? row : prev_row;
    assign pending        = m1_valid && m1_pair == 1'(k) && own_pending_same[k];
    assign held           = !(m1_valid && m1_pair == 1'(k)) && own_last_valid[k] && own_held_same[k];
    assign own_hit[k]     = pending || held;
    assign own_read[k]    = own_request[k] && !own_hit[k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_pay_hit
    logic pending;
    logic held;

    assign pending          = m1_valid && m1_pay_write[k] && pay_pending_same;
    assign held             = !(m1_valid && m1_pay_write[k]) && pay_last_valid[k] && pay_held_same[k];
    assign pay_hit[k]       = pending || held;
    assign pay_read_need[k] = pay_request[k] && !pay_hit[k];
  end

  // A read may not share a cycle with a write to the same bank.
  assign conflict = |(own_read & m2_own_write) || |(pay_read_need & m2_pay_write);
  assign go       = m0_valid && policy_ok && !conflict;

  // WALK PICK
  // A window waiting for its policy goes first and stops a background walk of another
  // context, which stays wanted. The window here goes ahead of one that waits in the slot
  // check. A walk of a context that is allocated again is stopped too, because its key has
  // changed.
  logic                walk_demand;
  logic                slot_demand;
  logic                demand;
  logic [CTX_W-1:0]    demand_ctx;
  logic [CONTEXTS-1:0] walk_pending;
  logic [CTX_W-1:0]    pending_idx;

  assign walk_demand  = m0_valid && overlap && !policy_valid[m0_ctx];
  assign slot_demand  = policy_req && !policy_valid[policy_req_ctx];
  assign demand       = walk_demand || slot_demand;
  assign demand_ctx   = walk_demand ? m0_ctx : policy_req_ctx;
  assign walk_pending = walk_want & ctx_open;

  always_comb begin
    pending_idx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (walk_pending[c]) begin
        pending_idx = CTX_W'(c);
      end
    end
  end

  assign walk_req    = demand || |walk_pending;
  assign walk_ctx    = demand ? demand_ctx : pending_idx;
  assign walk_cancel = walk_busy && ((demand && demand_ctx != walk_done_ctx)
                                  || (clear && clear_ctx == walk_done_ctx));

  // BYTE MASKS
  // The bytes of each granule are split by owner before the decision: the record owner's
  // prefix, which the new fragment takes only where the policy lets it, and the bytes that
  // it takes whatever the record says (new bytes, and the later owners' bytes that the
  // policy gives up). The decision stage then needs one AND-OR per byte.
  logic [SLOTS-1:0] take_second;
  logic [SLOTS-1:0] take_third;
  logic [31:0]      prefix_bytes;
  logic [31:0]      fixed_bytes;

  logic [2:0] m0_policy;

  assign m0_policy = policy[m0_ctx];

  for (genvar i = 0; i < SLOTS; i++) begin : g_later
    assign take_second[i] = m0_policy == LAST || m0_policy == BSD || m0_policy == LINUX
                         || (m0_policy == BSD_RIGHT && m0_slot_before[i]);
    assign take_third[i]  = m0_policy == LAST || m0_policy == BSD || m0_policy == LINUX
                         || (m0_policy == BSD_RIGHT && m0_slot_third_before[i]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_bytes
    logic       in_slot;
    logic [2:0] present_last;
    logic [2:0] owned_last;
    logic [2:0] split_last;
    logic [2:0] end_last;
    logic       give_second;
    logic       give_third;

    // at most one slot sits at each position
    always_comb begin
      in_slot      = 1'b0;
      present_last = 3'd0;
      owned_last   = 3'd0;
      split_last   = 3'd0;
      give_second  = 1'b0;
      give_third   = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (m0_slot_update[i] && m0_slot_hit[i] && m0_slot_position[i] == 2'(k)) begin
          in_slot      = 1'b1;
          present_last |= m0_slot_present[i];
          owned_last   |= m0_slot_owned[i];
          split_last   |= m0_slot_split[i];
          give_second  |= take_second[i];
          give_third   |= take_third[i];
        end
      end
      if (!in_slot) begin
        present_last = 3'd7;
        owned_last   = 3'd7;
        split_last   = 3'd7;
      end
    end

    assign end_last = (m0_partial && m0_partial_position == 2'(k)) ? m0_partial_last : 3'd7;

    // byte ranges
    logic [7:0] covered;
    logic [7:0] owned;
    logic [7:0] split;
    logic [7:0] held;
    logic [7:0] second;
    logic [7:0] third;
    logic [7:0] fresh;

    assign covered = m0_mask[k] ? (8'hFF >> (3'd7 - end_last)) : 8'h00;
    assign owned   = 8'hFF >> (3'd7 - owned_last);
    assign split   = 8'hFF >> (3'd7 - split_last);
    assign held    = m0_present[k] ? (8'hFF >> (3'd7 - present_last)) : 8'h00;
    assign second  = covered & held & split & ~owned;
    assign third   = covered & held & ~split;
    assign fresh   = covered & ~held;

    assign prefix_bytes[8*k +: 8] = covered & owned & held;
    assign fixed_bytes[8*k +: 8]  = fresh | (give_second ? second : 8'h00) | (give_third ? third : 8'h00);
  end

  // at most one slot at each position
  for (genvar k = 0; k < 4; k++) begin : g_position_check
    logic [SLOTS-1:0] at_position;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign at_position[i] = m0_slot_update[i] && m0_slot_position[i] == 2'(k);
    end

    always_ff @(posedge clk) begin
      if (rst_n && m0_valid) begin
        assert ($countones(at_position) <= 1);
      end
    end
  end

  assign pay_go         = go;
  assign pay_row        = row;
  assign pay_read       = go ? pay_read_need : 4'b0000;
  assign pay_write_next = pay_write_m0;

  // OWNERSHIP BANKS
  logic [63:0] own_read_data [2];

  for (genvar k = 0; k < 2; k++) begin : g_own_bank
    logic             enable;
    logic [ROW_W-1:0] address;

    assign enable  = m2_own_write[k] || (go && own_read[k]);
    assign address = m2_own_write[k] ? m2_row : own_address[k];

    sram_bank #(.WIDTH(64), .ROW_W(ROW_W)) u_own (
      .clk        (clk),
      .enable     (enable),
      .write      (m2_own_write[k]),
      .address    (address),
      .write_data (own_last_data[k]),
      .read_data  (own_read_data[k])
    );
  end

  // DECISION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      m1_ctx           <= m0_ctx;
      m1_pair          <= pair;
      m1_row           <= row;
      m1_mask          <= m0_mask;
      m1_present       <= m0_present;
      m1_prev_whole    <= m0_prev_whole;
      m1_prev_second   <= m0_prev_second;
      m1_prev_held     <= !m0_first || m0_prev_second;
      m1_slot_update   <= m0_slot_update;
      m1_slot_position <= m0_slot_position;
      m1_slot_last     <= m0_slot_last;
      m1_prefix_bytes  <= row[0] ? {prefix_bytes[15:0], prefix_bytes[31:16]} : prefix_bytes;
      m1_fixed_bytes   <= row[0] ? {fixed_bytes[15:0], fixed_bytes[31:16]} : fixed_bytes;
      m1_start         <= m0_start;
      m1_tag           <= m0_tag;
      m1_first         <= m0_first;
      m1_policy        <= policy[m0_ctx];
      m1_own_use_last  <= own_hit;
      m1_pay_use_last  <= pay_hit;
      m1_pay_write     <= pay_write_m0;
      for (int k = 0; k < 2; k++) begin
        m1_own_old_last[k]  <= pair == 1'(k) && own_hit[k];
        m1_own_old_read[k]  <= pair == 1'(k) && !own_hit[k];
        m1_prev_old_last[k] <= pair != 1'(k) && own_hit[k];
        m1_prev_old_read[k] <= pair != 1'(k) && !own_hit[k];
      end
      for (int k = 0; k < 4; k++) begin
        m1_pay_old_last[k] <= pair == 1'(k / 2) && pay_hit[k];
        m1_pay_old_read[k] <= pair == 1'(k / 2) && !pay_hit[k];
      end
    end
  end

  logic [63:0] own_old;
  logic [7:0]  prev_old_tag;
  logic [7:0]  record_start [4];
  logic [7:0]  record_tag   [4];

  // The old words are selected by one-hot flags, one for each source, so that the selects
  // of the path from the ownership macros through the decision are flops of their own rather
  // than one pair flop with the whole fan-out. The assertions check them against the pair.
  assign own_old = ({64{m1_own_old_last[0]}} & own_last_data[0]) | ({64{m1_own_old_read[0]}} & own_read_data[0])
                 | ({64{m1_own_old_last[1]}} & own_last_data[1]) | ({64{m1_own_old_read[1]}} & own_read_data[1]);
  assign prev_old_tag = ({8{m1_prev_old_last[0]}} & own_last_data[0][55:48]) | ({8{m1_prev_old_read[0]}} & own_read_data[0][55:48])
                      | ({8{m1_prev_old_last[1]}} & own_last_data[1][55:48]) | ({8{m1_prev_old_read[1]}} & own_read_data[1][55:48]);

  always_ff @(posedge clk) begin
    if (rst_n && m1_valid) begin
      assert (own_old == (m1_own_use_last[m1_pair] ? own_last_data[m1_pair] : own_read_data[m1_pair]));
      assert (prev_old_tag == (m1_own_use_last[~m1_pair] ? own_last_data[~m1_pair][55:48]
                                                          : own_read_data[~m1_pair][55:48]));
      for (int k = 0; k < 4; k++) begin
        assert (m1_pay_old_last[k] == (m1_pair == 1'(k / 2) && m1_pay_use_last[k]));
        assert (m1_pay_old_read[k] == (m1_pair == 1'(k / 2) && !m1_pay_use_last[k]));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_record
    assign record_start[k] = own_old[16*k + 8 +: 8];
    assign record_tag[k]   = own_old[16*k +: 8];
  end

  // owner tags at the fragment start and the granule before it
  logic       anchor_start_valid [CONTEXTS];
  logic [7:0] anchor_start_tag   [CONTEXTS];
  logic       anchor_prev_valid  [CONTEXTS];
  logic [7:0] anchor_prev_tag    [CONTEXTS];

  logic [1:0] start_slot;
  logic       first_start_valid;
  logic [7:0] first_start_tag;
  logic       first_prev_valid;
  logic [7:0] first_prev_tag;
  logic       start_valid;
  logic       prev_valid;
  logic [3:0] start_owner;
  logic [3:0] prev_owner;

  assign start_slot        = m1_start[1:0];
  assign first_start_valid = m1_present[start_slot];
  assign first_start_tag   = record_tag[start_slot];
  assign first_prev_valid  = m1_prev_whole;
  assign first_prev_tag    = m1_prev_second ? anchor_prev_tag[m1_ctx]
                           : ((start_slot != 2'd0) ? record_tag[start_slot - 2'd1] : prev_old_tag);

  assign start_valid = m1_first ? first_start_valid : anchor_start_valid[m1_ctx];
  assign prev_valid  = m1_first ? first_prev_valid  : anchor_prev_valid[m1_ctx];

  // Tag equalities are formed for every record pair first and selected afterwards, which keeps
  // the anchor select off the path from the macro output. A first window whose previous
  // granule has two owners finds the second one's tag already held, as a later window does.
  for (genvar k = 0; k < 4; k++) begin : g_owner
    logic [3:0] same;
    logic       same_prev;
    logic       same_anchor_start;
    logic       same_anchor_prev;

    for (genvar j = 0; j < 4; j++) begin : g_pair
      assign same[j] = record_tag[j] == record_tag[k];
    end

    assign same_prev         = prev_old_tag == record_tag[k];
    assign same_anchor_start = anchor_start_tag[m1_ctx] == record_tag[k];
    assign same_anchor_prev  = anchor_prev_tag[m1_ctx] == record_tag[k];

    assign start_owner[k] = m1_first ? same[start_slot] : same_anchor_start;
    assign prev_owner[k]  = m1_prev_held ? same_anchor_prev
                                         : ((start_slot != 2'd0) ? same[start_slot - 2'd1] : same_prev);
  end

  // A second owner's tag from a slot is held when the first window leaves the issue stage,
  // after the last window of the fragment before it has left the decision.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_anchor
    always_ff @(posedge clk) begin
      if (m1_valid && m1_first && m1_ctx == CTX_W'(c)) begin
        anchor_start_valid[c] <= first_start_valid;
        anchor_start_tag[c]   <= first_start_tag;
        anchor_prev_valid[c]  <= first_prev_valid;
      end
      if (go && m0_first && m0_prev_second && m0_ctx == CTX_W'(c)) begin
        anchor_prev_tag[c] <= m0_prev_tag;
      end else if (m1_valid && m1_first && m1_ctx == CTX_W'(c)) begin
        anchor_prev_tag[c] <= first_prev_tag;
      end
    end
  end

  logic [3:0]  take;
  logic [3:0]  write_new;
  logic [63:0] own_new;

  for (genvar k = 0; k < 4; k++) begin : g_take
    always_comb begin
      case (m1_policy)
        LAST:      take[k] = 1'b1;
        BSD:       take[k] = !(start_valid && start_owner[k]);
        BSD_RIGHT: take[k] = record_start[k] <= m1_start;
        LINUX:     take[k] = !(prev_valid && prev_owner[k]);
        default:   take[k] = 1'b0;
      endcase
    end

    assign write_new[k] = m1_mask[k] && (!m1_present[k] || take[k]);
    assign own_new[16*k +: 16] = write_new[k] ? {m1_start, m1_tag} : own_old[16*k +: 16];
  end

  // Byte selects by bank within the pair: bank {pair, x} holds window word x ^ row[0]. The
  // byte masks are already in bank order, so a granule's take meets them in one AND-OR.
  logic [1:0] take_even;
  logic [1:0] take_odd;
  logic [3:0] take_bank;

  assign take_even = m1_row[0] ? take[3:2] : take[1:0];
  assign take_odd  = m1_row[0] ? take[1:0] : take[3:2];
  assign take_bank = {take_odd, take_even};

  for (genvar k = 0; k < 4; k++) begin : g_byte_take
    assign pay_take[8*k +: 8] = ({8{take_bank[k]}} & m1_prefix_bytes[8*k +: 8]) | m1_fixed_bytes[8*k +: 8];
  end
  assign pay_old_last = m1_pay_old_last;
  assign pay_old_read = m1_pay_old_read;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid       <= 1'b0;
      m2_own_write   <= 2'b00;
      m2_pay_write   <= 4'b0000;
      own_last_valid <= 2'b00;
      pay_last_valid <= 4'b0000;
    end else begin
      m2_valid     <= m1_valid;
      m2_own_write <= m1_valid ? {m1_pair, ~m1_pair} : 2'b00;
      m2_pay_write <= m1_valid ? m1_pay_write : 4'b0000;
      if (m1_valid) begin
        own_last_valid[m1_pair] <= 1'b1;
        for (int k = 0; k < 4; k++) begin
          if (m1_pay_write[k]) begin
            pay_last_valid[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_ctx                  <= m1_ctx;
      m2_row                  <= m1_row;
      own_last_data[m1_pair]  <= own_new;
      own_last_row[m1_pair]   <= m1_row;
      for (int k = 0; k < 4; k++) begin
        if (m1_pay_write[k]) begin
          pay_last_row[k] <= m1_row;
        end
      end
    end
  end

  assign pay_write     = m2_pay_write;
  assign pay_write_row = m2_row;

  // SLOT SETTLING
  // Slots settle from the write stage, which keeps their registers off the path from the
  // ownership macros through the decision. Only the granule where a final fragment ends can
  // pass its old record to the slot, so one record is kept.
  logic [1:0]       record_position;
  logic [SLOTS-1:0] m2_slot_write;

  always_comb begin
    record_position = m1_slot_position[0];
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (m1_slot_update[i] && m1_slot_last[i] != 3'd7) begin
        record_position = m1_slot_position[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_slot_write <= '0;
    end else begin
      m2_slot_write <= m1_valid ? m1_slot_update : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid && |m1_slot_update) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_take[i] <= write_new[m1_slot_position[i]];
      end
      slot_single <= !(m1_policy == BSD || m1_policy == BSD_RIGHT || m1_policy == LINUX);
      slot_right  <= m1_policy == BSD_RIGHT;
      slot_last   <= m1_slot_last;
      slot_record <= own_old[16*record_position +: 16];
      slot_owner  <= {m1_start, m1_tag};
    end
  end

  assign slot_write     = m2_slot_write;
  assign slot_write_ctx = m2_ctx;

  // WINDOWS IN FLIGHT
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_busy
    assign busy[c] = (m0_valid && m0_ctx == CTX_W'(c))
                  || (m1_valid && m1_ctx == CTX_W'(c))
                  || (m2_valid && m2_ctx == CTX_W'(c));
  end

endmodule
