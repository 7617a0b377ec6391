// Payload banks and the byte merge of winning bytes.
module merge #(
  parameter int CONTEXTS = 8,
  localparam int CTX_W = $clog2(CONTEXTS),
  localparam int ROW_W = CTX_W + 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             issue_offer,   // a window is offered while the issue stage is free
  input  logic [255:0]     issue_data,

  input  logic             pay_go,
  input  logic [ROW_W-1:0] pay_row,
  input  logic [3:0]       pay_read,
  input  logic [3:0]       pay_write_next,
  input  logic [3:0]       pay_old_last,  // one-hot with pay_old_read over the banks of a position
  input  logic [3:0]       pay_old_read,
  input  logic [31:0]      pay_take,
  input  logic [3:0]       pay_write,
  input  logic [ROW_W-1:0] pay_write_row,

  input  logic [1:0]       readout_request,
  input  logic [ROW_W-1:0] readout_row [2],
  output logic [1:0]       readout_grant,
  output logic [511:0]     read_data
);

  // ISSUE DATA
  // The data register takes every window offered while the issue stage is free, issued or
  // not, because its old contents are then no longer needed. That keeps the granule map's
  // issue decision off the gate's enable.
  logic [255:0] m0_data;
  logic         m0_clk;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_offer),
    .test_enable (scan_en),
    .gated_clk   (m0_clk)
  );

  always_ff @(posedge m0_clk) begin
    m0_data <= issue_data;
  end

  // DECISION STAGE DATA IN BANK ORDER
  logic [127:0] m1_data [2];
  logic [3:0]   m1_write;
  logic         m1_clk;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (pay_go),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_data[0] <= pay_row[0] ? m0_data[255:128] : m0_data[127:0];
    m1_data[1] <= pay_row[0] ? m0_data[127:0] : m0_data[255:128];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_write <= 4'b0000;
    end else begin
      m1_write <= pay_go ? pay_write_next : 4'b0000;
    end
  end

  // READOUT ACCESS
  // The readout takes a pair only in a cycle that neither window stage uses.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign readout_grant[p] = readout_request[p] && !(|pay_write[2*p +: 2]) && !(|pay_read[2*p +: 2]);
  end

  // BANKS
  logic [127:0] bank_read [4];
  logic [127:0] last_data [4];
  logic [127:0] merged    [2];

  // One merge per bank position serves both pairs, since a window writes only its own pair.
  // The old word comes from one of four sources, each selected by a flop of its own in the
  // ownership unit's decision stage.
  for (genvar x = 0; x < 2; x++) begin : g_slot
    logic [127:0] old_data;

    assign old_data = ({128{pay_old_last[x]}} & last_data[x]) | ({128{pay_old_read[x]}} & bank_read[x])
                    | ({128{pay_old_last[2 + x]}} & last_data[2 + x]) | ({128{pay_old_read[2 + x]}} & bank_read[2 + x]);

    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign merged[x][8*b +: 8] = pay_take[16*x + b] ? m1_data[x][8*b +: 8] : old_data[8*b +: 8];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [127:0]     read_q;
    logic [127:0]     last_q;
    logic             readout_access;
    logic             enable;
    logic [ROW_W-1:0] address;
    logic             last_clk;

    assign readout_access = readout_grant[k / 2];
    assign enable  = pay_write[k] || pay_read[k] || readout_access;
    assign address = pay_write[k] ? pay_write_row : (pay_read[k] ? pay_row : readout_row[k / 2]);

    sram_bank #(.WIDTH(128), .ROW_W(ROW_W)) u_payload (
      .clk        (clk),
      .enable     (enable),
      .write      (pay_write[k]),
      .address    (address),
      .write_data (last_q),
      .read_data  (read_q)
    );

    assign bank_read[k] = read_q;
    assign last_data[k] = last_q;

    // The last written word is the write data register and the bypass source.
    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (m1_write[k]),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_q <= merged[k % 2];
    end

    assign read_data[128*k +: 128] = read_q;
  end

endmodule
