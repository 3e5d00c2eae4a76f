`timescale 1ns/1ps

module stage_gate_check #(
  parameter string GATE = "stage gate"
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       freeze,
  input logic       running,
  input logic       cw_f3_valid,
  input logic [3:0] seq_op,
  input logic       cr_wr,
  input logic [5:0] cr_addr,
  input logic [1:0] cr_ctrl,
  input logic       gated_clock
);

  import mzd_pkg::*;

  // The last word before a stop is in F3 (HALT, or the word there when ABORT is written), and it
  // needs eight advancing cycles to pass D to S, one more for STATUS bit 0 to clear, and the gate
  // latches that in the next cycle. A frozen cycle holds the drain, so only advancing cycles count.
  localparam int DRAIN = 9;

  logic halt;
  logic abort;
  logic start;

  assign halt = cw_f3_valid && !freeze && (seq_op == SEQ_HALT);
  assign abort = cr_wr && (cr_addr == CR_CTRL) && cr_ctrl[1] && running;
  assign start = cr_wr && (cr_addr == CR_CTRL) && cr_ctrl[0] && !running;

  // A scan shift leaves every register arbitrary, running included, so the check waits for the
  // next core reset after one.
  logic armed = 1'b0;
  logic stopped = 1'b0;
  logic after_reset = 1'b0;
  int   drain_left = 0;
  int   stops = 0;
  int   after_stop_cycles = 0;
  int   after_reset_cycles = 0;
  int   faults = 0;
  logic closed;

  assign closed = armed && stopped && (drain_left == 0) && (core_rst_n === 1'b1) && (scan_en === 1'b0);

  always @(posedge clk) begin
    if (scan_en !== 1'b0)
      armed <= 1'b0;
    else if (core_rst_n === 1'b0)
      armed <= 1'b1;

    if (core_rst_n !== 1'b1) begin
      stopped <= 1'b1;
      after_reset <= 1'b1;
      drain_left <= 0;
    end else if (start) begin
      stopped <= 1'b0;
    end else if (halt || abort) begin
      stopped <= 1'b1;
      after_reset <= 1'b0;
      drain_left <= DRAIN - 1;
      if (armed)
        stops++;
    end else if (drain_left > 0 && !freeze) begin
      drain_left <= drain_left - 1;
    end

    if (closed) begin
      if (after_reset)
        after_reset_cycles++;
      else
        after_stop_cycles++;
    end
  end

  // the flags above still hold the cycle that this edge ends
  always @(posedge gated_clock)
    if (closed) begin
      faults++;
      $error("stage gate: %s clock rose %0s", GATE,
             after_reset ? "while halted since the core reset" :
                           $sformatf("%0d advancing cycles or more after the sequencer stopped", DRAIN));
    end

  final begin
    $display("stage gate: %s closed in %0d cycles after %0d stops and %0d cycles after a core reset, %0d faults",
             GATE, after_stop_cycles, stops, after_reset_cycles, faults);
    if (faults == 0 && after_stop_cycles > 0)
      $display("stage gate pass: %s", GATE);
    else
      $error("stage gate FAIL: %s", GATE);
  end

endmodule

bind meizhou_dsp stage_gate_check #(.GATE("u_dp0.u_cg_stage")) u_dp0_stage_gate_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .freeze     (freeze),
  .running    (running),
  .cw_f3_valid(cw_f3_valid),
  .seq_op     (cw_f3[mzd_pkg::CW_SEQ_LSB + 12 +: 4]),
  .cr_wr      (cr_wr),
  .cr_addr    (cr_addr),
  .cr_ctrl    (cr_wdata[1:0]),
  .gated_clock(u_dp0.u_cg_stage.gclk)
);

bind meizhou_dsp stage_gate_check #(.GATE("u_dp1.u_cg_stage")) u_dp1_stage_gate_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .freeze     (freeze),
  .running    (running),
  .cw_f3_valid(cw_f3_valid),
  .seq_op     (cw_f3[mzd_pkg::CW_SEQ_LSB + 12 +: 4]),
  .cr_wr      (cr_wr),
  .cr_addr    (cr_addr),
  .cr_ctrl    (cr_wdata[1:0]),
  .gated_clock(u_dp1.u_cg_stage.gclk)
);

bind meizhou_dsp stage_gate_check #(.GATE("u_pmf.u_stage_gate")) u_pmf_stage_gate_check (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .freeze     (freeze),
  .running    (running),
  .cw_f3_valid(cw_f3_valid),
  .seq_op     (cw_f3[mzd_pkg::CW_SEQ_LSB + 12 +: 4]),
  .cr_wr      (cr_wr),
  .cr_addr    (cr_addr),
  .cr_ctrl    (cr_wdata[1:0]),
  .gated_clock(u_pmf.u_stage_gate.gclk)
);
