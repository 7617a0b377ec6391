`timescale 1ns/1ps
module frag_lane_tb;

  // SIZES
  localparam int IN_DEPTH = 10;
  localparam int RESET_CYCLES = 16;
  localparam int SYNC_CYCLES = 2;
  localparam int ROW_BUFFER = 4;
  localparam int STIM_DEPTH = 16384;
  localparam int RECORD_DEPTH = 1024;
  localparam int BEAT_DEPTH = 8192;
  localparam int SEGMENT_DEPTH = 128;
  localparam int EVENTS = 9;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int QUIET_CYCLES = 48;

  // COMMANDS
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_BEAT = 8'd1;
  localparam logic [7:0] OP_IDLE = 8'd2;
  localparam logic [7:0] OP_CONFIG = 8'd3;
  localparam logic [7:0] OP_TRIE = 8'd4;
  localparam logic [7:0] OP_DRAIN = 8'd5;
  localparam logic [7:0] OP_RESET = 8'd6;
  localparam logic [7:0] OP_GRANT = 8'd7;
  localparam logic [7:0] OP_WAIT_AVAIL = 8'd8;
  localparam logic [7:0] OP_CREDITS = 8'd9;
  localparam logic [7:0] OP_MARK = 8'd10;
  localparam logic [7:0] OP_WAIT_EVENT = 8'd11;
  localparam logic [7:0] OP_TIMEOUT_SPAN = 8'd12;
  localparam logic [7:0] OP_PACE = 8'd13;

  // RECORDS, POLICIES AND EVENTS
  localparam logic [1:0] STATUS_COMPLETE = 2'd0;
  localparam logic [1:0] STATUS_OVERSIZE = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_FRAGLIMIT = 2'd3;
  localparam int POLICY_FIRST = 0;
  localparam int POLICY_LAST = 1;
  localparam int POLICY_BSD = 2;
  localparam int POLICY_BSD_RIGHT = 3;
  localparam int POLICY_LINUX = 4;
  localparam int EVT_FRAGMENT = 0;
  localparam int EVT_COMPLETE = 1;
  localparam int EVT_OVERLAP = 2;
  localparam int EVT_LATE = 5;
  localparam int EVT_OVERSIZE = 6;
  localparam int EVT_TIMEOUT = 7;
  localparam int EVT_FRAG_LIMIT = 8;
  localparam int DIRECTED_DRAIN = 6000;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic [5:0]   in_count;
  logic [15:0]  in_offset;
  logic [31:0]  in_hash;
  logic         in_first;
  logic         in_end;
  logic         in_last_frag;
  logic         in_v6;
  logic [63:0]  in_key;
  logic         in_credit;
  logic         out_avail;
  logic         out_grant;
  logic         out_valid;
  logic [511:0] out_data;
  logic [6:0]   out_count;
  logic         out_last;
  logic [49:0]  out_user;
  logic         trie_valid;
  logic         trie_sel;
  logic [7:0]   trie_addr;
  logic [127:0] trie_data;
  logic [15:0]  cfg_timeout;
  logic [2:0]   cfg_default_policy;
  logic         evt_fragment;
  logic         evt_complete;
  logic         evt_overlap;
  logic         evt_collision;
  logic         evt_no_context;
  logic         evt_late;
  logic         evt_oversize;
  logic         evt_timeout;
  logic         evt_frag_limit;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  frag_lane dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_count           (in_count),
    .in_offset          (in_offset),
    .in_hash            (in_hash),
    .in_first           (in_first),
    .in_end             (in_end),
    .in_last_frag       (in_last_frag),
    .in_v6              (in_v6),
    .in_key             (in_key),
    .in_credit          (in_credit),
    .out_avail          (out_avail),
    .out_grant          (out_grant),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_count          (out_count),
    .out_last           (out_last),
    .out_user           (out_user),
    .trie_valid         (trie_valid),
    .trie_sel           (trie_sel),
    .trie_addr          (trie_addr),
    .trie_data          (trie_data),
    .cfg_timeout        (cfg_timeout),
    .cfg_default_policy (cfg_default_policy),
    .evt_fragment       (evt_fragment),
    .evt_complete       (evt_complete),
    .evt_overlap        (evt_overlap),
    .evt_collision      (evt_collision),
    .evt_no_context     (evt_no_context),
    .evt_late           (evt_late),
    .evt_oversize       (evt_oversize),
    .evt_timeout        (evt_timeout),
    .evt_frag_limit     (evt_frag_limit),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CASE FILES
  logic [511:0] stim [0:STIM_DEPTH-1];
  logic [127:0] records [0:RECORD_DEPTH-1];
  logic [527:0] beats [0:BEAT_DEPTH-1];
  logic [575:0] segments [0:SEGMENT_DEPTH-1];
  logic [31:0]  sizes [0:3];
  string        test_name;

  // BENCH STATE
  int   cycle;
  int   reset_edges;
  logic judging;
  int   credits;
  int   avail_pending;
  int   segment;
  int   segment_avail;
  int   segment_events [EVENTS];
  int   segment_first [EVENTS];
  logic grant_paused;
  int   grant_skip;
  logic grant_d1;
  logic grant_d2;
  logic grant_d3;
  logic record_taken [RECORD_DEPTH];
  logic record_done [RECORD_DEPTH];
  logic rx_active [16];
  int   rx_record [16];
  int   rx_beat [16];
  logic [49:0] rx_user [16];
  logic reset_armed;
  logic reset_mid_cycle;
  int   reset_delay;
  int   reset_length;
  logic window_open;
  logic window_stop;
  int   window_figure;
  int   window_cycles;
  int   window_beats;
  int   beats_sent;
  int   release_cycle;                // value of cycle at the first edge with rst_n high
  logic pace_armed;
  int   pace_first;
  int   pace_last;
  int   pace_start_beats;

  // The simulator finishes the time step after $finish, so only the first failure is printed.
  // With +keep_going the run goes on and lists up to 40 failures, and +trace lists beats and
  // events, for diagnosis.
  logic failed;
  logic keep_going;
  logic trace;
  int   failures;

  task automatic fail(input string message);
    failures++;
    if (keep_going && failures <= 40) $display("cycle %0d: %s", cycle, message);
    if (!keep_going && !failed) begin
      failed = 1'b1;
      $display("cycle %0d: error: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    keep_going = 1'b0;
    fail(message);
  endtask

  // EVENT PULSES
  logic [EVENTS-1:0] events_now;
  assign events_now = {evt_frag_limit, evt_timeout, evt_oversize, evt_late, evt_no_context,
                       evt_collision, evt_overlap, evt_complete, evt_fragment};

  function automatic string event_name(input int index);
    case (index)
      0: return "fragment";
      1: return "complete";
      2: return "overlap";
      3: return "collision";
      4: return "no_context";
      5: return "late";
      6: return "oversize";
      7: return "timeout";
      default: return "frag_limit";
    endcase
  endfunction

  // RECORD CHECK
  function automatic int find_record(input logic [49:0] user, input logic [511:0] data,
                                     input logic [6:0] count);
    int candidate;
    candidate = -1;
    for (int r = 0; r < sizes[1]; r++) begin
      logic [527:0] expected;
      logic         same;
      if (records[r][127:120] != segment[7:0] || record_taken[r]) continue;
      if (records[r][95:64] != user[31:0] || records[r][113:112] != user[37:36]) continue;
      if (records[r][107:96] != user[49:38]) continue;
      if (candidate < 0) candidate = r;
      expected = beats[records[r][63:32]];
      same = 1'b1;
      for (int i = 0; i < 64; i++) begin
        if (i < count && data[8*i +: 8] != expected[8*i +: 8]) same = 1'b0;
      end
      if (same) return r;
    end
    return candidate;
  endfunction

  task automatic receive_beat();
    int          context_number;
    int          r;
    int          index;
    int          wrong;
    int          first_wrong;
    logic [527:0] expected;
    context_number = int'(out_user[35:32]);
    if (!rx_active[context_number]) begin
      // the lane reads out one record at a time
      for (int c = 0; c < 16; c++) begin
        if (rx_active[c])
          fail($sformatf("record of context %0d starts inside the record of context %0d",
                         context_number, c));
      end
      r = find_record(out_user, out_data, out_count);
      if (r < 0)
        fail($sformatf("unexpected record: hash %08x status %0d length %0d context %0d",
                       out_user[31:0], out_user[37:36], out_user[49:38], context_number));
      rx_active[context_number] = 1'b1;
      rx_record[context_number] = r;
      rx_beat[context_number] = 0;
      rx_user[context_number] = out_user;
      record_taken[r] = 1'b1;
    end
    r = rx_record[context_number];
    if (out_user !== rx_user[context_number])
      fail($sformatf("out_user changed inside a record: %013x, first beat %013x",
                     out_user, rx_user[context_number]));
    if (rx_beat[context_number] >= int'(records[r][31:0]))
      fail($sformatf("record of hash %08x longer than %0d beats", out_user[31:0], records[r][31:0]));
    index = int'(records[r][63:32]) + rx_beat[context_number];
    expected = beats[index];
    if (out_count !== expected[526:520])
      fail($sformatf("hash %08x beat %0d: out_count %0d, expected %0d", out_user[31:0],
                     rx_beat[context_number], out_count, expected[526:520]));
    if (out_last !== expected[512])
      fail($sformatf("hash %08x beat %0d: out_last %0b, expected %0b", out_user[31:0],
                     rx_beat[context_number], out_last, expected[512]));
    wrong = 0;
    first_wrong = -1;
    for (int i = 0; i < 64; i++) begin
      if ((i < out_count && out_data[8*i +: 8] !== expected[8*i +: 8])
          || (i >= out_count && out_data[8*i +: 8] !== 8'h00)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    end
    if (wrong != 0)
      fail($sformatf("hash %08x beat %0d: %0d bytes wrong from byte %0d (%02x, expected %02x)",
                     out_user[31:0], rx_beat[context_number], wrong, first_wrong,
                     out_data[8*first_wrong +: 8],
                     first_wrong < out_count ? expected[8*first_wrong +: 8] : 8'h00));
    rx_beat[context_number]++;
    if (out_last) begin
      rx_active[context_number] = 1'b0;
      record_done[r] = 1'b1;
    end
  endtask

  // OUTPUT MONITOR AND GRANTS
  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fatal("watchdog");
    if (rst_n) reset_edges = 0;
    if (!rst_n) release_cycle = cycle + 1;
    if (judging) begin
      if ($isunknown({in_credit, out_avail, out_valid, out_last, events_now}))
        fail("control output unknown after reset");

      if (in_credit) begin
        credits++;
        if (credits > IN_DEPTH) fail($sformatf("credits returned beyond IN_DEPTH (%0d)", credits));
      end

      for (int i = 0; i < EVENTS; i++) begin
        if (events_now[i] && segment_events[i] == 0) segment_first[i] = cycle;
        if (events_now[i]) segment_events[i]++;
        if (events_now[i] && trace) $display("cycle %0d: evt_%s", cycle, event_name(i));
      end

      if (out_avail) begin
        avail_pending++;
        segment_avail++;
        if (avail_pending > ROW_BUFFER)
          fail($sformatf("%0d beats announced and not granted, more than the row buffer holds",
                         avail_pending));
      end

      if (out_valid !== grant_d3)
        fail($sformatf("out_valid %0b, out_grant three cycles earlier %0b", out_valid, grant_d3));
      if (!out_valid && (out_data !== '0 || out_user !== '0 || out_count !== '0 || out_last !== 1'b0))
        fail("out_data, out_user, out_count or out_last not zero while out_valid is low");
      if (out_valid) receive_beat();

      if (window_open) begin
        window_cycles++;
        if (in_valid) window_beats++;
        if (window_stop && window_cycles % 2 == 0) begin
          window_open = 1'b0;
          if (window_figure == 0)
            $display("FIGURE lane_beats_per_cycle %0.4f", real'(window_beats) / real'(window_cycles));
          else
            $display("FIGURE edge_load_beats_per_cycle %0.4f", real'(window_beats) / real'(window_cycles));
          $display("window of %0d cycles, %0d beats", window_cycles, window_beats);
        end
      end

      grant_d3 = grant_d2;
      grant_d2 = grant_d1;
      grant_d1 = out_grant;
      if (avail_pending > 0 && !grant_paused && int'($urandom_range(15)) >= grant_skip) begin
        out_grant <= 1'b1;
        avail_pending--;
      end else begin
        out_grant <= 1'b0;
      end
    end else begin
      // outputs are 0 from the first edge after rst_n falls
      if (!rst_n) begin
        reset_edges++;
        if (reset_edges > 1 && ({in_credit, out_avail, out_valid, out_last, events_now} !== '0
                                || out_data !== '0 || out_user !== '0 || out_count !== '0))
          fail($sformatf("lane outputs not 0 while rst_n is low: credit %b avail %b valid %b last %b evt %b count %0d, out_data %0s, out_user %013x", in_credit, out_avail, out_valid, out_last, events_now, out_count, out_data === '0 ? "0" : "not 0", out_user));
      end
      out_grant <= 1'b0;
      grant_d1 = 1'b0;
      grant_d2 = 1'b0;
      grant_d3 = 1'b0;
      avail_pending = 0;
    end
  end

  // SEGMENTS
  task automatic close_segment(input logic cut);
    logic [575:0] limits;
    limits = segments[segment];
    for (int i = 0; i < EVENTS; i++) begin
      int low;
      int high;
      low = int'(limits[64*i +: 32]);
      high = int'(limits[64*i + 32 +: 32]);
      if (segment_events[i] > high || (!cut && segment_events[i] < low))
        fail($sformatf("segment %0d: %0d evt_%s pulses, expected %0d to %0d", segment,
                       segment_events[i], event_name(i), low, high));
    end
    if (!cut) begin
      for (int r = 0; r < sizes[1]; r++) begin
        if (records[r][127:120] == segment[7:0] && !record_done[r])
          fail($sformatf("segment %0d: record of hash %08x status %0d not received", segment,
                         records[r][95:64], records[r][113:112]));
      end
    end
    if (cut)
      $display("cycle %0d: segment %0d cut by reset", cycle, segment);
    else
      $display("cycle %0d: segment %0d checked", cycle, segment);
    segment++;
    segment_avail = 0;
    for (int i = 0; i < EVENTS; i++) segment_events[i] = 0;
    for (int c = 0; c < 16; c++) rx_active[c] = 1'b0;
  endtask

  function automatic logic segment_received();
    for (int r = 0; r < sizes[1]; r++) begin
      if (records[r][127:120] == segment[7:0] && !record_done[r]) return 1'b0;
    end
    for (int c = 0; c < 16; c++) begin
      if (rx_active[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // DRIVER
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = '0;
    in_count = '0;
    in_offset = '0;
    in_hash = '0;
    in_first = 1'b0;
    in_end = 1'b0;
    in_last_frag = 1'b0;
    in_v6 = 1'b0;
    in_key = '0;
    trie_valid = 1'b0;
    trie_sel = 1'b0;
    trie_addr = '0;
    trie_data = '0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  // The lane synchronizes rst_n again, so its reset ends SYNC_CYCLES edges after rst_n rises.
  // The driver then stands at the falling edge, so that the first access is taken at the
  // next rising edge, the first after the release.
  task automatic wait_for_release();
    repeat (SYNC_CYCLES) @(posedge clk);
    @(negedge clk);
  endtask

  // The reset is asserted at the current time and held for exactly length periods, so
  // that it spans length rising edges whatever its phase.
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    judging = 1'b0;
    idle_inputs();
    close_segment(1'b1);
    #(period_ns * length);
    rst_n = 1'b1;
    credits = IN_DEPTH;
    avail_pending = 0;
    judging = 1'b1;
    wait_for_release();
  endtask

  task automatic armed_reset();
    reset_armed = 1'b0;
    repeat (reset_delay) next_cycle();
    // Keep both reset edges off the clock edges, so that the bench does not race the clock.
    #(period_ns * (reset_mid_cycle ? 0.3 : 0.05));
    apply_reset(reset_length);
  endtask

  task automatic send_beat(input logic [511:0] command);
    repeat (int'(command[391:384])) next_cycle();
    while (credits <= 0) next_cycle();
    in_valid = 1'b1;
    in_data = command[255:0];
    in_key = command[319:256];
    in_hash = command[351:320];
    in_offset = command[367:352];
    in_count = command[373:368];
    in_first = command[376];
    in_end = command[377];
    in_last_frag = command[378];
    in_v6 = command[379];
    credits--;
    beats_sent++;
    if (pace_armed) begin
      if (pace_first < 0) pace_first = cycle;
      pace_last = cycle;
    end
    if (trace)
      $display("cycle %0d: beat %0d hash %08x offset %0d count %0d%s%s%s", cycle, beats_sent - 1,
               in_hash, in_offset, in_count, in_first ? " first" : "", in_end ? " end" : "",
               in_last_frag ? " final" : "");
    if (reset_armed) begin
      armed_reset();
      return;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic wait_until_drained(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      next_cycle();
      waited++;
      if (waited > limit)
        fatal($sformatf("segment %0d not drained after %0d cycles (credits %0d, avail pending %0d)",
                       segment, limit, credits, avail_pending));
      if (segment_received() && credits == IN_DEPTH && avail_pending == 0 && !out_grant && !grant_d1
          && !grant_d2 && !grant_d3)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // DIRECTED CASES
  // Each case is one flow of numbered fragments. Byte b of fragment n carries pattern(n, b),
  // so the expected record follows from which fragment the host keeps for each byte.
  logic [31:0] directed_hash;
  logic [63:0] directed_key;
  logic [7:0]  directed_salt;
  int          owner [2048];

  function automatic logic [7:0] pattern(input int fragment, input int position);
    return 8'(fragment * 131 + position * 29) ^ directed_salt;
  endfunction

  // owner of each byte from a string of fragment numbers, "2200" = bytes 0 and 1 from fragment 2
  task automatic owners_from(input string text);
    for (int b = 0; b < text.len(); b++) owner[b] = int'(text[b]) - int'("0");
  endtask

  // The case file can leave contexts in discard with no timeout, so the directed cases
  // start from a reset.
  task automatic restart_lane();
    next_cycle();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    judging = 1'b0;
    idle_inputs();
    #(period_ns * RESET_CYCLES);
    rst_n = 1'b1;
    credits = IN_DEPTH;
    avail_pending = 0;
    for (int c = 0; c < 16; c++) rx_active[c] = 1'b0;
    judging = 1'b1;
    wait_for_release();
    grant_paused = 1'b0;
    grant_skip = 4;
  endtask

  // Empty root nodes make every walk end at the root with cfg_default_policy.
  task automatic clear_trie_roots();
    for (int node = 0; node < 2; node++) begin
      for (int sel = 0; sel < 2; sel++) begin
        trie_valid = 1'b1;
        trie_sel = 1'(sel);
        trie_addr = 8'(node);
        trie_data = '0;
        next_cycle();
      end
    end
  endtask

  // a new flow and an expected segment in which every event count is 0
  task automatic directed_segment(input int policy, input int timeout);
    directed_hash = $urandom;
    directed_key = {32'd0, 32'($urandom)};
    directed_salt = 8'($urandom);
    cfg_default_policy = 3'(policy);
    cfg_timeout = 16'(timeout);
    segments[segment] = '0;
    sizes[3] = segment + 1;
    for (int b = 0; b < 2048; b++) owner[b] = 0;
  endtask

  task automatic expect_events(input int index, input int low, input int high);
    segments[segment][64 * index +: 32] = low;
    segments[segment][64 * index + 32 +: 32] = high;
  endtask

  // a record of the directed flow in the open segment, its bytes taken from owner[]
  task automatic expect_record(input logic [1:0] status, input int length);
    int first_beat;
    int count;
    first_beat = int'(sizes[2]);
    count = status == STATUS_COMPLETE ? (length + 63) / 64 : 1;
    for (int k = 0; k < count; k++) begin
      logic [527:0] word;
      int valid;
      word = '0;
      valid = status != STATUS_COMPLETE ? 0 : (length - 64 * k > 64 ? 64 : length - 64 * k);
      for (int i = 0; i < valid; i++) word[8 * i +: 8] = pattern(owner[64 * k + i], 64 * k + i);
      word[526:520] = 7'(valid);
      word[512] = k == count - 1;
      beats[sizes[2]] = word;
      sizes[2]++;
    end
    records[sizes[1]] = {segment[7:0], 6'd0, status, 4'd0, 12'(length), directed_hash,
                         32'(first_beat), 32'(count)};
    sizes[1]++;
  endtask

  // fragment `fragment` of the directed flow, [offset, offset + length), in lane beats of up
  // to 32 bytes; `gap` idle cycles go before its first beat
  task automatic send_fragment(input int fragment, input int offset, input int length,
                               input logic final_fragment, input int gap);
    int position;
    position = 0;
    while (position < length) begin
      logic [511:0] command;
      int size;
      size = length - position > 32 ? 32 : length - position;
      command = '0;
      command[511:504] = OP_BEAT;
      for (int i = 0; i < 32; i++)
        command[8 * i +: 8] = i < size ? pattern(fragment, offset + position + i) : 8'($urandom);
      command[319:256] = directed_key;
      command[351:320] = directed_hash;
      command[367:352] = 16'(offset + position);
      command[373:368] = 6'(size);
      command[376] = position == 0;
      command[377] = position + size == length;
      command[378] = final_fragment;
      command[391:384] = position == 0 ? 8'(gap) : 8'd0;
      send_beat(command);
      position += size;
    end
  endtask

  task automatic directed_drain(input string name);
    wait_until_drained(DIRECTED_DRAIN);
    $display("cycle %0d: %s", cycle, name);
    close_segment(1'b0);
  endtask

  // LATE BEATS AFTER A COMPLETION
  // A 72-byte datagram completes at its third beat and a beat reaching past 2 KB follows
  // `delay` cycles later. The record waits for its grant, so the context stays closed.
  task automatic oversize_after_completion(input int delay, input int policy);
    directed_segment(policy, 0);
    for (int b = 0; b < 72; b++) owner[b] = b < 32 ? 0 : 1;
    expect_record(STATUS_COMPLETE, 72);
    expect_events(EVT_FRAGMENT, 2, 2);
    expect_events(EVT_COMPLETE, 1, 1);
    expect_events(EVT_LATE, 1, 1);
    grant_paused = 1'b1;
    send_fragment(0, 0, 32, 1'b0, 0);
    send_fragment(1, 32, 40, 1'b1, 0);
    send_fragment(2, 2040, 16, 1'b0, delay);
    repeat (24) next_cycle();
    grant_paused = 1'b0;
    directed_drain($sformatf("beat past 2 KB %0d cycles after the completing beat, policy %0d",
                             delay, policy));
  endtask

  // a copy of the final fragment with other bytes, then another fragment, after the completion
  task automatic fragments_after_completion(input int delay, input int policy);
    directed_segment(policy, 0);
    for (int b = 0; b < 104; b++) owner[b] = b / 32 < 2 ? b / 32 : 2;
    expect_record(STATUS_COMPLETE, 104);
    expect_events(EVT_FRAGMENT, 3, 3);
    expect_events(EVT_COMPLETE, 1, 1);
    expect_events(EVT_LATE, 4, 4);
    grant_paused = 1'b1;
    send_fragment(0, 0, 32, 1'b0, 0);
    send_fragment(1, 32, 32, 1'b0, 0);
    send_fragment(2, 64, 40, 1'b1, 0);
    send_fragment(3, 64, 40, 1'b1, delay);
    send_fragment(4, 0, 64, 1'b0, 0);
    repeat (24) next_cycle();
    grant_paused = 1'b0;
    directed_drain($sformatf("final copy and a fragment %0d cycles after the completing beat, policy %0d",
                             delay, policy));
  endtask

  task automatic late_after_completion();
    restart_lane();
    for (int delay = 0; delay < 6; delay++) oversize_after_completion(delay, delay % 5);
    for (int delay = 0; delay < 6; delay++) fragments_after_completion(delay, (delay + 2) % 5);
  endtask

  // The 255th fragment (tag 254) completes the datagram and a 256th first beat follows while
  // the input buffer is still full of the earlier fragments.
  task automatic completion_at_last_tag(input int delay);
    directed_segment(POLICY_FIRST, 0);
    for (int b = 0; b < 2040; b++) owner[b] = b / 8;
    expect_record(STATUS_COMPLETE, 2040);
    expect_events(EVT_FRAGMENT, 255, 255);
    expect_events(EVT_COMPLETE, 1, 1);
    expect_events(EVT_LATE, 1, 1);
    for (int fragment = 0; fragment < 255; fragment++)
      send_fragment(fragment, 8 * fragment, 8, fragment == 254, 0);
    send_fragment(255, 0, 8, 1'b0, delay);
    directed_drain($sformatf("256th fragment %0d cycles after the one that completes", delay));
  endtask

  task automatic late_after_last_tag();
    restart_lane();
    for (int delay = 0; delay < 3; delay++) completion_at_last_tag(delay);
  endtask

  // FINAL FRAGMENTS THAT END INSIDE A GRANULE
  // A case lists its fragments in order of arrival as "[8,12)F [0,8)", F for a final one.
  // Each fragment goes as lane beats of up to 32 bytes, with `gap` idle cycles before its
  // first. A case that never completes closes by its timeout.
  localparam int PARTIAL_TIMEOUT = 16;
  int fragment_start [16];
  int fragment_end [16];
  logic fragment_final [16];

  function automatic int parse_fragments(input string text);
    int count;
    int number;
    count = 0;
    number = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      if (character >= "0" && character <= "9") begin
        number = 10 * number + int'(character) - int'("0");
      end else if (character == "[") begin
        number = 0;
        fragment_final[count] = 1'b0;
      end else if (character == ",") begin
        fragment_start[count] = number;
        number = 0;
      end else if (character == ")") begin
        fragment_end[count] = number;
        count++;
      end else if (character == "F") begin
        fragment_final[count - 1] = 1'b1;
      end
    end
    return count;
  endfunction

  // late_from >= 0: the fragment before it meets the ownership limit and closes the context
  // as FRAGLIMIT, and from it on every lane beat is late. The window that meets the limit
  // counts in `overlaps` when it covers a granule with a byte present, as the context is
  // still open when it issues.
  task automatic partial_case(input string policy_name, input int policy, input int gap,
                              input string fragments, input logic [1:0] status,
                              input string owners, input int overlaps, input int late_from,
                              input int timeout = PARTIAL_TIMEOUT);
    int count;
    int late;
    count = parse_fragments(fragments);
    directed_segment(policy, timeout);
    owners_from(owners);
    expect_record(status, status == STATUS_COMPLETE ? owners.len() : 0);
    case (status)
      STATUS_COMPLETE: expect_events(EVT_COMPLETE, 1, 1);
      STATUS_TIMEOUT: expect_events(EVT_TIMEOUT, 1, 1);
      default: expect_events(EVT_FRAG_LIMIT, 1, 1);
    endcase
    expect_events(EVT_OVERLAP, overlaps, overlaps);
    if (late_from < 0) begin
      expect_events(EVT_FRAGMENT, count, count);
    end else begin
      // The limit is found at the window, after the fragment's first beat joined the context.
      late = 0;
      for (int f = late_from; f < count; f++) late += (fragment_end[f] - fragment_start[f] + 31) / 32;
      expect_events(EVT_FRAGMENT, late_from, late_from);
      expect_events(EVT_LATE, late, late);
    end
    for (int f = 0; f < count; f++)
      send_fragment(f, fragment_start[f], fragment_end[f] - fragment_start[f], fragment_final[f], gap);
    directed_drain($sformatf("%s %s, gap %0d", policy_name, fragments, gap));
  endtask

  task automatic partial_granules();
    restart_lane();
    clear_trie_roots();
    for (int gap = 0; gap <= 16; gap += 16) begin
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [8,14)F [0,8)",
                   STATUS_COMPLETE, "22222222000011", 1, -1);
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [16,24)F [0,8)",
                   STATUS_TIMEOUT, "", 0, -1);
      partial_case("last", POLICY_LAST, gap, "[8,14)F [8,12)F [16,24)F [0,8)",
                   STATUS_TIMEOUT, "", 1, -1);
      partial_case("BSD", POLICY_BSD, gap, "[8,12)F [8,15)F [0,8)",
                   STATUS_COMPLETE, "222222220000111", 1, -1);
      partial_case("first", POLICY_FIRST, gap, "[16,17)F [8,15)F [0,17)F",
                   STATUS_COMPLETE, "22222222111111120", 1, -1);

      // B = [16,32) is trimmed to start at byte 20 and owns byte 23, so it keeps granule 3
      // against N = [24,32), although the record of granule 2 names A = [8,20).
      partial_case("Linux", POLICY_LINUX, gap, "[8,20)F [16,32) [24,32) [32,40)F [0,8)",
                   STATUS_COMPLETE, "4444444400000000000011111111111133333333", 2, -1);

      // A window that ends inside the bytes of a second owner takes them up to its end under
      // BSD and Linux. Under BSD-right granule 1 keeps three owners.
      partial_case("BSD", POLICY_BSD, gap, "[8,9)F [8,11)F [0,10)F",
                   STATUS_COMPLETE, "2222222222", 2, -1);
      partial_case("Linux", POLICY_LINUX, gap, "[8,11)F [8,9)F [0,10)F",
                   STATUS_COMPLETE, "2222222222", 2, -1);
      partial_case("BSD-right", POLICY_BSD_RIGHT, gap, "[8,10)F [8,9)F [0,11)F",
                   STATUS_COMPLETE, "22222222102", 2, -1);

      // slot limits: a fifth granule that a final fragment ends inside, and a fourth owner
      // of granule 2 or 3 under BSD-right, from a window that splits an owner's bytes or
      // from one that starts before all three owners
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [16,20)F [24,28)F [32,36)F [40,44)F [0,8)",
                   STATUS_FRAGLIMIT, "", 0, 5);
      partial_case("BSD-right", POLICY_BSD_RIGHT, gap, "[32,33)F [24,34)F [8,36)F [16,35)F [0,8)",
                   STATUS_FRAGLIMIT, "", 5, 4);
      // owners with one start count as one under BSD-right
      partial_case("BSD-right", POLICY_BSD_RIGHT, gap, "[16,18)F [16,17)F [8,20)F [8,19)F [0,8)",
                   STATUS_COMPLETE, "4444444433333333103", 3, -1);
      partial_case("BSD-right", POLICY_BSD_RIGHT, gap, "[24,25)F [16,26)F [8,27)F [0,28)F [0,8)",
                   STATUS_FRAGLIMIT, "", 3, 4);

      // Under first later fragments take no present byte, so [8,13) needs no third owner.
      // Under BSD [0,15) takes the bytes of both owners of granule 1.
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [8,14)F [8,13)F [0,8)",
                   STATUS_COMPLETE, "3333333300001", 2, -1);
      partial_case("BSD", POLICY_BSD, gap, "[8,12)F [8,14)F [0,15)F",
                   STATUS_COMPLETE, "222222222222222", 2, -1);

      // All four slots taken and a final fragment that ends inside the whole granule 5:
      // first and last need no slot for it, BSD does.
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [16,20)F [24,28)F [32,36)F [40,48) [40,44)F [0,40)",
                   STATUS_COMPLETE, "66666666000066661111666622226666333366664444", 3, -1);
      partial_case("last", POLICY_LAST, gap, "[8,12)F [16,20)F [24,28)F [32,36)F [40,48) [40,44)F [0,40)",
                   STATUS_COMPLETE, "66666666666666666666666666666666666666665555", 3, -1);
      partial_case("BSD", POLICY_BSD, gap, "[8,12)F [16,20)F [24,28)F [32,36)F [40,48) [40,44)F [0,40)",
                   STATUS_FRAGLIMIT, "", 1, 6);

      // A window that ends at byte 4 of granule 3, where B = [24,40) owns bytes 4 to 7,
      // leaves B the second owner, which the Linux anchor of [32,40) then names.
      partial_case("Linux", POLICY_LINUX, gap, "[16,28)F [24,40) [8,28)F [32,40)F [0,8)",
                   STATUS_COMPLETE, "4444444422222222222222222222111111111111", 3, -1);
      partial_case("Linux", POLICY_LINUX, gap, "[16,28)F [24,40) [24,28)F [32,40)F [0,16)",
                   STATUS_COMPLETE, "4444444444444444000000000000111111111111", 3, -1);

      // Under BSD-right [0,18) starts before B = [8,22) and keeps none of granule 2.
      partial_case("BSD-right", POLICY_BSD_RIGHT, gap, "[16,20)F [8,22)F [0,18)F",
                   STATUS_COMPLETE, "222222221111111100", 2, -1);
    end

    // Final fragments that end at different bytes of one granule. Under first [0,22) takes
    // none of the bytes that [16,22) owns, and under last [0,16) takes the whole granule, so
    // both complete. Three granules that final fragments end inside take three slots, and
    // the fillers complete the datagram.
    for (int gap = 0; gap <= 4; gap += 4) begin
      partial_case("first", POLICY_FIRST, gap, "[8,12)F [16,20)F [24,28)F [0,8) [8,16) [16,24)",
                   STATUS_COMPLETE, "3333333300004444111155552222", 2, -1);
      partial_case("first", POLICY_FIRST, gap, "[16,22)F [16,29)F [8,16) [0,22)F",
                   STATUS_COMPLETE, "3333333322222222000000", 2, -1, 4);
      partial_case("last", POLICY_LAST, gap, "[8,14)F [8,12)F [16,20)F [0,16)",
                   STATUS_COMPLETE, "33333333333333332222", 2, -1, 4);
    end
  endtask

  // TIMEOUT BEHIND A FINAL FRAGMENT
  // The final fragment [32,64) opens the context with cfg_timeout 1, and the two beats of a
  // later fragment follow on the next cycles, while the final fragment's window is still
  // before the completion check. The allocating beat is sent at `phase` of the lane's 16-cycle
  // tick, counted from the first edge with rst_n high, so that over the 16 phases the timeout
  // falls at every point of the later fragment's way through the lane.
  localparam logic [31:0] TICK_HASH = 32'h1234_5670;
  localparam logic [63:0] TICK_KEY = 64'h0000_0000_0a00_0001;

  task automatic send_at_phase(input int phase);
    while ((cycle + 1 - release_cycle) % 16 != phase) next_cycle();
  endtask

  // [32,96) is taken behind the final fragment, so it counts as a fragment and none of its
  // beats is late, and the datagram closes by its timeout. Whether its window issues before
  // the close, and so counts an overlap, depends on the phase.
  task automatic speculative_fragment_at_timeout(input int phase);
    directed_segment(POLICY_FIRST, 1);
    directed_hash = TICK_HASH;
    directed_key = TICK_KEY;
    expect_record(STATUS_TIMEOUT, 0);
    expect_events(EVT_FRAGMENT, 2, 2);
    expect_events(EVT_TIMEOUT, 1, 1);
    expect_events(EVT_OVERLAP, 0, 1);
    send_at_phase(phase);
    send_fragment(0, 32, 32, 1'b1, 0);
    send_fragment(1, 32, 64, 1'b0, 0);
    wait_until_drained(DIRECTED_DRAIN);

    // An evt_timeout 2 cycles after the allocating evt_fragment is the earliest that T = 1
    // allows, and the timeout then falls in the cycle in which the lane takes the last beat,
    // two behind the allocating one. Whether that beat is taken or dropped as late is free.
    if (segment_first[EVT_TIMEOUT] - segment_first[EVT_FRAGMENT] == 2) expect_events(EVT_LATE, 0, 1);
    $display("cycle %0d: [32,64)F [32,96), timeout 1, allocation at phase %0d", cycle, phase);
    close_segment(1'b0);
  endtask

  // The beat at 2048 waits for the final fragment's window and defers the timeout, so it
  // closes the context as oversize. The discarding context is then freed by its timeout
  // without a record.
  task automatic oversize_beat_at_timeout(input int phase);
    directed_segment(POLICY_FIRST, 1);
    directed_hash = TICK_HASH;
    directed_key = TICK_KEY;
    expect_record(STATUS_OVERSIZE, 0);
    expect_events(EVT_FRAGMENT, 2, 2);
    expect_events(EVT_OVERSIZE, 1, 1);
    send_at_phase(phase);
    send_fragment(0, 32, 32, 1'b1, 0);
    send_fragment(1, 2016, 40, 1'b0, 0);
    directed_drain($sformatf("[32,64)F [2016,2056), timeout 1, allocation at phase %0d", phase));
  endtask

  task automatic timeouts_behind_final();
    restart_lane();
    clear_trie_roots();
    for (int phase = 0; phase < 16; phase++) speculative_fragment_at_timeout(phase);
    for (int phase = 0; phase < 16; phase++) oversize_beat_at_timeout(phase);
  endtask

  // CASE FILE
  // A case set numbers its segments from 0, so loading one starts the count again.
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/lane_", name, "/"};
    for (int i = 0; i < 4; i++) sizes[i] = '0;
    $readmemh({folder, "sizes.hex"}, sizes);
    if (sizes[0] == 0) fatal({"no case files for test ", name});
    $readmemh({folder, "stim.hex"}, stim, 0, int'(sizes[0]) - 1);
    if (sizes[1] != 0) $readmemh({folder, "records.hex"}, records, 0, int'(sizes[1]) - 1);
    if (sizes[2] != 0) $readmemh({folder, "beats.hex"}, beats, 0, int'(sizes[2]) - 1);
    $readmemh({folder, "segments.hex"}, segments, 0, int'(sizes[3]) - 1);
    segment = 0;
    for (int r = 0; r < RECORD_DEPTH; r++) begin
      record_taken[r] = 1'b0;
      record_done[r] = 1'b0;
    end
    $display("lane_%0s: %0d commands, %0d records, %0d segments, period %0.3f ns", name, sizes[0],
             sizes[1], sizes[3], period_ns);
  endtask

  task automatic check_segment_count(input string name);
    if (segment != int'(sizes[3]))
      fail($sformatf("%0s: %0d of %0d segments checked", name, segment, sizes[3]));
  endtask

  task automatic run_case();
    logic [511:0] command;
    int           pc;
    logic         running;

    pc = 0;
    running = 1'b1;
    while (running) begin
      if (pc >= int'(sizes[0])) fatal("command list ends without END");
      command = stim[pc];
      pc++;
      case (command[511:504])
        OP_END: running = 1'b0;

        OP_BEAT: send_beat(command);

        OP_IDLE: repeat (int'(command[31:0])) next_cycle();

        OP_CONFIG: begin
          cfg_timeout = command[15:0];
          cfg_default_policy = command[18:16];
        end

        OP_TRIE: begin
          trie_valid = 1'b1;
          trie_data = command[127:0];
          trie_addr = command[135:128];
          trie_sel = command[136];
          next_cycle();
        end

        OP_DRAIN: begin
          wait_until_drained(int'(command[31:0]));
          close_segment(1'b0);
        end

        OP_RESET: begin
          reset_delay = int'(command[15:8]);
          reset_length = int'(command[31:16]);
          reset_mid_cycle = command[32];
          reset_armed = 1'b1;
          if (command[3:0] == 4'd2) begin
            while (!out_grant) next_cycle();
            armed_reset();
          end else if (command[3:0] == 4'd0) begin
            armed_reset();
          end
        end

        OP_GRANT: begin
          grant_paused = command[0];
          grant_skip = int'(command[11:8]);
        end

        OP_WAIT_AVAIL: begin
          int waited;
          waited = 0;
          while (segment_avail < int'(command[15:0])) begin
            next_cycle();
            waited++;
            if (waited > int'(command[47:16])) fatal("out_avail pulses did not come");
          end
        end

        OP_CREDITS: begin
          if (credits != int'(command[7:0]))
            fail($sformatf("%0d credits held by the bench, expected %0d", credits, command[7:0]));
        end

        OP_MARK: begin
          if (command[0]) begin
            window_open = 1'b1;
            window_figure = int'(command[15:8]);
            window_stop = 1'b0;
            window_cycles = 0;
            window_beats = 0;
          end else begin
            window_stop = 1'b1;
          end
        end

        OP_WAIT_EVENT: begin
          int waited;
          waited = 0;
          while (segment_events[int'(command[3:0])] < int'(command[23:8])) begin
            next_cycle();
            waited++;
            if (waited > int'(command[55:24])) fatal($sformatf("evt_%s did not come", event_name(int'(command[3:0]))));
          end
        end

        // The segment's first evt_timeout follows its first evt_fragment by 16 x (T - 1) + 2
        // to 16 x T + 1 cycles.
        OP_TIMEOUT_SPAN: begin
          int span;
          int units;
          units = int'(command[15:0]);
          span = segment_first[7] - segment_first[0];
          if (segment_events[7] == 0 || segment_events[0] == 0)
            fail("no evt_fragment and evt_timeout pulses to time the timeout");
          else if (span < 16 * (units - 1) + 2 || span > 16 * units + 1)
            fail($sformatf("evt_timeout came %0d cycles after evt_fragment, expected %0d to %0d",
                           span, 16 * (units - 1) + 2, 16 * units + 1));
        end

        // Beats sent between the two pace commands go out in at most the given number of
        // cycles from the first to the last.
        OP_PACE: begin
          if (command[0]) begin
            pace_armed = 1'b1;
            pace_first = -1;
            pace_start_beats = beats_sent;
          end else begin
            pace_armed = 1'b0;
            if (beats_sent - pace_start_beats != int'(command[31:16]))
              fail($sformatf("%0d beats paced, expected %0d", beats_sent - pace_start_beats,
                             command[31:16]));
            else if (pace_last - pace_first > int'(command[47:32]))
              fail($sformatf("%0d beats took %0d cycles from the first to the last, at most %0d expected",
                             beats_sent - pace_start_beats, pace_last - pace_first, command[47:32]));
          end
        end

        default: fatal($sformatf("bad command %0d at line %0d", command[511:504], pc - 1));
      endcase
    end
  endtask

  initial begin
    int           seed;

    cycle = 0;
    reset_edges = 0;
    failed = 1'b0;
    failures = 0;
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    judging = 1'b0;
    credits = IN_DEPTH;
    avail_pending = 0;
    segment = 0;
    segment_avail = 0;
    for (int i = 0; i < EVENTS; i++) segment_events[i] = 0;
    for (int i = 0; i < EVENTS; i++) segment_first[i] = 0;
    grant_paused = 1'b0;
    grant_skip = 4;
    grant_d1 = 1'b0;
    grant_d2 = 1'b0;
    grant_d3 = 1'b0;
    for (int r = 0; r < RECORD_DEPTH; r++) begin
      record_taken[r] = 1'b0;
      record_done[r] = 1'b0;
    end
    for (int c = 0; c < 16; c++) begin
      rx_active[c] = 1'b0;
      rx_record[c] = 0;
      rx_beat[c] = 0;
      rx_user[c] = '0;
    end
    window_open = 1'b0;
    window_stop = 1'b0;
    window_figure = 0;
    window_cycles = 0;
    window_beats = 0;
    beats_sent = 0;
    release_cycle = 0;
    pace_armed = 1'b0;
    pace_first = -1;
    pace_last = -1;
    pace_start_beats = 0;
    reset_armed = 1'b0;
    reset_mid_cycle = 1'b0;
    reset_delay = 0;
    reset_length = RESET_CYCLES;
    out_grant = 1'b0;
    rst_n = 1'b1;
    idle_inputs();
    cfg_timeout = '0;
    cfg_default_policy = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    load_case(test_name);

    // Reset at the specification's minimum length. rst_n falls just after time 0, so that
    // the asynchronous reset sees an edge whatever value it started with.
    #(period_ns * 0.1);
    rst_n = 1'b0;
    #(period_ns * (RESET_CYCLES + 0.15));
    rst_n = 1'b1;
    judging = 1'b1;
    wait_for_release();

    run_case();

    // more cases after the case file
    case (test_name)
      "dup_final": late_after_completion();
      "fraglimit": late_after_last_tag();
      "timeout_reuse": begin
        check_segment_count("lane_timeout_reuse");
        timeouts_behind_final();
      end
      "policies": begin
        check_segment_count("lane_policies");
        // The partial-granule set was made for a lane fresh from reset, so the lane is reset
        // between the two sets.
        restart_lane();
        load_case("partial");
        run_case();
        check_segment_count("lane_partial");
        partial_granules();
      end
      default: ;
    endcase

    if (window_open) fatal("throughput window still open at the end");
    if (segment != int'(sizes[3])) fail($sformatf("%0d of %0d segments checked", segment, sizes[3]));
    if (!failed) $display("FIGURE cycles %0d", cycle);
    if (failed) begin
    end else if (failures != 0) begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
