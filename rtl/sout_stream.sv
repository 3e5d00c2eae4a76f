module sout_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ow_valid,
  input  logic [31:0] ow_data,
  input  logic        ow_last,
  output logic [3:0]  ow_room,
  output logic        out_empty,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [31:0] m_axis_tdata,

  input  logic [5:0]  cr_addr,
  output logic [31:0] cr_rdata_sout
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  logic        fifo_full;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [3:0]  fifo_level;
  logic [32:0] fifo_head;
  logic [15:0] words_sent;
  logic        count_clk;

  mzd_fifo #(
    .WIDTH(33),
    .DEPTH(8),
    .HEAD_REGISTER(1'b1)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .push     (ow_valid),
    .push_data({ow_last, ow_data}),
    .pop      (fifo_pop),
    .pop_data (fifo_head),
    .full     (fifo_full),
    .empty    (fifo_empty),
    .level    (fifo_level)
  );

  assign ow_room = 4'd8 - fifo_level;
  assign out_empty = fifo_empty;

  // stream master
  assign m_axis_tvalid = !fifo_empty && rst_n && core_rst_n;
  assign m_axis_tlast = fifo_head[32] && m_axis_tvalid;
  assign m_axis_tdata = fifo_head[31:0];
  assign fifo_pop = !fifo_empty && m_axis_tready;

`ifndef SYNTHESIS
  // A random start can hold core_rst_n high, or low for a single clock edge, while the registers
  // keep their start values, so the checks wait until it has been low at two clock edges in a row.
  logic reset_edge = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_edge <= !core_rst_n;
    if (!core_rst_n && reset_edge)
      reset_seen <= 1'b1;
  end

  // the traceback unit checks ow_room before it sends
  // Off while core_rst_n is unknown too, so that a four-state start does not fire it before the
  // reset chain has filled.
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) !(ow_valid && fifo_full));
`endif

  // words sent
  // The pop only opens the gate, so m_axis_tready stays out of the increment.
  crg_clock_gate u_cg_count (
    .clk        (clk),
    .enable     (fifo_pop),
    .test_enable(open_in_reset),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_sent <= '0;
    end else begin
      words_sent <= words_sent + 16'd1;
    end
  end

  // status register
  assign cr_rdata_sout = (cr_addr == CR_SOUT_STAT) ? {words_sent, 12'h000, fifo_level} : 32'h0;

endmodule
