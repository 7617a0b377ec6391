// APB register file in the pclk domain, with requests to the clk side.
module apb_regs (
  input  logic         pclk,
  input  logic         presetn,          // synchronized pclk-domain reset
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,        // byte address, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk_in_reset,     // synchronized to pclk

  output logic         config_start,
  input  logic         config_busy,
  input  logic         config_done,
  output logic         send_enable,
  output logic [2:0]   send_policy,
  output logic [15:0]  send_timeout,

  output logic         trie_start,
  input  logic         trie_busy,
  output logic         send_trie_sel,
  output logic [7:0]   send_trie_addr,
  output logic [127:0] send_trie_data,

  output logic         snapshot_start,
  input  logic         snapshot_busy,
  input  logic         snapshot_done,
  output logic [3:0]   send_snapshot_index,
  input  logic [31:0]  snapshot           // clk domain, stable once snapshot_done is seen, read only with it
);

  localparam logic [31:0] ID = 32'h4652_4731;

  // PORT INPUT REGISTERS
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [9:0]  word;
  logic [31:0] pwdata;

  always_ff @(posedge pclk) begin
    psel    <= apb_psel;
    penable <= apb_penable;
    pwrite  <= apb_pwrite;
    word    <= apb_paddr[11:2];
    pwdata  <= apb_pwdata;
  end

  // DECODE
  logic       is_ctrl;
  logic       is_timeout;
  logic       is_trie_addr;
  logic [3:0] is_trie_data;
  logic       is_trie_cmd;
  logic       is_counter;
  logic       config_write;
  logic       trie_command;
  logic       counter_read;
  logic       needs_clk;

  assign is_ctrl      = word == 10'd1;
  assign is_timeout   = word == 10'd2;
  assign is_trie_addr = word == 10'd4;
  assign is_trie_cmd  = word == 10'd9;
  assign is_counter   = (word[9:4] == 6'd1) & (word[3:0] < 4'd12);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      is_trie_data[k] = word == 10'(5 + k);
    end
  end

  assign config_write = pwrite & (is_ctrl | is_timeout);
  assign trie_command = pwrite & is_trie_cmd & pwdata[0];
  assign counter_read = !pwrite & is_counter;
  assign needs_clk    = config_write | trie_command | counter_read;

  // REGISTERS
  logic         ctrl_enable;
  logic [2:0]   ctrl_policy;
  logic [15:0]  timeout;
  logic         trie_sel;
  logic [7:0]   trie_addr;
  logic [127:0] trie_data;
  logic         config_resend;

  logic [31:0]  read_data;

  always_comb begin
    read_data = '0;
    case (word)
      10'd0: read_data = ID;
      10'd1: read_data = {25'd0, ctrl_policy, 3'd0, ctrl_enable};
      10'd2: read_data = {16'd0, timeout};
      10'd3: read_data = {29'd0, config_busy | config_resend, trie_busy, clk_in_reset};
      10'd4: read_data = {23'd0, trie_sel, trie_addr};
      10'd5: read_data = trie_data[31:0];
      10'd6: read_data = trie_data[63:32];
      10'd7: read_data = trie_data[95:64];
      10'd8: read_data = trie_data[127:96];
      default: read_data = '0;
    endcase
  end

  // ACCESS STATE MACHINE
  // An access starts from the setup phase seen in the input registers. After the
  // response the machine waits for penable to fall, because the input registers still
  // show the finished access for one cycle.
  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_DONE,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;
  logic        register_write;
  logic        config_launch;
  logic        resend_set;
  logic        channel_busy;
  logic        channel_done;
  logic        reset_waiting;
  logic [1:0]  reset_wait;

  always_comb begin
    if (config_write) begin
      channel_busy = config_busy;
    end else if (trie_command) begin
      channel_busy = trie_busy;
    end else begin
      channel_busy = snapshot_busy;
    end
  end

  assign channel_done = config_write ? config_done : snapshot_done;

  always_comb begin
    state_next     = state;
    respond        = 1'b0;
    respond_error  = 1'b0;
    respond_data   = '0;
    register_write = 1'b0;
    config_launch  = 1'b0;
    trie_start     = 1'b0;
    snapshot_start = 1'b0;
    resend_set     = 1'b0;
    reset_waiting  = 1'b0;
    case (state)
      IDLE,
      WAIT_FREE: begin
        if (psel || state == WAIT_FREE) begin
          if (!needs_clk) begin
            respond        = 1'b1;
            respond_data   = pwrite ? 32'd0 : read_data;
            register_write = pwrite;
            state_next     = FINISH;
          end else if (clk_in_reset && reset_wait != 2'd3) begin
            reset_waiting = 1'b1;
            state_next    = WAIT_FREE;
          end else if (clk_in_reset) begin
            respond        = 1'b1;
            respond_error  = 1'b1;
            register_write = config_write;
            resend_set     = config_write;
            state_next     = FINISH;
          end else if (channel_busy) begin
            state_next = WAIT_FREE;
          end else if (config_write) begin
            register_write = 1'b1;
            config_launch  = 1'b1;
            state_next     = WAIT_DONE;
          end else if (trie_command) begin
            trie_start = 1'b1;
            respond    = 1'b1;
            state_next = FINISH;
          end else begin
            snapshot_start = 1'b1;
            state_next     = WAIT_DONE;
          end
        end
      end
      WAIT_DONE: begin
        if (channel_done) begin
          respond      = 1'b1;
          respond_data = snapshot & {32{counter_read & snapshot_done}};
          state_next   = FINISH;
        end else if (clk_in_reset) begin
          respond       = 1'b1;
          respond_error = 1'b1;
          state_next    = FINISH;
        end
      end
      default: begin
        if (!penable) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state       <= IDLE;
      apb_pslverr <= 1'b0;
    end else begin
      state <= state_next;
      if (respond) begin
        apb_pslverr <= respond_error;
      end
    end
  end

  // clk_in_reset shows the end of rst_n two to three cycles late, so an access that needs
  // the clk side waits three cycles on it before it is answered with an error.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      reset_wait <= '0;
    end else if (reset_waiting) begin
      reset_wait <= reset_wait + 2'd1;
    end else begin
      reset_wait <= '0;
    end
  end

  // pready is a one-cycle pulse from its own flop, gated by the reset after the flop.
  logic pready;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready <= 1'b0;
    end else begin
      pready <= respond;
    end
  end

  assign apb_pready = pready & presetn;

  always_ff @(posedge pclk) begin
    if (respond) begin
      apb_prdata <= respond_data;
    end
  end

  // REGISTER WRITES
  logic         ctrl_enable_next;
  logic [2:0]   ctrl_policy_next;
  logic [15:0]  timeout_next;

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    ctrl_policy_next = ctrl_policy;
    timeout_next     = timeout;
    if (register_write && is_ctrl) begin
      ctrl_enable_next = pwdata[0];
      ctrl_policy_next = pwdata[6:4];
    end
    if (register_write && is_timeout) begin
      timeout_next = pwdata[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ctrl_enable <= 1'b1;
      ctrl_policy <= '0;
      timeout     <= 16'h1000;
      trie_sel    <= 1'b0;
      trie_addr   <= '0;
      trie_data   <= '0;
    end else begin
      ctrl_enable <= ctrl_enable_next;
      ctrl_policy <= ctrl_policy_next;
      timeout     <= timeout_next;
      if (register_write && is_trie_addr) begin
        trie_sel  <= pwdata[8];
        trie_addr <= pwdata[7:0];
      end
      for (int k = 0; k < 4; k++) begin
        if (register_write && is_trie_data[k]) begin
          trie_data[32*k +: 32] <= pwdata;
        end
      end
    end
  end

  // CONFIGURATION REQUESTS
  // A CTRL or TIMEOUT write while the clk side is in reset is sent when the channel is
  // free, so that the value reaches the datapath when rst_n ends.
  logic resend_start;

  assign resend_start = config_resend & !config_busy & !config_launch;
  assign config_start = config_launch | resend_start;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_resend <= 1'b0;
    end else if (resend_set) begin
      config_resend <= 1'b1;
    end else if (config_start) begin
      config_resend <= 1'b0;
    end
  end

  // SEND REGISTERS
  // These feed the clk side and change only when their channel is idle. They have no
  // reset, so that presetn cannot change them under a request in flight.
  logic trie_gated_clk;

  always_ff @(posedge pclk) begin
    if (config_start) begin
      send_enable  <= ctrl_enable_next;
      send_policy  <= ctrl_policy_next;
      send_timeout <= timeout_next;
    end
    if (snapshot_start) begin
      send_snapshot_index <= word[3:0];
    end
  end

  clock_gate u_trie_gate (
    .clk         (pclk),
    .enable      (trie_start),
    .test_enable (scan_en),
    .gated_clk   (trie_gated_clk)
  );

  always_ff @(posedge trie_gated_clk) begin
    send_trie_sel  <= trie_sel;
    send_trie_addr <= trie_addr;
    send_trie_data <= trie_data;
  end

endmodule
