`timescale 1ns / 1ps

module frag_resolver_tb;

  // CASE FILE LIMITS
  localparam int MAX_BEATS = 32768;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_EGRESS = 32768;
  localparam int MAX_OPS = 512;
  localparam int MAX_SEGMENTS = 32;

  // RESETS AND TIMING
  localparam int RESET_CYCLES = 16;         // rst_n minimum, clk cycles
  localparam int PRESET_CYCLES = 16;        // presetn minimum, pclk cycles
  localparam real PCLK_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 64;          // pclk cycles before an access is given up
  localparam int APB_CYCLES = 12;           // longest access, setup phase included
  localparam real DRIVE_NS = 0.05;          // inputs change this long after the edge
  localparam longint RECORD_TIMEOUT = 4000;    // clk cycles without egress progress

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TRIE_ADDR = 12'h010;
  localparam logic [11:0] ADDR_TRIE_DATA = 12'h014;
  localparam logic [11:0] ADDR_TRIE_CMD = 12'h024;
  localparam logic [11:0] ADDR_COUNTER = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4652_4731;

  // SEGMENT FLAGS AND RESET ACTIONS
  localparam int FLAG_WAIT = 1;
  localparam int FLAG_CUT = 2;
  localparam int FLAG_HOLD = 8;
  localparam int FLAG_RELEASE = 16;
  localparam int RESET_CLK = 1;
  localparam int RESET_APB = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_APB_THEN_CLK = 4;

  // CLOCKS
  real period_ns = 0.889;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [63:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [114:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [6:0] m_axis_tid;
  logic [45:0] m_axis_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [71:0] scan_out;

  frag_resolver dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(72'd0),
    .scan_out(scan_out)
  );

  // CASE DATA
  string test = "workload";
  string folder;
  logic [767:0] beat_mem [MAX_BEATS];
  logic [95:0] record_mem [MAX_RECORDS];
  logic [575:0] egress_mem [MAX_EGRESS];
  logic [79:0] op_mem [MAX_OPS];
  logic [127:0] segment_mem [MAX_SEGMENTS];
  logic [31:0] counter_mem [12];
  logic [31:0] size_mem [5];
  int beat_total;
  int record_total;
  int segment_total;

  function automatic int seg_first_beat(int s);
    return int'(segment_mem[s][15:0]);
  endfunction

  function automatic int seg_beats(int s);
    return int'(segment_mem[s][31:16]);
  endfunction

  function automatic int seg_first_record(int s);
    return int'(segment_mem[s][47:32]);
  endfunction

  function automatic int seg_records(int s);
    return int'(segment_mem[s][63:48]);
  endfunction

  function automatic int seg_first_op(int s);
    return int'(segment_mem[s][79:64]);
  endfunction

  function automatic int seg_ops(int s);
    return int'(segment_mem[s][95:80]);
  endfunction

  function automatic int seg_reset(int s);
    return int'(segment_mem[s][103:96]);
  endfunction

  function automatic int seg_flags(int s);
    return int'(segment_mem[s][111:104]);
  endfunction

  function automatic int seg_trigger(int s);
    return int'(segment_mem[s][127:112]);
  endfunction

  function automatic int record_segment(int r);
    return int'(record_mem[r][95:80]);
  endfunction

  // FAILURES
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  // Each run's limit lies well above its simulated time, and no higher, so that a run that
  // hangs under a mutant ends early.
  function automatic real watchdog_ns(string name);
    case (name)
      "workload", "lane_order", "backpressure", "hash_collision": return 10000.0;
      "ingress_release": return 15000.0;
      "apb", "partial": return 20000.0;
      "limits": return 30000.0;
      "fragmented", "policies": return 45000.0;
      "resets": return 70000.0;
      default: return 90000.0;
    endcase
  endfunction

  initial begin
    #1;
    #(watchdog_ns(test) - 1.0);
    fail($sformatf("watchdog after %0d clk cycles", cycle));
    finish_run();
  end

  // RESET STATE
  logic [31:0] ctrl_now = 32'h1;   // CTRL as the datapath should hold it
  bit ctrl_writing = 1'b0;         // a CTRL write is on the bus
  bit reset_acted = 1'b0;        // outputs are judged from here on
  bit traffic_abort = 1'b0;      // rst_n ended the current segment's traffic
  bit apb_abort = 1'b0;          // presetn ended the current APB access
  int live_from = 0;             // first segment whose records can still arrive
  bit reset_drops = 1'b1;        // rst_n drops the records of the current segment
  int current_segment = -1;

  // NO TRANSFER WHILE IN RESET
  always @(posedge clk) begin
    if (reset_acted && !rst_n) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not 0 while rst_n is asserted");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not 0 while rst_n is asserted");
    end
  end

  always @(posedge pclk) begin
    if (reset_acted && !presetn && apb_pready !== 1'b0)
      fail("apb_pready is not 0 while presetn is asserted");
  end

  // FIRST EDGES AFTER rst_n: s_axis_tready is 1 from the fourth edge after the release
  int edges_since_release = 0;
  bit release_check = 1'b0;

  always @(posedge rst_n)
    if (reset_acted) begin
      edges_since_release = 0;
      release_check = 1'b1;
    end

  always @(posedge clk) begin
    if (release_check && rst_n) begin
      edges_since_release++;
      // edges 1 to 4 sample the value before the fourth edge
      if (edges_since_release <= 4 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is 1 at edge %0d after rst_n rises", edges_since_release));
      if (edges_since_release == 5) begin
        release_check = 1'b0;
        if (s_axis_tready !== 1'b1 && ctrl_now[0] && !ctrl_writing)
          fail("s_axis_tready is not 1 from the fourth edge after rst_n rises");
      end
    end
  end

  // INGRESS COUNT
  int accepted = 0;
  longint accept_cycle [MAX_BEATS];

  always @(posedge clk) begin
    if (reset_acted && rst_n && s_axis_tvalid && s_axis_tready) begin
      if (accepted < MAX_BEATS)
        accept_cycle[accepted] = cycle;
      accepted++;
    end
  end

  // EGRESS CHECK
  bit record_seen [MAX_RECORDS];
  longint record_cycle [MAX_RECORDS];    // cycle of the record's last beat
  logic [6:0] record_tid [MAX_RECORDS];
  bit record_open [128];
  bit record_bad [128];          // a beat differed: skip to its tlast
  int record_beat [128];
  int candidate [128][4];
  int candidate_count [128];
  int records_received = 0;
  int egress_accepted = 0;
  longint last_egress_cycle = 0;
  logic held_valid = 1'b0;
  logic [511:0] held_data;
  logic [63:0] held_keep;
  logic held_last;
  logic [6:0] held_id;
  logic [45:0] held_user;

  function automatic bit beat_matches(int r, int index, logic [511:0] data, logic [63:0] keep,
                                      logic last, logic [45:0] user);
    logic [575:0] expected;
    int count;
    count = int'(record_mem[r][79:64]);
    if (index >= count)
      return 1'b0;
    expected = egress_mem[int'(record_mem[r][63:48]) + index];
    if (keep != expected[575:512])
      return 1'b0;
    if (last != (index == count - 1))
      return 1'b0;
    if (user != {record_mem[r][47:36], record_mem[r][33:32], record_mem[r][31:0]})
      return 1'b0;
    return data == expected[511:0];
  endfunction

  function automatic int first_difference(int r, int index, logic [511:0] data);
    logic [575:0] expected;
    if (index >= int'(record_mem[r][79:64]))
      return -1;
    expected = egress_mem[int'(record_mem[r][63:48]) + index];
    for (int b = 0; b < 64; b++)
      if (data[8*b +: 8] !== expected[8*b +: 8])
        return b;
    return -1;
  endfunction

  task automatic egress_beat(logic [511:0] data, logic [63:0] keep, logic last, logic [6:0] id,
                             logic [45:0] user);
    int kept;
    int r;
    egress_accepted++;
    last_egress_cycle = cycle;
    if (id[6:4] != user[2:0])
      fail($sformatf("tid lane %0d differs from hash[2:0] %0d (hash %08h)", id[6:4], user[2:0],
                     user[31:0]));

    if (record_bad[id]) begin
      record_bad[id] = !last;
      return;
    end

    // first beat: every outstanding record with this hash, status and length
    if (!record_open[id]) begin
      candidate_count[id] = 0;
      for (int i = 0; i < record_total; i++) begin
        if (record_seen[i] || record_segment(i) < live_from || record_segment(i) > current_segment)
          continue;
        if (record_mem[i][31:0] != user[31:0] || record_mem[i][33:32] != user[33:32])
          continue;
        if (record_mem[i][47:36] != user[45:34])
          continue;
        if (candidate_count[id] < 4) begin
          candidate[id][candidate_count[id]] = i;
          candidate_count[id]++;
        end
      end
      if (candidate_count[id] == 0) begin
        fail($sformatf("unexpected record: tid %02h hash %08h status %0d length %0d", id,
                       user[31:0], user[33:32], user[45:34]));
        record_bad[id] = !last;
        return;
      end
      record_open[id] = 1'b1;
      record_beat[id] = 0;
    end

    // keep the candidates that agree with this beat
    kept = 0;
    for (int c = 0; c < candidate_count[id]; c++)
      if (beat_matches(candidate[id][c], record_beat[id], data, keep, last, user)) begin
        candidate[id][kept] = candidate[id][c];
        kept++;
      end
    if (kept == 0) begin
      r = candidate[id][0];
      fail($sformatf("record %0d hash %08h status %0d beat %0d of %0d differs: keep %016h (expected %016h) last %0d, first byte differing %0d",
                     r, user[31:0], user[33:32], record_beat[id], int'(record_mem[r][79:64]), keep,
                     egress_mem[int'(record_mem[r][63:48]) + record_beat[id]][575:512], last,
                     first_difference(r, record_beat[id], data)));
      record_open[id] = 1'b0;
      record_bad[id] = !last;
      return;
    end
    candidate_count[id] = kept;
    record_beat[id]++;

    if (last) begin
      r = candidate[id][0];
      record_seen[r] = 1'b1;
      record_cycle[r] = cycle;
      record_tid[r] = id;
      records_received++;
      record_open[id] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (reset_acted && rst_n) begin
      // AXI4-Stream: a beat on offer stays until taken
      if (held_valid) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid dropped before the beat was taken");
        else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep
                 || m_axis_tlast !== held_last || m_axis_tid !== held_id
                 || m_axis_tuser !== held_user)
          fail("m_axis beat changed before it was taken");
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_keep <= m_axis_tkeep;
      held_last <= m_axis_tlast;
      held_id <= m_axis_tid;
      held_user <= m_axis_tuser;
      if (m_axis_tvalid && m_axis_tready)
        egress_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tid, m_axis_tuser);
    end else begin
      held_valid <= 1'b0;
    end
  end

  // EGRESS READY
  int ready_mode = 0;            // 0 always, 1 random, 2 held low by the test
  bit ready_hold = 1'b0;

  always @(posedge clk) begin
    #(DRIVE_NS);
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($urandom_range(99) < 70);
      default: m_axis_tready = !ready_hold;
    endcase
  end

  // APB MASTER
  realtime apb_edge = -1.0;         // inputs may change now without waiting for an edge
  realtime apb_done = -1.0;         // the last access completed at this edge
  int apb_setups = 0;            // setup phases so far
  bit trie_command_done = 1'b0;  // the last access was a TRIE_CMD write that started a broadcast

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited;
    bit back_to_back;
    bit local_register;
    bit trie_command;
    completed = 1'b0;
    error = 1'b0;
    rdata = '0;
    back_to_back = apb_done == $realtime;
    local_register = !(write && addr[11:2] inside {ADDR_CTRL[11:2], ADDR_TIMEOUT[11:2], ADDR_TRIE_CMD[11:2]})
                     && !(!write && addr[11:2] >= ADDR_COUNTER[11:2] && addr[11:2] < ADDR_COUNTER[11:2] + 10'd12);
    trie_command = write && addr[11:2] == ADDR_TRIE_CMD[11:2] && wdata[0];
    if (apb_edge != $realtime) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    if (apb_abort || !presetn) begin
      apb_edge = $realtime;
      return;
    end
    apb_psel = 1'b1;
    apb_setups++;
    ctrl_writing = write && addr[11:2] == ADDR_CTRL[11:2];
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && !apb_abort && presetn && waited < APB_TIMEOUT);
    if (apb_pready === 1'b1 && presetn && !apb_abort) begin
      completed = 1'b1;
      // one wait state, two when the setup phase follows the previous access directly
      if (local_register && waited != (back_to_back ? 3 : 2))
        fail($sformatf("apb access to %03h had %0d wait states", addr, waited - 1));
      if (waited < 2)
        fail($sformatf("apb access to %03h had no wait state", addr));
      // A broadcast's four-phase handshake crosses two-flop synchronizers four times, so a
      // TRIE_CMD set up directly after the one that started it finds it busy and must wait
      // longer than a local register access.
      if (trie_command && back_to_back && trie_command_done && apb_pslverr !== 1'b1 && waited <= 3)
        fail($sformatf("TRIE_CMD directly after a TRIE_CMD had %0d wait states, so it did not wait for the broadcast",
                       waited - 1));
      // setup cycle plus access cycles
      if (waited + 1 > APB_CYCLES && !(write && addr == ADDR_TRIE_CMD))
        fail($sformatf("apb access to %03h took %0d pclk cycles", addr, waited + 1));
      rdata = apb_prdata;
      error = apb_pslverr;
      if (apb_pslverr === 1'bx || (!write && ^apb_prdata === 1'bx))
        fail($sformatf("apb access to %03h returned unknown bits", addr));
    end else if (!apb_abort && presetn) begin
      fail($sformatf("apb access to %03h got no pready in %0d pclk cycles", addr, waited));
    end
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_edge = $realtime;
    if (completed)
      apb_done = $realtime;
    trie_command_done = completed && !error && trie_command;
    ctrl_writing = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_access(1'b1, addr, data, rdata, error, completed);
    if (completed && error)
      fail($sformatf("apb write %03h <= %08h: pslverr", addr, data));
    if (completed && addr[11:2] == ADDR_CTRL[11:2])
      ctrl_now = data & 32'h71;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit completed;
    apb_access(1'b0, addr, '0, data, error, completed);
    if (completed && error)
      fail($sformatf("apb read %03h: pslverr", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic apb_wait_idle(logic [31:0] mask);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      apb_read(ADDR_STATUS, value);
      if ((value & mask) == 0)
        return;
    end
    fail($sformatf("STATUS stays %08h", value));
  endtask

  task automatic run_op(int index);
    logic [79:0] op;
    op = op_mem[index];
    case (int'(op[79:64]))
      1: apb_write(op[43:32], op[31:0]);
      2: begin
        if (op[43:32] >= ADDR_COUNTER && op[43:32] < ADDR_COUNTER + 12'd48)
          apb_expect(op[43:32], op[31:0], $sformatf("COUNTER %0d after segment %0d",
                                                    (op[43:32] - ADDR_COUNTER) / 4, current_segment));
        else
          apb_expect(op[43:32], op[31:0], "case read");
      end
      3: apb_wait_idle(op[31:0]);
      default: fail($sformatf("bad case operation %0d", op[79:64]));
    endcase
  endtask

  // RESETS
  task automatic clk_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    traffic_abort = 1'b1;
    repeat (cycles) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles, real phase);
    @(posedge pclk);
    #(phase * PCLK_PERIOD);
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(phase * PCLK_PERIOD);
    presetn = 1'b1;
    apb_abort = 1'b0;
  endtask

  // rst_n drops every partial record and every record not yet sent
  int accepted_at_reset = 0;

  always @(negedge rst_n) begin
    accepted_at_reset = accepted;
    for (int i = 0; i < 128; i++) begin
      record_open[i] = 1'b0;
      record_bad[i] = 1'b0;
    end
    if (current_segment >= 0 && reset_drops)
      live_from = current_segment + 1;
  end

  // INGRESS DRIVER
  task automatic present(int index);
    logic [767:0] word;
    word = beat_mem[index];
    s_axis_tvalid = 1'b1;
    s_axis_tdata = word[511:0];
    s_axis_tkeep = word[575:512];
    s_axis_tuser = word[690:576];
    s_axis_tlast = word[691];
  endtask

  task automatic send_beats(int first, int count);
    // outputs are sampled at the edge and inputs change DRIVE_NS after it
    @(posedge clk);
    #(DRIVE_NS);
    offer_beats(first, count);
  endtask

  // from now on, each beat held until the pin takes it; a gap counts edges before the beat
  task automatic offer_beats(int first, int count);
    int gap;
    for (int i = first; i < first + count; i++) begin
      gap = int'(beat_mem[i][719:704]);
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk);
        #(DRIVE_NS);
      end
      present(i);
      do @(posedge clk); while (!(s_axis_tready === 1'b1 && rst_n) && !traffic_abort);
      #(DRIVE_NS);
      if (traffic_abort)
        break;
    end
    s_axis_tvalid = 1'b0;
  endtask

  // SEGMENTS
  function automatic bit segment_done(int s);
    for (int r = seg_first_record(s); r < seg_first_record(s) + seg_records(s); r++)
      if (!record_seen[r])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_records(int upto);
    longint since;
    since = cycle;
    if (upto < live_from)
      return;
    for (int s = live_from; s <= upto; s++) begin
      while (!segment_done(s) && s >= live_from) begin
        @(posedge clk);
        if (cycle - last_egress_cycle > RECORD_TIMEOUT && cycle - since > RECORD_TIMEOUT) begin
          for (int r = seg_first_record(s); r < seg_first_record(s) + seg_records(s); r++)
            if (!record_seen[r])
              fail($sformatf("record %0d of segment %0d (hash %08h status %0d length %0d) never came",
                             r, s, record_mem[r][31:0], record_mem[r][33:32], record_mem[r][47:36]));
          return;
        end
      end
    end
    // the lane frees a context a few cycles after its last beat leaves
    repeat (32) @(posedge clk);
  endtask

  task automatic segment_config(int s);
    if ((seg_flags(s) & FLAG_WAIT) != 0)
      wait_records(s - 1);
    for (int i = seg_first_op(s); i < seg_first_op(s) + seg_ops(s); i++)
      run_op(i);
    current_segment = s;
  endtask

  task automatic run_segment(int s);
    int mode;
    segment_config(s);
    traffic_abort = 1'b0;
    if ((seg_flags(s) & FLAG_HOLD) != 0) begin
      // records of this segment stay in readout until its traffic has been taken
      mode = ready_mode;
      ready_hold = 1'b1;
      ready_mode = 2;
      send_beats(seg_first_beat(s), seg_beats(s));
      repeat (100) @(posedge clk);
      ready_hold = 1'b0;
      ready_mode = mode;
    end else begin
      send_beats(seg_first_beat(s), seg_beats(s));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    wait_records(segment_total - 1);
    for (int k = 0; k < 12; k++) begin
      apb_read(ADDR_COUNTER + 12'(4 * k), value);
      if (value !== counter_mem[k])
        fail($sformatf("COUNTER %0d reads %0d, the model gives %0d", k, value, counter_mem[k]));
    end
    for (int i = 0; i < 128; i++)
      if (record_open[i])
        fail($sformatf("record on tid %02h never ended", i));
  endtask

  // START
  task automatic load_case();
    folder = {"tests/cases/top_", test, "/"};
    $readmemh({folder, "sizes.memh"}, size_mem);
    $readmemh({folder, "beats.memh"}, beat_mem);
    $readmemh({folder, "records.memh"}, record_mem);
    $readmemh({folder, "egress.memh"}, egress_mem);
    $readmemh({folder, "ops.memh"}, op_mem);
    $readmemh({folder, "segments.memh"}, segment_mem);
    $readmemh({folder, "counters.memh"}, counter_mem);
    beat_total = int'(size_mem[0]);
    record_total = int'(size_mem[1]);
    segment_total = int'(size_mem[4]);
    if (segment_total == 0 || segment_total > MAX_SEGMENTS)
      fail($sformatf("case %s has %0d segments", test, segment_total));
  endtask

  // both resets fall just after time 0, so that they act from any start state
  task automatic first_reset();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    reset_acted = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (PRESET_CYCLES) @(posedge pclk);
    #(0.4 * PCLK_PERIOD);
    presetn = 1'b1;
    apb_wait_idle(32'h7);
  endtask

  // WORKLOAD FIGURE
  task automatic report_rate();
    int low;
    int high;
    real rate;
    low = beat_total / 10;
    high = beat_total - beat_total / 10;
    if (accepted < high || high <= low) begin
      fail("too few beats for the throughput figure");
      return;
    end
    rate = real'(high - low) / real'(accept_cycle[high] - accept_cycle[low]);
    $display("FIGURE ingress_beats_per_cycle %0.4f", rate);
  endtask

  // DIRECTED CASES
  // Each case is one flow of numbered fragments, and byte b of fragment n carries
  // pattern(n, b). Its expected records and segments are built here, in the arrays that a
  // case file fills for the other tests.
  localparam int STATUS_COMPLETE = 0;
  localparam int STATUS_OVERSIZE = 1;
  localparam int STATUS_TIMEOUT = 2;
  localparam int STATUS_FRAGLIMIT = 3;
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
  localparam int DIRECTED_WAIT = 1500;      // clk cycles for a segment's records

  int egress_total = 0;
  logic [31:0] directed_hash;
  logic [63:0] directed_key;
  logic [7:0] directed_salt;
  bit directed_v6;
  string directed_name;
  int owner [2048];
  int event_low [9];
  int event_high [9];
  logic [31:0] counts_before [9];

  function automatic logic [7:0] pattern(int fragment, int position);
    return 8'(fragment * 131 + position * 29) ^ directed_salt;
  endfunction

  task automatic owners_from(string text);
    for (int b = 0; b < text.len(); b++)
      owner[b] = int'(text[b]) - int'("0");
  endtask

  task automatic read_event_counters(output logic [31:0] counts [9]);
    for (int k = 0; k < 9; k++)
      apb_read(ADDR_COUNTER + 12'(4 * (k + 3)), counts[k]);
  endtask

  // FLOWS OF A DIRECTED SEGMENT
  localparam int MAX_FLOWS = 64;
  logic [31:0] flow_hash [MAX_FLOWS];
  logic [63:0] flow_key [MAX_FLOWS];
  logic [7:0] flow_salt [MAX_FLOWS];
  bit flow_v6 [MAX_FLOWS];
  int flow_total = 0;
  logic [63:0] chain_key;          // IPv6 key whose walk takes all 16 levels

  task automatic use_flow(int flow);
    directed_hash = flow_hash[flow];
    directed_key = flow_key[flow];
    directed_salt = flow_salt[flow];
    directed_v6 = flow_v6[flow];
  endtask

  // another flow on `lane` in the current segment, IPv6 on the walk chain when `v6`
  function automatic int directed_flow(int lane, bit v6 = 1'b0);
    int flow;
    flow = flow_total % MAX_FLOWS;
    flow_total++;
    flow_hash[flow] = {29'($urandom), 3'(lane)};
    flow_key[flow] = v6 ? chain_key : {32'd0, 32'($urandom)};
    flow_salt[flow] = 8'($urandom);
    flow_v6[flow] = v6;
    return flow;
  endfunction

  // a new flow on `lane` and a segment in which every event count is expected to be 0
  task automatic directed_segment(string name, int lane);
    directed_name = name;
    flow_total = 0;
    use_flow(directed_flow(lane));
    current_segment = segment_total;
    segment_mem[segment_total] = '0;
    segment_mem[segment_total][15:0] = 16'(beat_total);
    segment_mem[segment_total][47:32] = 16'(record_total);
    segment_total++;
    for (int b = 0; b < 2048; b++)
      owner[b] = 0;
    for (int k = 0; k < 9; k++) begin
      event_low[k] = 0;
      event_high[k] = 0;
    end
  endtask

  task automatic expect_events(int index, int low, int high);
    event_low[index] = low;
    event_high[index] = high;
  endtask

  // a record of the directed flow, its bytes taken from owner[]
  task automatic expect_record(int status, int length);
    int count;
    count = status == STATUS_COMPLETE ? (length + 63) / 64 : 1;
    record_mem[record_total] = '0;
    record_mem[record_total][31:0] = directed_hash;
    record_mem[record_total][33:32] = 2'(status);
    record_mem[record_total][47:36] = 12'(status == STATUS_COMPLETE ? length : 0);
    record_mem[record_total][63:48] = 16'(egress_total);
    record_mem[record_total][79:64] = 16'(count);
    record_mem[record_total][95:80] = 16'(current_segment);
    for (int k = 0; k < count; k++) begin
      int valid;
      valid = status != STATUS_COMPLETE ? 0 : (length - 64 * k > 64 ? 64 : length - 64 * k);
      egress_mem[egress_total] = '0;
      for (int i = 0; i < valid; i++) begin
        egress_mem[egress_total][8 * i +: 8] = pattern(owner[64 * k + i], 64 * k + i);
        egress_mem[egress_total][512 + i] = 1'b1;
      end
      egress_total++;
    end
    record_total++;
    segment_mem[current_segment][63:48] = segment_mem[current_segment][63:48] + 16'd1;
  endtask

  // fragment `fragment` of the directed flow, [offset, offset + length), as ingress beats of
  // up to 64 bytes with `gap` idle cycles before the first
  task automatic add_fragment(int fragment, int offset, int length, bit final_fragment, int gap);
    int position;
    position = 0;
    while (position < length) begin
      int size;
      logic [767:0] word;
      size = length - position > 64 ? 64 : length - position;
      word = '0;
      for (int i = 0; i < 64; i++)
        if (i < size) begin
          word[8 * i +: 8] = pattern(fragment, offset + position + i);
          word[512 + i] = 1'b1;
        end
      word[690:576] = {directed_key, directed_v6, final_fragment, position == 0,
                       16'(offset + position), directed_hash};
      word[691] = position + size == length;
      word[719:704] = position == 0 ? 16'(gap) : 16'd0;
      beat_mem[beat_total] = word;
      beat_total++;
      segment_mem[current_segment][31:16] = segment_mem[current_segment][31:16] + 16'd1;
      position += size;
    end
  endtask

  bit counts_read = 1'b0;

  // sends the segment's beats, waits for its records and checks the event counters
  task automatic run_directed();
    int s;
    int waited;
    logic [31:0] counts [9];
    s = current_segment;
    if (!counts_read)
      read_event_counters(counts_before);
    counts_read = 1'b1;
    send_beats(seg_first_beat(s), seg_beats(s));
    waited = 0;
    while (!segment_done(s) && waited < DIRECTED_WAIT) begin
      @(posedge clk);
      waited++;
    end
    for (int r = seg_first_record(s); r < seg_first_record(s) + seg_records(s); r++)
      if (!record_seen[r])
        fail($sformatf("%s: record of hash %08h status %0d length %0d never came", directed_name,
                       record_mem[r][31:0], record_mem[r][33:32], record_mem[r][47:36]));
    repeat (32) @(posedge clk);
    read_event_counters(counts);
    for (int k = 0; k < 9; k++) begin
      int delta;
      delta = int'(counts[k] - counts_before[k]);
      if (delta < event_low[k] || delta > event_high[k])
        fail($sformatf("%s: COUNTER %0d rose by %0d, expected %0d to %0d", directed_name, k + 3,
                       delta, event_low[k], event_high[k]));
    end
    counts_before = counts;
    $display("cycle %0d: %s", cycle, directed_name);
  endtask

  // Empty root nodes make every walk end at the root with CTRL.default_policy.
  task automatic clear_trie_roots();
    for (int node = 0; node < 2; node++)
      for (int sel = 0; sel < 2; sel++) begin
        apb_write(ADDR_TRIE_ADDR, (32'(sel) << 8) | 32'(node));
        for (int d = 0; d < 4; d++)
          apb_write(ADDR_TRIE_DATA + 12'(4 * d), 32'h0);
        apb_write(ADDR_TRIE_CMD, 32'h1);
      end
    apb_wait_idle(32'h2);
  endtask

  // CTRL is written only when the policy changes, since each write waits for the clk side
  task automatic set_policy(int policy);
    logic [31:0] value;
    value = 32'h1 | (32'(policy) << 4);
    if (value != ctrl_now)
      apb_write(ADDR_CTRL, value);
  endtask

  // LATE BEATS AFTER A COMPLETION
  // A 72-byte datagram in one fragment, then `gap` idle cycles and a 16-byte fragment of
  // the same flow at offset 2040, whose lane beat would reach past 2 KB. Both fragments take
  // the same path to their lane, so the gap alone sets where the late beat meets the
  // completion, and each gap runs in one of three lanes.
  task automatic test_late_beats();
    int lanes [3] = '{1, 4, 6};
    for (int gap = 0; gap < 6; gap++) begin
      directed_segment($sformatf("fragment past 2 KB %0d idle cycles after the completing fragment, lane %0d",
                                 gap, lanes[gap % 3]), lanes[gap % 3]);
      for (int b = 0; b < 72; b++)
        owner[b] = 0;
      expect_record(STATUS_COMPLETE, 72);
      expect_events(EVT_FRAGMENT, 1, 1);
      expect_events(EVT_COMPLETE, 1, 1);
      expect_events(EVT_LATE, 1, 1);
      add_fragment(0, 0, 72, 1'b1, 0);
      add_fragment(1, 2040, 16, 1'b0, gap);
      run_directed();
    end
    for (int gap = 0; gap < 4; gap++)
      first_beat_behind_completion(gap);
  endtask

  // Four datagrams open in lane 6, so that D takes context 3. D's final fragment [64,72)
  // comes first, another datagram opens a context, and D's [0,64) completes it with a
  // first beat of D's flow `gap` idle cycles behind, which is late.
  task automatic first_beat_behind_completion(int gap);
    int opened [4];
    int completed;
    directed_segment($sformatf("first beat %0d idle cycles after the completing fragment in context 3, lane 6",
                               gap), 6);
    opened[0] = 0;
    for (int i = 1; i < 3; i++)
      opened[i] = directed_flow(6);
    for (int i = 0; i < 3; i++) begin
      use_flow(opened[i]);
      add_fragment(0, 0, 32, 1'b0, i == 0 ? 60 : 0);
    end
    completed = directed_flow(6);
    use_flow(completed);
    add_fragment(0, 64, 8, 1'b1, 0);
    opened[3] = directed_flow(6);
    use_flow(opened[3]);
    add_fragment(0, 0, 32, 1'b0, 0);
    use_flow(completed);
    add_fragment(1, 0, 64, 1'b0, 10);
    add_fragment(2, 0, 16, 1'b0, gap);
    for (int b = 0; b < 72; b++)
      owner[b] = b < 64 ? 1 : 0;
    expect_record(STATUS_COMPLETE, 72);
    for (int i = 0; i < 4; i++) begin
      use_flow(opened[i]);
      add_fragment(1, 32, 8, 1'b1, 0);
      owners_from("0000000000000000000000000000000011111111");
      expect_record(STATUS_COMPLETE, 40);
    end
    expect_events(EVT_FRAGMENT, 10, 10);
    expect_events(EVT_COMPLETE, 5, 5);
    expect_events(EVT_LATE, 1, 1);
    run_directed();
  endtask

  // FINAL FRAGMENTS THAT END INSIDE A GRANULE
  // A case lists its fragments in order of arrival as "[8,12)F [0,8)", F for a final one,
  // each as ingress beats of up to 64 bytes sent back to back. A case that never completes
  // closes by its timeout.
  localparam int PARTIAL_TIMEOUT = 16;
  int fragment_start [16];
  int fragment_end [16];
  bit fragment_final [16];

  function automatic int parse_fragments(string text);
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

  int partial_cases = 0;

  // late_from >= 0: the fragment before it meets the ownership limit and closes the context
  // as FRAGLIMIT, and from it on every lane beat is late. The window that meets the limit
  // counts in `overlaps` when it covers a granule with a byte present, as the context is
  // still open when it issues.
  task automatic partial_case(string policy_name, int policy, string fragments, int status,
                              string owners, int overlaps, int late_from, int lane = -1);
    int count;
    int late;
    count = parse_fragments(fragments);
    set_policy(policy);
    directed_segment($sformatf("%s %s, lane %0d", policy_name, fragments,
                               lane < 0 ? partial_cases % 8 : lane),
                     lane < 0 ? partial_cases % 8 : lane);
    partial_cases++;
    owners_from(owners);
    expect_record(status, owners.len());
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
      for (int f = late_from; f < count; f++)
        late += (fragment_end[f] - fragment_start[f] + 31) / 32;
      expect_events(EVT_FRAGMENT, late_from, late_from);
      expect_events(EVT_LATE, late, late);
    end
    for (int f = 0; f < count; f++)
      add_fragment(f, fragment_start[f], fragment_end[f] - fragment_start[f], fragment_final[f], 0);
    run_directed();
  endtask

  task automatic test_partial_granules();
    clear_trie_roots();
    apb_write(ADDR_TIMEOUT, PARTIAL_TIMEOUT);
    partial_case("first", POLICY_FIRST, "[8,12)F [8,14)F [0,8)",
                 STATUS_COMPLETE, "22222222000011", 1, -1);
    partial_case("first", POLICY_FIRST, "[8,12)F [16,24)F [0,8)",
                 STATUS_TIMEOUT, "", 0, -1);
    partial_case("last", POLICY_LAST, "[8,14)F [8,12)F [16,24)F [0,8)",
                 STATUS_TIMEOUT, "", 1, -1);
    partial_case("BSD", POLICY_BSD, "[8,12)F [8,15)F [0,8)",
                 STATUS_COMPLETE, "222222220000111", 1, -1);
    partial_case("first", POLICY_FIRST, "[16,17)F [8,15)F [0,17)F",
                 STATUS_COMPLETE, "22222222111111120", 1, -1);

    // B = [16,32) is trimmed to start at byte 20 and owns byte 23, so it keeps granule 3
    // against N = [24,32), although the record of granule 2 names A = [8,20).
    partial_case("Linux", POLICY_LINUX, "[8,20)F [16,32) [24,32) [32,40)F [0,8)",
                 STATUS_COMPLETE, "4444444400000000000011111111111133333333", 2, -1);

    // A window that ends inside the bytes of a second owner takes them up to its end under
    // BSD and Linux. Under BSD-right granule 1 keeps three owners.
    partial_case("BSD", POLICY_BSD, "[8,9)F [8,11)F [0,10)F",
                 STATUS_COMPLETE, "2222222222", 2, -1);
    partial_case("Linux", POLICY_LINUX, "[8,11)F [8,9)F [0,10)F",
                 STATUS_COMPLETE, "2222222222", 2, -1);
    partial_case("BSD-right", POLICY_BSD_RIGHT, "[8,10)F [8,9)F [0,11)F",
                 STATUS_COMPLETE, "22222222102", 2, -1);

    // slot limits: a fifth granule that a final fragment ends inside, and a fourth owner of
    // granule 2 or 3 under BSD-right, from a window that splits an owner's bytes or from one
    // that starts before all three owners
    partial_case("first", POLICY_FIRST, "[8,12)F [16,20)F [24,28)F [32,36)F [40,44)F [0,8)",
                 STATUS_FRAGLIMIT, "", 0, 5);
    partial_case("BSD-right", POLICY_BSD_RIGHT, "[32,33)F [24,34)F [8,36)F [16,35)F [0,8)",
                 STATUS_FRAGLIMIT, "", 5, 4);
    // owners with one start count as one under BSD-right
    partial_case("BSD-right", POLICY_BSD_RIGHT, "[16,18)F [16,17)F [8,20)F [8,19)F [0,8)",
                 STATUS_COMPLETE, "4444444433333333103", 3, -1);
    partial_case("BSD-right", POLICY_BSD_RIGHT, "[24,25)F [16,26)F [8,27)F [0,28)F [0,8)",
                 STATUS_FRAGLIMIT, "", 3, 4);

    // Under first [8,13) takes no present byte and under BSD [0,15) takes the bytes of both
    // owners of granule 1.
    partial_case("first", POLICY_FIRST, "[8,12)F [8,14)F [8,13)F [0,8)",
                 STATUS_COMPLETE, "3333333300001", 2, -1);
    partial_case("BSD", POLICY_BSD, "[8,12)F [8,14)F [0,15)F",
                 STATUS_COMPLETE, "222222222222222", 2, -1);

    // All four slots taken and a final fragment that ends inside the whole granule 5: last
    // needs no slot for it, Linux does.
    partial_case("last", POLICY_LAST, "[8,12)F [16,20)F [24,28)F [32,36)F [40,48) [40,44)F [0,40)",
                 STATUS_COMPLETE, "66666666666666666666666666666666666666665555", 3, -1);
    partial_case("Linux", POLICY_LINUX, "[8,12)F [16,20)F [24,28)F [32,36)F [40,48) [40,44)F [0,40)",
                 STATUS_FRAGLIMIT, "", 1, 6);

    // [8,28) ends where B = [24,40) starts to own granule 3, so B stays its second owner and
    // is the Linux anchor of [32,40).
    partial_case("Linux", POLICY_LINUX, "[16,28)F [24,40) [8,28)F [32,40)F [0,8)",
                 STATUS_COMPLETE, "4444444422222222222222222222111111111111", 3, -1);

    // second owners that a later fragment keeps: B = [8,20) owns byte 23 as the Linux
    // anchor of N = [24,32), and under BSD-right B = [8,22) keeps bytes 20 and 21 against
    // a start before its own
    partial_case("Linux", POLICY_LINUX, "[8,20)F [16,32) [24,32) [32,40)F [0,8)",
                 STATUS_COMPLETE, "4444444400000000000011111111111133333333", 2, -1, 2);
    partial_case("BSD-right", POLICY_BSD_RIGHT, "[16,20)F [8,22)F [0,22)F",
                 STATUS_COMPLETE, "2222222211111111000011", 2, -1, 2);

    limit_inside_fragment();
    closes_in_every_context();
    write_walk_chain();
    slot_behind_walk();
    second_owner_after_stall();
    earlier_second_owner_after_stall();
    window_beside_walk();
    apb_write(ADDR_TIMEOUT, PARTIAL_TIMEOUT);

    // Three granules that final fragments end inside take three slots, and the fillers
    // complete the datagram. Final fragments that end at different bytes of one granule:
    // under first [0,22) takes none of the bytes that [16,22) owns, and under last [0,16)
    // takes the whole granule, so both complete.
    partial_case("first", POLICY_FIRST, "[8,12)F [16,20)F [24,28)F [0,8) [8,16) [16,24)",
                 STATUS_COMPLETE, "3333333300004444111155552222", 2, -1);
    apb_write(ADDR_TIMEOUT, 32'd4);
    partial_case("first", POLICY_FIRST, "[16,22)F [16,29)F [8,16) [0,22)F",
                 STATUS_COMPLETE, "3333333322222222000000", 2, -1);
    partial_case("last", POLICY_LAST, "[8,14)F [8,12)F [16,20)F [0,16)",
                 STATUS_COMPLETE, "33333333333333332222", 2, -1);

    // Under BSD [32,56) leaves bytes 32 to 35 of granule 4 to [32,36) and takes 36 to 39 as
    // its second owner, in the fourth slot. [32,40) then keeps the record owner's bytes and
    // takes the second owner's, since that owner now starts at byte 36.
    partial_case("BSD", POLICY_BSD, "[8,12)F [16,20)F [24,28)F [32,36)F [32,56)F [32,40) [0,32)",
                 STATUS_COMPLETE, "66666666666666666666666666666666333355554444444444444444", 3, -1, 5);
  endtask

  // A node word for every lane, with only the TRIE_DATA registers that change written.
  logic [31:0] trie_data_now [4] = '{32'h0, 32'h0, 32'h0, 32'h0};

  task automatic trie_node(int sel, int node, logic [127:0] word);
    apb_write(ADDR_TRIE_ADDR, (32'(sel) << 8) | 32'(node));
    for (int d = 0; d < 4; d++)
      if (word[32 * d +: 32] != trie_data_now[d]) begin
        apb_write(ADDR_TRIE_DATA + 12'(4 * d), word[32 * d +: 32]);
        trie_data_now[d] = word[32 * d +: 32];
      end
    apb_write(ADDR_TRIE_CMD, 32'h1);
  endtask

  // IPv6 nodes 1 to 16 in a chain along chain_key, without policy entries, so that a walk
  // of that key reads all 16 levels and ends with CTRL.default_policy
  task automatic write_walk_chain();
    chain_key = {$urandom, $urandom};
    for (int node = 16; node >= 1; node--) begin
      logic [127:0] children;
      children = '0;
      if (node < 16)
        children[8 * int'(chain_key[63 - 4 * (node - 1) -: 4]) +: 8] = 8'(node + 1);
      if (node > 1)
        trie_node(1, node, '0);
      trie_node(0, node, children);
    end
    apb_wait_idle(32'h2);
  endtask

  // A slot limit met in the middle of a fragment, and lane beats past 2 KB behind beats
  // whose windows are still in flight. Under BSD-right A = [40,42), B = [32,44) and
  // C = [24,45) own bytes of granule 5 in that order, and [0,128), which starts before all
  // three, would take its bytes 5 to 7 in its second window as a fourth owner. The beats
  // after the window that meets the limit are late, also those already taken, while the
  // windows in flight before a beat past 2 KB are not.
  task automatic limit_inside_fragment();
    set_policy(POLICY_BSD_RIGHT);
    directed_segment("slot limit and beats past 2 KB inside a fragment, lane 0", 0);
    expect_record(STATUS_FRAGLIMIT, 0);
    add_fragment(0, 40, 2, 1'b1, 0);
    add_fragment(1, 32, 12, 1'b1, 0);
    add_fragment(2, 24, 21, 1'b1, 0);
    add_fragment(3, 0, 128, 1'b0, 0);
    use_flow(directed_flow(0));
    expect_record(STATUS_OVERSIZE, 0);
    add_fragment(0, 1856, 256, 1'b0, 20);
    use_flow(directed_flow(0));
    expect_record(STATUS_OVERSIZE, 0);
    add_fragment(0, 1888, 192, 1'b0, 20);
    expect_events(EVT_FRAGMENT, 6, 6);
    expect_events(EVT_OVERLAP, 4, 4);
    expect_events(EVT_FRAG_LIMIT, 1, 1);
    expect_events(EVT_OVERSIZE, 2, 2);
    expect_events(EVT_LATE, 3, 3);
    run_directed();
  endtask

  // The contexts that a segment's records came from, as tid context numbers.
  function automatic string record_contexts(int s);
    string text;
    text = "";
    for (int r = seg_first_record(s); r < seg_first_record(s) + seg_records(s); r++)
      text = {text, $sformatf(" %0d", record_tid[r][3:0])};
    return text;
  endfunction

  // Eight datagrams in lane 0 meet the slot limit in the second window of [0,128), as in
  // limit_inside_fragment, and then eight more reach past 2 KB in [1856,2112), whose seventh
  // lane beat closes the context behind six that are still in flight. Each datagram stays in
  // discard until its timeout, so the eight of a round take every context of the lane. The
  // beats behind the limit are late, those ahead of the beat past 2 KB are not.
  localparam int ROUND_TIMEOUT = 32;

  task automatic closes_in_every_context();
    set_policy(POLICY_BSD_RIGHT);
    apb_write(ADDR_TIMEOUT, ROUND_TIMEOUT);
    directed_segment("slot limit inside a fragment in every context of lane 0", 0);
    for (int c = 0; c < 8; c++) begin
      if (c > 0)
        use_flow(directed_flow(0));
      expect_record(STATUS_FRAGLIMIT, 0);
      add_fragment(0, 40, 2, 1'b1, 10);
      add_fragment(1, 32, 12, 1'b1, 0);
      add_fragment(2, 24, 21, 1'b1, 0);
      add_fragment(3, 0, 128, 1'b0, 0);
    end
    expect_events(EVT_FRAGMENT, 32, 32);
    expect_events(EVT_OVERLAP, 32, 32);
    expect_events(EVT_FRAG_LIMIT, 8, 8);
    expect_events(EVT_LATE, 16, 16);
    run_directed();
    $display("slot limit records from contexts%s", record_contexts(current_segment));

    // the first datagram waits for the timeouts of the round before
    directed_segment("beats past 2 KB behind windows in flight in every context of lane 0", 0);
    for (int c = 0; c < 8; c++) begin
      if (c > 0)
        use_flow(directed_flow(0));
      expect_record(STATUS_OVERSIZE, 0);
      add_fragment(0, 1856, 256, 1'b0, c == 0 ? 16 * ROUND_TIMEOUT + 64 : 10);
    end
    expect_events(EVT_FRAGMENT, 8, 8);
    expect_events(EVT_OVERSIZE, 8, 8);
    expect_events(EVT_LATE, 8, 8);
    run_directed();
    $display("past 2 KB records from contexts%s", record_contexts(current_segment));
    repeat (16 * ROUND_TIMEOUT + 64) @(posedge clk);
  endtask

  // Under first, [40,44)F, [32,36)F, [24,28)F and [16,20)F take all four slots of a context
  // in lane 1, [8,16) fills granule 1 and [0,8) completes the datagram. The window of [0,8)
  // reads the slots but covers no present granule and ends inside none, so it needs neither
  // a slot nor the policy, and must not wait for the context's walk. In the second round
  // seven IPv6 datagrams on the 16-level chain take contexts 0 to 6 just before, so the walk
  // of the eighth has not started when [0,8) comes. The first round sends the same beats
  // after every walk has ended and gives the reference time from the last beat of [0,8) to
  // the record. Waiting for a walk of 16 levels costs at least 18 cycles (a cycle a level,
  // one to start and one for the root read), so the second round may exceed the reference
  // by at most 8.
  localparam int WALK_SLACK = 8;

  task automatic window_beside_walk();
    longint reference;
    set_policy(POLICY_FIRST);
    apb_write(ADDR_TIMEOUT, 32'd0);
    for (int round = 0; round < 2; round++) begin
      int others [7];
      int slotted;
      int last_beat;
      int record;
      longint elapsed;
      directed_segment(round == 0 ? "window beside the slots with the policy known, lane 1"
                                  : "window beside the slots behind seven walks of 16 levels, lane 1", 1);
      for (int i = 0; i < 7; i++) begin
        others[i] = directed_flow(1, 1'b1);
        use_flow(others[i]);
        add_fragment(0, 0, 32, 1'b0, i == 0 ? 60 : 0);
      end
      slotted = directed_flow(1, round == 1);
      use_flow(slotted);
      add_fragment(0, 40, 4, 1'b1, round == 0 ? 300 : 20);
      add_fragment(1, 32, 4, 1'b1, 0);
      add_fragment(2, 24, 4, 1'b1, 0);
      add_fragment(3, 16, 4, 1'b1, 0);
      add_fragment(4, 8, 8, 1'b0, 0);
      last_beat = beat_total;
      add_fragment(5, 0, 8, 1'b0, 8);
      owners_from("55555555444444443333");
      record = record_total;
      expect_record(STATUS_COMPLETE, 20);
      for (int i = 0; i < 7; i++) begin
        use_flow(others[i]);
        add_fragment(1, 32, 8, 1'b1, i == 0 ? 60 : 0);
        owners_from("0000000000000000000000000000000011111111");
        expect_record(STATUS_COMPLETE, 40);
      end
      expect_events(EVT_FRAGMENT, 20, 20);
      expect_events(EVT_COMPLETE, 8, 8);
      run_directed();
      elapsed = record_cycle[record] - accept_cycle[last_beat];
      $display("%s: record %0d cycles after the last beat, context %0d", directed_name, elapsed,
               record_tid[record][3:0]);
      if (round == 0)
        reference = elapsed;
      else if (elapsed > reference + WALK_SLACK)
        fail($sformatf("%s: record %0d cycles after the last beat, more than %0d + %0d", directed_name,
                       elapsed, reference, WALK_SLACK));
    end
  endtask

  // Under first, N = [8,14) extends the slot of A = [8,12) while a window of another
  // context waits in the ownership unit for a walk of 16 levels, so N waits in the slot
  // check. The gap before N moves the length of that wait.
  task automatic slot_behind_walk();
    int slotted;
    int walking;
    set_policy(POLICY_FIRST);
    directed_segment("slot hit behind a window that waits for its walk, lane 7", 7);
    for (int gap = 0; gap < 6; gap++) begin
      slotted = gap == 0 ? 0 : directed_flow(7);
      walking = directed_flow(7, 1'b1);
      use_flow(slotted);
      add_fragment(0, 8, 4, 1'b1, 60);
      use_flow(walking);
      add_fragment(0, 0, 32, 1'b0, 20);
      add_fragment(1, 0, 32, 1'b0, 0);
      use_flow(slotted);
      add_fragment(1, 8, 6, 1'b1, gap);
      add_fragment(2, 0, 8, 1'b0, 0);
      owners_from("22222222000011");
      expect_record(STATUS_COMPLETE, 14);
      use_flow(walking);
      add_fragment(2, 32, 8, 1'b1, 0);
      owners_from("0000000000000000000000000000000022222222");
      expect_record(STATUS_COMPLETE, 40);
    end
    expect_events(EVT_FRAGMENT, 36, 36);
    expect_events(EVT_COMPLETE, 12, 12);
    expect_events(EVT_OVERLAP, 12, 12);
    run_directed();
  endtask

  // Under BSD-right, B = [8,12) takes bytes 8 to 11 of A = [8,14), which keeps bytes 12
  // and 13 as the second owner. N = [0,14) starts before A and ends at byte 14, so it keeps
  // neither. A datagram of another context just ahead of N makes N's window wait for a
  // bank that is being written.
  task automatic second_owner_after_stall();
    int slotted;
    int ahead;
    set_policy(POLICY_BSD_RIGHT);
    directed_segment("BSD-right second owner after an ownership stall, lane 0", 0);
    for (int windows = 1; windows <= 5; windows++)
      for (int gap = 0; gap < 3; gap++) begin
        slotted = windows == 1 && gap == 0 ? 0 : directed_flow(0);
        ahead = directed_flow(0);
        use_flow(slotted);
        add_fragment(0, 8, 6, 1'b1, 60);
        add_fragment(1, 8, 4, 1'b1, 0);
        use_flow(ahead);
        add_fragment(0, 0, 32 * windows, 1'b1, 30);
        for (int b = 0; b < 32 * windows; b++)
          owner[b] = 0;
        expect_record(STATUS_COMPLETE, 32 * windows);
        use_flow(slotted);
        add_fragment(2, 0, 14, 1'b1, gap);
        owners_from("22222222111100");
        expect_record(STATUS_COMPLETE, 14);
      end
    expect_events(EVT_FRAGMENT, 60, 60);
    expect_events(EVT_COMPLETE, 30, 30);
    expect_events(EVT_OVERLAP, 30, 30);
    run_directed();
  endtask

  // Under BSD-right, A = [16,20) keeps bytes 16 to 19 against B = [8,22), which starts
  // before it, and B owns bytes 20 and 21 of granule 2 as the second owner. N = [0,24) starts
  // before both and keeps neither, so it takes only bytes 0 to 7, 22 and 23. Just ahead of N
  // an IPv6 datagram on the 16-level chain sends [0,32) and then [0,32 * windows)F, whose
  // first window overlaps and waits in the ownership stage for the walk. N's window queues
  // behind that datagram's windows and follows them through the ownership stage as they
  // write its banks.
  task automatic earlier_second_owner_after_stall();
    int slotted;
    int ahead;
    set_policy(POLICY_BSD_RIGHT);
    directed_segment("BSD-right second owner with an earlier start after an ownership stall, lane 0", 0);
    for (int windows = 2; windows <= 3; windows++)
      for (int gap = 0; gap < 3; gap++) begin
        slotted = windows == 2 && gap == 0 ? 0 : directed_flow(0);
        ahead = directed_flow(0, 1'b1);
        use_flow(slotted);
        add_fragment(0, 16, 4, 1'b1, 60);
        add_fragment(1, 8, 14, 1'b1, 0);
        use_flow(ahead);
        add_fragment(0, 0, 32, 1'b0, 30);
        add_fragment(1, 0, 32 * windows, 1'b1, 0);
        for (int b = 0; b < 32 * windows; b++)
          owner[b] = 1;
        expect_record(STATUS_COMPLETE, 32 * windows);
        use_flow(slotted);
        add_fragment(2, 0, 24, 1'b1, gap);
        owners_from("222222221111111100001122");
        expect_record(STATUS_COMPLETE, 24);
      end
    expect_events(EVT_FRAGMENT, 30, 30);
    expect_events(EVT_COMPLETE, 12, 12);
    expect_events(EVT_OVERLAP, 18, 18);
    run_directed();
  endtask

  // APB ACCESS RIGHT AFTER rst_n
  // rst_n is low for 16 to 30 clk cycles and falls at a random point of a pclk cycle, but
  // inside a clk cycle, so that the bench's count of clk edges after the release does not
  // race the clock. The setup phase of a counter read or a CTRL write starts as rst_n rises,
  // or at the next pclk edge, so that it is sampled at the first or the second pclk edge
  // after the release.
  task automatic reset_inside_pclk_cycle();
    @(posedge pclk);
    repeat ($urandom_range(11)) @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic access_after_release(bit write, bit next_edge);
    int length;
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit completed;
    string what;
    length = RESET_CYCLES + $urandom_range(14);
    written = (32'($urandom) & 32'h70) | (ctrl_now ^ 32'h1) & 32'h1;
    what = write ? "CTRL write" : "counter read";
    what = {what, next_edge ? " set up at the first pclk edge" : " set up as rst_n rises"};
    what = $sformatf("%s, after %0d clk cycles of rst_n", what, length);
    reset_inside_pclk_cycle();
    #(period_ns * real'(length));
    rst_n = 1'b1;
    if (next_edge) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end
    apb_edge = $realtime;
    apb_access(write, write ? ADDR_CTRL : ADDR_COUNTER, written, value, error, completed);
    if (!completed) begin
      fail($sformatf("%s: no apb_pready", what));
      return;
    end
    if (error)
      fail($sformatf("%s: pslverr", what));
    if (!write && value !== 32'h0)
      fail($sformatf("%s: COUNTER 0 reads %08h, expected 0", what, value));
    if (write) begin
      ctrl_now = written;
      apb_expect(ADDR_CTRL, written, what);
      @(posedge clk);
      if (s_axis_tready !== written[0])
        fail($sformatf("%s: s_axis_tready %b after CTRL.enable %b was written", what, s_axis_tready,
                       written[0]));
    end
  endtask

  // An access that needs the clk side still ends with pslverr while rst_n stays low. The
  // write keeps CTRL.enable, since the new value only reaches the datapath after rst_n.
  task automatic access_in_reset(bit write, int start);
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit completed;
    written = (32'($urandom) & 32'h70) | ctrl_now & 32'h1;
    reset_inside_pclk_cycle();
    repeat (start) @(posedge pclk);
    #(DRIVE_NS);
    apb_edge = $realtime;
    apb_access(write, write ? ADDR_CTRL : ADDR_COUNTER, written, value, error, completed);
    if ((!completed || !error || value !== 32'h0) && write)
      fail($sformatf("CTRL write %0d pclk cycles into rst_n: completed %0d pslverr %0d prdata %08h",
                     start, completed, error, value));
    if ((!completed || !error || value !== 32'h0) && !write)
      fail($sformatf("counter read %0d pclk cycles into rst_n: completed %0d pslverr %0d prdata %08h",
                     start, completed, error, value));
    if (write)
      ctrl_now = written;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  localparam int ACCESS_ROUNDS = 4;         // random reset lengths and phases per access kind

  task automatic accesses_around_release();
    for (int start = 0; start < 4; start++)
      for (int write = 0; write < 2; write++)
        access_in_reset(1'(write), start);
    for (int i = 0; i < ACCESS_ROUNDS; i++)
      for (int write = 0; write < 2; write++)
        for (int next_edge = 0; next_edge < 2; next_edge++)
          access_after_release(1'(write), 1'(next_edge));
    $display("accesses around rst_n done at cycle %0d", cycle);
  endtask

  // FRAGMENTED WORKLOAD
  // Four senders, one per lane, each sends datagrams one after another. A datagram is 2 to 6
  // fragments of 1 to 4 full beats at consecutive offsets from 0, sent in random order. The
  // next beat always comes from a sender picked at random, and is held until it is taken.
  // Every datagram has a hash of its own, since a first beat that meets the closed context
  // of its own hash and key is late.
  localparam int SENDERS = 4;
  // Each sender stops at the datagram that reaches SENDER_BEATS. At most one beat is taken per
  // cycle, and the senders' counts spread by about 70 beats, so every sender still has beats
  // left when the measuring window ends.
  localparam int SENDER_BEATS = 5800;
  localparam int MAX_FRAGMENTS = 6;
  localparam int SETTLE_CYCLES = 2000;
  localparam int MEASURE_CYCLES = 20000;
  localparam real REQUIRED_RATE = 0.99;

  int sender_lane [SENDERS];
  logic [63:0] sender_key [SENDERS];
  int sender_record [SENDERS];              // record of the datagram being sent
  int sender_fragments [SENDERS];
  int sender_order [SENDERS][MAX_FRAGMENTS];   // fragment numbers in order of sending
  int sender_row [SENDERS][MAX_FRAGMENTS];     // first 64-byte row of each fragment
  int sender_rows [SENDERS][MAX_FRAGMENTS];
  int sender_position [SENDERS];            // index into sender_order
  int sender_beat [SENDERS];                // beat inside the fragment
  int sender_sent [SENDERS];
  bit sender_done [SENDERS];
  int fragments_sent = 0;

  task automatic new_datagram(int sender);
    int rows;
    int swap;
    int pick;
    if (record_total >= MAX_RECORDS || egress_total + MAX_FRAGMENTS * 4 > MAX_EGRESS) begin
      fail("fragmented workload: out of record space");
      sender_done[sender] = 1'b1;
      return;
    end
    sender_fragments[sender] = $urandom_range(MAX_FRAGMENTS, 2);
    rows = 0;
    for (int f = 0; f < sender_fragments[sender]; f++) begin
      sender_row[sender][f] = rows;
      sender_rows[sender][f] = $urandom_range(4, 1);
      rows += sender_rows[sender][f];
      sender_order[sender][f] = f;
    end
    for (int f = sender_fragments[sender] - 1; f > 0; f--) begin
      pick = $urandom_range(f);
      swap = sender_order[sender][f];
      sender_order[sender][f] = sender_order[sender][pick];
      sender_order[sender][pick] = swap;
    end

    // record and egress beats
    sender_record[sender] = record_total;
    record_mem[record_total] = '0;
    record_mem[record_total][31:0] = {13'($urandom), 16'(record_total), 3'(sender_lane[sender])};
    record_mem[record_total][33:32] = 2'(STATUS_COMPLETE);
    record_mem[record_total][47:36] = 12'(64 * rows);
    record_mem[record_total][63:48] = 16'(egress_total);
    record_mem[record_total][79:64] = 16'(rows);
    for (int k = 0; k < rows; k++) begin
      for (int w = 0; w < 16; w++)
        egress_mem[egress_total][32 * w +: 32] = $urandom;
      egress_mem[egress_total][575:512] = '1;
      egress_total++;
    end
    record_total++;
    sender_position[sender] = 0;
    sender_beat[sender] = 0;
  endtask

  // the next beat of `sender` into beat_mem
  task automatic sender_next(int sender);
    int fragment;
    int row;
    int r;
    logic [767:0] word;
    r = sender_record[sender];
    fragment = sender_order[sender][sender_position[sender]];
    row = sender_row[sender][fragment] + sender_beat[sender];
    word = '0;
    word[575:0] = egress_mem[int'(record_mem[r][63:48]) + row];
    word[690:576] = {sender_key[sender], 1'b0, fragment == sender_fragments[sender] - 1,
                     sender_beat[sender] == 0, 16'(64 * row), record_mem[r][31:0]};
    word[691] = sender_beat[sender] == sender_rows[sender][fragment] - 1;
    beat_mem[beat_total] = word;
    beat_total++;
    sender_sent[sender]++;
    if (sender_beat[sender] == 0)
      fragments_sent++;

    sender_beat[sender]++;
    if (sender_beat[sender] == sender_rows[sender][fragment]) begin
      sender_beat[sender] = 0;
      sender_position[sender]++;
      if (sender_position[sender] == sender_fragments[sender]) begin
        if (sender_sent[sender] >= SENDER_BEATS)
          sender_done[sender] = 1'b1;
        else
          new_datagram(sender);
      end
    end
  endtask

  task automatic build_fragmented();
    int lanes [8];
    int swap;
    int pick;
    int active [SENDERS];
    int active_count;
    for (int i = 0; i < 8; i++)
      lanes[i] = i;
    for (int i = 7; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = lanes[i];
      lanes[i] = lanes[pick];
      lanes[pick] = swap;
    end
    beat_total = 0;
    record_total = 0;
    egress_total = 0;
    for (int sender = 0; sender < SENDERS; sender++) begin
      sender_lane[sender] = lanes[sender];
      sender_key[sender] = {32'd0, 32'($urandom)};
      sender_sent[sender] = 0;
      sender_done[sender] = 1'b0;
      new_datagram(sender);
    end

    // one beat at a time from a random sender that has beats left
    forever begin
      active_count = 0;
      for (int sender = 0; sender < SENDERS; sender++)
        if (!sender_done[sender]) begin
          active[active_count] = sender;
          active_count++;
        end
      if (active_count == 0 || beat_total >= MAX_BEATS)
        break;
      sender_next(active[$urandom_range(active_count - 1)]);
    end

    segment_mem[0] = '0;
    segment_mem[0][31:16] = 16'(beat_total);
    segment_mem[0][63:48] = 16'(record_total);
    segment_total = 1;

    // expected counters
    for (int k = 0; k < 12; k++)
      counter_mem[k] = '0;
    counter_mem[0] = beat_total;
    counter_mem[1] = egress_total;
    counter_mem[2] = record_total;
    counter_mem[3 + EVT_FRAGMENT] = fragments_sent;
    counter_mem[3 + EVT_COMPLETE] = record_total;
    $display("fragmented workload: lanes %0d %0d %0d %0d, %0d beats, %0d fragments, %0d datagrams",
             lanes[0], lanes[1], lanes[2], lanes[3], beat_total, fragments_sent, record_total);
  endtask

  task automatic test_fragmented();
    longint start;
    int taken;
    real rate;
    clear_trie_roots();
    set_policy(POLICY_FIRST);
    apb_write(ADDR_TIMEOUT, 32'h0);
    test_stream();

    // accepted beats over the window after the settling cycles
    start = accept_cycle[0] + SETTLE_CYCLES;
    if (accepted < beat_total || accept_cycle[beat_total - 1] < start + MEASURE_CYCLES) begin
      fail("fragmented workload: the beats end before the measuring window");
      return;
    end
    taken = 0;
    for (int i = 0; i < beat_total; i++)
      if (accept_cycle[i] >= start && accept_cycle[i] < start + MEASURE_CYCLES)
        taken++;
    rate = real'(taken) / real'(MEASURE_CYCLES);
    $display("%0d beats accepted in the %0d cycles from cycle %0d", taken, MEASURE_CYCLES, start);
    $display("FIGURE fragmented_beats_per_cycle %0.4f", rate);
    if (rate < REQUIRED_RATE)
      fail($sformatf("fragmented_beats_per_cycle %0.4f is below %0.2f", rate, REQUIRED_RATE));
  endtask

  // TESTS
  task automatic test_stream();
    for (int s = 0; s < segment_total; s++)
      run_segment(s);
    check_counters();
  endtask

  task automatic test_workload();
    longint start;
    start = cycle;
    test_stream();
    report_rate();
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  task automatic test_backpressure();
    int stalled;
    int drop_at;
    segment_config(0);
    drop_at = seg_beats(0) / 3;
    ready_mode = 2;
    fork
      send_beats(seg_first_beat(0), seg_beats(0));
      begin
        wait (accepted >= drop_at);
        @(posedge clk);
        ready_hold = 1'b1;
        stalled = 0;
        repeat (200) begin
          @(posedge clk);
          if (s_axis_tvalid && !s_axis_tready)
            stalled++;
        end
        ready_hold = 1'b0;
        $display("ingress stalled %0d of the 200 cycles without m_axis_tready", stalled);
        if (stalled == 0)
          fail("ingress never stalled while m_axis_tready was low");
      end
    join
    for (int s = 1; s < segment_total; s++)
      run_segment(s);
    check_counters();
  endtask

  task automatic check_reset_values(string when);
    logic [31:0] value;
    apb_expect(ADDR_ID, ID_VALUE, when);
    apb_expect(ADDR_CTRL, 32'h0000_0001, when);
    apb_expect(ADDR_TIMEOUT, 32'h0000_1000, when);
    apb_expect(ADDR_TRIE_ADDR, 32'h0, when);
    for (int i = 0; i < 4; i++)
      apb_expect(ADDR_TRIE_DATA + 12'(4 * i), 32'h0, when);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: STATUS %08h says the clk domain is in reset", when, value));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] ctrl;
    logic [31:0] patterns [4];
    int low;
    int high;
    int frozen;
    bit error;
    bit completed;

    // RESET VALUES
    check_reset_values("reset value");
    apb_expect(ADDR_TRIE_CMD, 32'h0, "write-only TRIE_CMD");
    for (int k = 0; k < 12; k++)
      apb_expect(ADDR_COUNTER + 12'(4 * k), 32'h0, "counter after reset");
    foreach (patterns[i]) begin
      apb_expect(12'h028 + 12'(4 * i), 32'h0, "unused address");
      apb_expect(12'h070 + 12'(256 * i), 32'h0, "unused address");
    end
    apb_expect(12'hFFC, 32'h0, "unused address");
    apb_write(12'h028, 32'hFFFF_FFFF);
    apb_write(12'h0FC, 32'hFFFF_FFFF);
    apb_expect(12'h028, 32'h0, "unused address after a write");
    apb_expect(12'h0FC, 32'h0, "unused address after a write");
    apb_expect(12'h003, ID_VALUE, "ID with address bits 1:0 set");

    // READ AND WRITE
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[i]) begin
      apb_write(ADDR_CTRL | 12'(i), patterns[i]);
      apb_expect(ADDR_CTRL, patterns[i] & 32'h0000_0071, "CTRL read back");
      apb_write(ADDR_TIMEOUT, patterns[i]);
      apb_expect(ADDR_TIMEOUT, patterns[i] & 32'h0000_FFFF, "TIMEOUT read back");
      apb_write(ADDR_TRIE_ADDR, patterns[i]);
      apb_expect(ADDR_TRIE_ADDR, patterns[i] & 32'h0000_01FF, "TRIE_ADDR read back");
      for (int d = 0; d < 4; d++) begin
        apb_write(ADDR_TRIE_DATA + 12'(4 * d), patterns[i] ^ (32'h1111_1111 * d));
        apb_expect(ADDR_TRIE_DATA + 12'(4 * d), patterns[i] ^ (32'h1111_1111 * d),
                   "TRIE_DATA read back");
      end
      // a write to a read-only register may or may not set pslverr
      apb_access(1'b1, ADDR_ID, patterns[i], value, error, completed);
      apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    end
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_TIMEOUT, 32'h1000);
    apb_write(ADDR_TRIE_ADDR, 32'h0);
    for (int d = 0; d < 4; d++)
      apb_write(ADDR_TRIE_DATA + 12'(4 * d), 32'h0);
    apb_wait_idle(32'h6);

    // POLICY THROUGH THE TRIE, THEN AFTER A BROADCAST
    run_segment(0);
    run_segment(1);

    // COUNTER SNAPSHOT WHILE COUNTING, INGRESS ENABLE
    segment_config(2);
    traffic_abort = 1'b0;
    fork
      send_beats(seg_first_beat(2), seg_beats(2));
      begin
        repeat (100) @(posedge clk);
        for (int i = 0; i < 3; i++) begin
          low = accepted;
          apb_read(ADDR_COUNTER, value);
          high = accepted;
          if (int'(value) < low - 8 || int'(value) > high)
            fail($sformatf("COUNTER 0 snapshot %0d outside %0d..%0d", value, low, high));
          if (int'(value) <= 0)
            fail("COUNTER 0 snapshot shows no counting");
          repeat (37) @(posedge clk);
        end
        apb_read(ADDR_CTRL, ctrl);
        apb_write(ADDR_CTRL, ctrl & ~32'h1);
        frozen = accepted;
        repeat (150) @(posedge clk);
        if (accepted != frozen)
          fail($sformatf("%0d beats accepted with CTRL.enable = 0", accepted - frozen));
        if (!s_axis_tvalid)
          fail("the traffic ended before the enable check");
        apb_write(ADDR_CTRL, ctrl);
      end
    join
    for (int s = 3; s < segment_total; s++)
      run_segment(s);
    check_counters();
  endtask

  // PROBES: one-beat datagrams of segment 0 that show whether the datapath takes beats
  int probe_next = 0;
  bit enabling = 1'b0;

  task automatic probe(bit enabled);
    int index;
    int record;
    int waited;
    bit taken;
    if (probe_next >= seg_beats(0)) begin
      fail("out of probe datagrams");
      return;
    end
    index = seg_first_beat(0) + probe_next;
    record = seg_first_record(0) + probe_next;
    probe_next++;
    @(posedge clk);
    #(DRIVE_NS);
    present(index);
    taken = 1'b0;
    for (waited = 0; waited < 400 && !taken; waited++) begin
      @(posedge clk);
      if (s_axis_tready === 1'b1 && rst_n)
        taken = 1'b1;
      else if (waited == 60 && !enabled) begin
        enabling = 1'b1;
        fork
          begin
            apb_write(ADDR_CTRL, ctrl_now | 32'h1);
            enabling = 1'b0;
          end
        join_none
      end
    end
    #(DRIVE_NS);
    s_axis_tvalid = 1'b0;
    wait (!enabling);
    if (!enabled) begin
      ctrl_now = ctrl_now | 32'h1;
      if (taken && waited <= 60)
        fail($sformatf("a beat was accepted %0d cycles after rst_n with CTRL.enable = 0", waited));
    end
    if (!taken) begin
      fail("probe beat never accepted");
      return;
    end
    for (waited = 0; waited < 2000 && !record_seen[record]; waited++)
      @(posedge clk);
    if (!record_seen[record])
      fail($sformatf("probe record %0d never came", record));
  endtask

  // rst_n in clk cycle `offset` after the setup phase of a CTRL write or a counter read
  task automatic clk_reset_during_access(int kind, int offset);
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit completed;
    int setups;
    real phase;
    phase = 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
    written = (ctrl_now ^ 32'h1) & 32'h71;
    setups = apb_setups;
    fork
      begin
        if (kind == 0)
          apb_access(1'b1, ADDR_CTRL, written, value, error, completed);
        else
          apb_access(1'b0, ADDR_COUNTER, '0, value, error, completed);
      end
      begin
        wait (apb_setups > setups);
        repeat (offset) @(posedge clk);
        clk_reset(RESET_CYCLES, phase);
      end
    join
    if (!completed)
      fail($sformatf("access %0d with rst_n at clk cycle %0d did not complete", kind, offset));
    if (error && value !== 32'h0)
      fail($sformatf("pslverr with prdata %08h", value));
    if (kind == 0)
      ctrl_now = written;
    repeat (4) @(posedge clk);
    apb_expect(ADDR_CTRL, ctrl_now, "CTRL after rst_n during its write");
    probe(ctrl_now[0]);
  endtask

  // presetn in pclk cycle `cycle` of an access; kind 0 CTRL write, 1 counter read, 2 ID read
  task automatic apb_reset_during_access(int kind, int cycle);
    logic [31:0] value;
    logic [31:0] written;
    bit error;
    bit completed;
    int setups;
    real phase;
    phase = 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
    written = (ctrl_now ^ 32'h1) & 32'h71;
    setups = apb_setups;
    fork
      begin
        case (kind)
          0: apb_access(1'b1, ADDR_CTRL, written, value, error, completed);
          1: apb_access(1'b0, ADDR_COUNTER, '0, value, error, completed);
          default: apb_access(1'b0, ADDR_ID, '0, value, error, completed);
        endcase
      end
      begin
        wait (apb_setups > setups);
        repeat (cycle) @(posedge pclk);
        apb_reset(PRESET_CYCLES, phase);
      end
    join
    if (completed && error)
      fail($sformatf("access %0d ended with pslverr before presetn", kind));
    if (completed && kind == 2 && value !== ID_VALUE)
      fail($sformatf("ID read %08h before presetn", value));
    // the first access after the synchronizer release
    repeat (2) @(posedge pclk);
    #(DRIVE_NS);
    apb_edge = $realtime;
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after presetn");
    apb_expect(ADDR_TIMEOUT, 32'h1000, "TIMEOUT after presetn");
    // the datapath may still hold the interrupted write: set it again
    ctrl_now = 32'h11;
    apb_write(ADDR_CTRL, ctrl_now);
    probe(1'b1);
  endtask

  // both resets in one cycle of a CTRL write
  task automatic both_resets_during_access(int cycle);
    int setups;
    logic [31:0] value;
    bit error;
    bit completed;
    setups = apb_setups;
    fork
      apb_access(1'b1, ADDR_CTRL, 32'h10, value, error, completed);
      begin
        wait (apb_setups > setups);
        repeat (cycle) @(posedge pclk);
        #(0.3 * PCLK_PERIOD);
        rst_n = 1'b0;
        presetn = 1'b0;
        apb_abort = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(0.5 * period_ns);
        rst_n = 1'b1;
        repeat (PRESET_CYCLES) @(posedge pclk);
        #(0.6 * PCLK_PERIOD);
        presetn = 1'b1;
        apb_abort = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    #(DRIVE_NS);
    apb_edge = $realtime;
    // both sides start from the reset value, enable = 1
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after both resets");
    ctrl_now = 32'h1;
    probe(1'b1);
  endtask

  // accesses that need the clk side while rst_n is held low
  task automatic access_in_long_reset();
    logic [31:0] value;
    bit error;
    bit completed;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    apb_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %08h while rst_n is low", value));
    apb_access(1'b0, ADDR_COUNTER + 12'h4, '0, value, error, completed);
    if (!completed || !error || value !== 32'h0)
      fail($sformatf("counter read in rst_n: completed %0d pslverr %0d prdata %08h", completed, error,
                     value));
    apb_access(1'b1, ADDR_CTRL, 32'h10, value, error, completed);
    if (!completed || !error)
      fail($sformatf("CTRL write in rst_n: completed %0d pslverr %0d", completed, error));
    apb_access(1'b1, ADDR_TRIE_CMD, 32'h1, value, error, completed);
    if (!completed || !error)
      fail($sformatf("TRIE_CMD write in rst_n: completed %0d pslverr %0d", completed, error));
    apb_expect(ADDR_ID, ID_VALUE, "ID in rst_n");
    apb_expect(ADDR_CTRL, 32'h10, "CTRL written in rst_n");
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    // the value written in reset reaches the datapath: no beat is taken
    ctrl_now = 32'h10;
    probe(1'b0);
    apb_wait_idle(32'h7);
  endtask

  task automatic test_resets();
    reset_drops = 1'b0;
    segment_config(0);
    apb_write(ADDR_CTRL, ctrl_now);
    access_in_long_reset();
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < APB_CYCLES * 12; offset += 5)
        clk_reset_during_access(kind, offset);
    $display("rst_n sweep done at cycle %0d", cycle);
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = 0; cycle <= (kind == 2 ? 2 : APB_CYCLES); cycle++)
        apb_reset_during_access(kind, cycle);
    $display("presetn sweep done at cycle %0d", cycle);
    for (int cycle = 0; cycle <= APB_CYCLES; cycle += 2)
      both_resets_during_access(cycle);
    $display("%0d probe datagrams used, %0d cycles", probe_next, cycle);
    for (int r = seg_first_record(0) + probe_next; r < seg_first_record(0) + seg_records(0); r++)
      record_seen[r] = 1'b1;

    // traffic with each reset in mid-traffic
    wait_records(0);
    reset_drops = 1'b1;
    for (int s = 1; s < segment_total; s++) begin
      segment_config(s);
      traffic_abort = 1'b0;
      if (seg_reset(s) == 0) begin
        send_beats(seg_first_beat(s), seg_beats(s));
      end else begin
        fork
          send_beats(seg_first_beat(s), seg_beats(s));
          reset_in_traffic(s);
        join
      end
    end
    check_counters();
    accesses_around_release();
  endtask

  task automatic reset_in_traffic(int s);
    int target;
    real phase;
    target = accepted + seg_trigger(s);
    wait (accepted >= target);
    // assert the reset inside a cycle that carries an ingress and an egress handshake
    for (int i = 0; i < 200; i++) begin
      #(0.1 * period_ns);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready)
        break;
      @(posedge clk);
    end
    phase = 0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0;
    case (seg_reset(s))
      RESET_CLK: begin
        clk_reset(RESET_CYCLES, phase);
      end
      RESET_APB: begin
        apb_reset(PRESET_CYCLES, phase);
        // an access in the first pclk cycle after the synchronizer release
        repeat (2) @(posedge pclk);
        #(DRIVE_NS);
        apb_edge = $realtime;
        apb_expect(ADDR_ID, ID_VALUE, "first access after presetn");
        apb_expect(ADDR_CTRL, 32'h1, "CTRL after presetn");
      end
      RESET_BOTH: begin
        fork
          clk_reset(RESET_CYCLES, phase);
          begin
            @(posedge clk);
            #(phase * period_ns);
            presetn = 1'b0;
            apb_abort = 1'b1;
            repeat (PRESET_CYCLES) @(posedge pclk);
            #(0.5 * PCLK_PERIOD);
            presetn = 1'b1;
            apb_abort = 1'b0;
          end
        join
      end
      default: begin
        fork
          apb_reset(PRESET_CYCLES + 4, phase);
          begin
            repeat (3 * 12) @(posedge clk);
            clk_reset(RESET_CYCLES, phase);
          end
        join
      end
    endcase
  endtask

  // INGRESS FROM A RELEASE
  // Each released part offers its first beat at the rst_n release or one edge later, and
  // holds it until the pin takes it. The block must take exactly the beats handshaken at
  // the pin, which COUNTER 0 and the model's counters and records show.
  longint release_cycle = 0;

  task automatic check_since_reset(int s);
    logic [31:0] value;
    int handshakes;
    handshakes = accepted - accepted_at_reset;
    apb_read(ADDR_COUNTER, value);
    if (value !== 32'(handshakes))
      fail($sformatf("part %0d: COUNTER 0 reads %0d after %0d ingress handshakes since rst_n", s, value,
                     handshakes));
    else
      $display("part %0d: COUNTER 0 reads %0d, the ingress handshakes since rst_n", s, value);
  endtask

  // rst_n inside a cycle that carries an ingress transfer, released at the given phase
  task automatic reset_during_transfer(int s, real release_phase);
    int target;
    real phase;
    bit found;
    target = accepted + seg_trigger(s);
    wait (accepted >= target);
    phase = 0.2 + 0.6 * real'($urandom_range(1000)) / 1000.0;
    found = 1'b0;
    for (int i = 0; i < 200 && !found; i++) begin
      #(0.1 * period_ns);
      found = s_axis_tvalid && s_axis_tready;
      if (!found)
        @(posedge clk);
    end
    if (!found)
      fail($sformatf("part %0d: no ingress transfer to reset", s));
    #((phase - 0.1) * period_ns);
    rst_n = 1'b0;
    traffic_abort = 1'b1;
    $display("part %0d: rst_n at %0.2f of a cycle with an ingress transfer, after %0d beats", s, phase,
             accepted - target + seg_trigger(s));
    repeat (RESET_CYCLES) @(posedge clk);
    #(release_phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic report_first_take(int s);
    string offered;
    offered = beat_mem[seg_first_beat(s)][719:704] == 0 ? "as rst_n rose" : "from the next edge";
    if (accepted > accepted_at_reset && accepted_at_reset < MAX_BEATS)
      $display("part %0d: first beat offered %s, taken at edge %0d after rst_n rose", s, offered,
               accept_cycle[accepted_at_reset] - release_cycle + 1);
  endtask

  task automatic test_ingress_release();
    bit released;
    bit counted;
    real release_phase;
    realtime release_time;
    released = 1'b0;
    counted = 1'b0;
    reset_drops = 1'b1;
    for (int s = 0; s < segment_total; s++) begin
      if ((seg_flags(s) & FLAG_WAIT) != 0)
        wait_records(s - 1);
      if (counted) begin
        report_first_take(s - 1);
        check_since_reset(s - 1);
      end
      for (int i = seg_first_op(s); i < seg_first_op(s) + seg_ops(s); i++)
        run_op(i);

      // a released part starts at the rise of rst_n, its own or the cut part's
      if ((seg_flags(s) & FLAG_RELEASE) != 0) begin
        release_phase = real'(seg_trigger(s)) / 100.0;
        if (!released)
          clk_reset(RESET_CYCLES, release_phase);
        else if ($realtime != release_time)
          fail($sformatf("part %0d: not offered at the release of rst_n", s));
        release_cycle = cycle;
      end
      current_segment = s;
      traffic_abort = 1'b0;
      if ((seg_flags(s) & FLAG_RELEASE) != 0) begin
        offer_beats(seg_first_beat(s), seg_beats(s));
      end else if (seg_reset(s) == RESET_CLK) begin
        release_phase = s + 1 < segment_total ? real'(seg_trigger(s + 1)) / 100.0 : 0.5;
        fork
          send_beats(seg_first_beat(s), seg_beats(s));
          reset_during_transfer(s, release_phase);
        join
        release_time = $realtime;
      end else begin
        send_beats(seg_first_beat(s), seg_beats(s));
      end
      released = seg_reset(s) == RESET_CLK;
      counted = (seg_flags(s) & FLAG_RELEASE) != 0;
    end

    wait_records(segment_total - 1);
    if (counted) begin
      report_first_take(segment_total - 1);
      check_since_reset(segment_total - 1);
    end
    check_counters();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < MAX_RECORDS; i++)
      record_seen[i] = 1'b0;
    for (int i = 0; i < 128; i++) begin
      record_open[i] = 1'b0;
      record_bad[i] = 1'b0;
      candidate_count[i] = 0;
    end
    // the directed tests build their own case
    if (test == "partial_granules") begin
      beat_total = 0;
      record_total = 0;
      segment_total = 0;
    end else if (test == "fragmented") begin
      build_fragmented();
    end else begin
      load_case();
    end
    case (test)
      "lane_order": ready_mode = 1;
      "resets": ready_mode = 1;
      default: ready_mode = 0;
    endcase
    first_reset();
    case (test)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "resets": test_resets();
      "lane_order", "hash_collision", "policies", "limits", "partial": test_stream();
      "ingress_release": test_ingress_release();
      "partial_granules": begin
        test_late_beats();
        test_partial_granules();
      end
      "fragmented": test_fragmented();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
