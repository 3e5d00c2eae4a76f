module vit_tbu #(
  parameter int XY_WORDS = 256,
  localparam int WORD_BITS = $clog2(XY_WORDS)
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 dst_s,
  input  logic                 vflush_s,
  input  logic                 vinit_e1,
  input  logic [31:0]          cycles,
  input  logic                 cr_wr,
  input  logic [5:0]           cr_addr,
  input  logic [31:0]          cr_wdata,
  output logic [31:0]          cr_rdata_tbu,
  output logic [WORD_BITS-1:0] dst_addr,
  output logic                 tb_req,
  output logic [WORD_BITS-1:0] tb_addr,
  input  logic                 tb_gnt,
  input  logic [31:0]          tb_q0,
  input  logic [31:0]          tb_q1,
  output logic                 ow_valid,
  output logic [31:0]          ow_data,
  output logic                 ow_last,
  input  logic [3:0]           ow_room,
  output logic                 ring_room,
  input  logic                 run_start,
  output logic                 ring_over,
  output logic                 tb_idle
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  // the ring leaves 64 words of each Y bank to coefficients
  localparam int RING_STEPS = XY_WORDS - 64;
  localparam logic [WORD_BITS-1:0] RING_LAST = WORD_BITS'(RING_STEPS - 1);
  localparam int PHASE_BITS = WORD_BITS - 6;
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(RING_STEPS / 64 - 1);

  // A WAIT INRDY sees a decision store ten words late, and at one step in eight words two stores
  // can follow the last count that a passing WAIT saw, so the ring stops taking steps one short of
  // full.
  localparam logic [WORD_BITS-1:0] RING_STOP = WORD_BITS'(RING_STEPS - 1);

  typedef enum logic [1:0] {
    IDLE,
    TRACE,
    EMIT,
    FINISH
  } tb_state_t;

  // configuration
  logic                 cfg_write;
  logic                 cfg_clk;
  logic [WORD_BITS-1:0] ring_base;
  logic [5:0]           end_state;

  assign cfg_write = cr_wr & (cr_addr == CR_TB_CFG);

  crg_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_write),
    .test_enable(open_in_reset),
    .gclk       (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_base <= '0;
      end_state <= '0;
    end else begin
      ring_base <= cr_wdata[WORD_BITS-1:0];
      end_state <= cr_wdata[WORD_BITS+5:WORD_BITS];
    end
  end

  // stored steps and ring index
  logic                 count_clk;
  logic [15:0]          steps;
  logic [WORD_BITS-1:0] ring_index;
  logic [WORD_BITS-1:0] ring_index_d;
  logic                 first_pending;

  always_comb begin
    ring_index_d = ring_index;
    if (vinit_e1) begin
      ring_index_d = '0;
    end else if (dst_s) begin
      ring_index_d = (ring_index == RING_LAST) ? '0 : ring_index + WORD_BITS'(1);
    end
  end

  crg_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (dst_s | vinit_e1),
    .test_enable(open_in_reset),
    .gclk       (count_clk)
  );

  // An older word's DST in the cycle of VINIT is cleared with it, as in program order.
  always_ff @(posedge count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      steps <= '0;
      ring_index <= '0;
      first_pending <= 1'b1;
    end else if (vinit_e1) begin
      steps <= '0;
      ring_index <= '0;
      first_pending <= 1'b1;
    end else begin
      steps <= steps + 16'd1;
      ring_index <= ring_index_d;
      first_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dst_addr <= '0;
    end else begin
      dst_addr <= ring_base + ring_index_d;
    end
  end

  // decision store times
  logic        first_clk;
  logic        last_clk;
  logic [31:0] dst_first;
  logic [31:0] dst_last;

  crg_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (dst_s & first_pending & ~vinit_e1),
    .test_enable(open_in_reset),
    .gclk       (first_clk)
  );

  crg_clock_gate u_last_gate (
    .clk        (clk),
    .enable     (dst_s & ~vinit_e1),
    .test_enable(open_in_reset),
    .gclk       (last_clk)
  );

  always_ff @(posedge first_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dst_first <= '0;
    end else begin
      dst_first <= cycles;
    end
  end

  always_ff @(posedge last_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dst_last <= '0;
    end else begin
      dst_last <= cycles;
    end
  end

  always_comb begin
    case (cr_addr)
      CR_STEPS: cr_rdata_tbu = {16'd0, steps};
      CR_DST_FIRST: cr_rdata_tbu = dst_first;
      CR_DST_LAST: cr_rdata_tbu = dst_last;
      CR_TB_CFG: cr_rdata_tbu = {(26 - WORD_BITS)'(0), end_state, ring_base};
      default: cr_rdata_tbu = '0;
    endcase
  end

  // read pipeline: grant, macro read, wrapper register, own register
  logic        grant;
  logic        grant_p1;
  logic        grant_p2;
  logic        data_valid;
  logic        data_clk;
  logic [63:0] data_q;

  assign grant = tb_gnt & tb_req;

  crg_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (grant_p2),
    .test_enable(scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= {tb_q1, tb_q0};
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_p1 <= 1'b0;
      grant_p2 <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      grant_p1 <= grant;
      grant_p2 <= grant_p1;
      data_valid <= grant_p2;
    end
  end

  // job selection
  tb_state_t             state;
  tb_state_t             state_d;
  logic [WORD_BITS-1:0]  pending;
  logic [WORD_BITS-1:0]  pending_d;
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_d;
  logic                  flush_pending;
  logic                  flush_pending_d;
  logic                  flush_upper;
  logic                  flush_upper_d;
  logic                  window_ready;
  logic                  room_ok;
  logic                  start_window;
  logic                  start_flush;
  logic                  start;
  logic                  flush_split;
  logic [7:0]            flush_length;
  logic [7:0]            job_length;
  logic [WORD_BITS-1:0]  window_index;
  logic [WORD_BITS-1:0]  flush_index;
  logic [WORD_BITS-1:0]  start_index;
  logic                  job_window;
  logic                  job_last;
  logic                  job_two;
  logic                  finish_window;
  logic                  finish_last;

  assign window_ready = (pending >= WORD_BITS'(128));
  assign room_ok = (ow_room >= 4'd2);
  assign start_window = (state == IDLE) & window_ready & room_ok;
  assign start_flush = (state == IDLE) & ~window_ready & flush_pending & room_ok;
  assign start = start_window | start_flush;

  // A flush of more than 64 steps runs twice from the same end: the first pass keeps the
  // lowest 64 bits, the second traces only the rest, so 64 collector bits are enough.
  assign flush_split = ~flush_upper & (pending > WORD_BITS'(64));
  // a flush starts below 128 pending steps, so its length fits eight bits at either depth
  assign flush_length = flush_upper ? pending[7:0] - 8'd64 : pending[7:0];
  assign job_length = start_window ? 8'd128 : flush_length;

  // window k starts at ring index 64k + 127, wrapped at the ring's end
  always_comb begin
    window_index = WORD_BITS'(63);
    for (int k = 0; k < RING_STEPS / 64 - 1; k++) begin
      if (phase == PHASE_BITS'(k))
        window_index = WORD_BITS'(127 + 64 * k);
    end
  end

  assign flush_index = (ring_index == '0) ? RING_LAST : ring_index - WORD_BITS'(1);
  assign start_index = start_window ? window_index : flush_index;

  assign finish_window = (state == FINISH) & job_window;
  assign finish_last = (state == FINISH) & job_last;

  always_comb begin
    pending_d = pending;
    if (vinit_e1) begin
      pending_d = '0;
    end else begin
      pending_d = pending + WORD_BITS'(dst_s) - (finish_window ? WORD_BITS'(64) : '0);
    end
  end

  always_comb begin
    phase_d = phase;
    flush_pending_d = flush_pending;
    flush_upper_d = flush_upper;
    if (finish_window) begin
      phase_d = (phase == PHASE_LAST) ? '0 : phase + PHASE_BITS'(1);
    end
    if (start_flush & flush_split) begin
      flush_upper_d = 1'b1;
    end
    if (finish_last) begin
      flush_pending_d = 1'b0;
      flush_upper_d = 1'b0;
    end
    if (vflush_s) begin
      flush_pending_d = 1'b1;
    end
    if (vinit_e1) begin
      phase_d = '0;
      flush_pending_d = 1'b0;
      flush_upper_d = 1'b0;
    end
  end

  // traceback sequencing
  logic [7:0]           issue_left;
  logic [7:0]           process_left;
  logic [WORD_BITS-1:0] read_index;
  logic [WORD_BITS-1:0] read_index_next;
  logic                 word_select;
  logic [5:0]           trace_state;
  logic                 trace_done;

  assign read_index_next = (read_index == '0) ? RING_LAST : read_index - WORD_BITS'(1);
  assign trace_done = (state == TRACE) & data_valid & (process_left == 8'd1);

  always_comb begin
    state_d = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_d = (job_length == 8'd0) ? EMIT : TRACE;
        end
      end
      TRACE: begin
        if (trace_done) begin
          state_d = EMIT;
        end
      end
      EMIT: begin
        if (word_select == job_two) begin
          state_d = FINISH;
        end
      end
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      pending <= '0;
      phase <= '0;
      flush_pending <= 1'b0;
      flush_upper <= 1'b0;
      job_window <= 1'b0;
      job_last <= 1'b0;
      job_two <= 1'b0;
      issue_left <= '0;
      process_left <= '0;
      read_index <= '0;
      word_select <= 1'b0;
      tb_req <= 1'b0;
      tb_addr <= '0;
    end else begin
      state <= state_d;
      pending <= pending_d;
      phase <= phase_d;
      flush_pending <= flush_pending_d;
      flush_upper <= flush_upper_d;
      if (start) begin
        job_window <= start_window;
        job_last <= start_flush & ~flush_split;
        job_two <= start_window | flush_split | (flush_length > 8'd32);
        issue_left <= job_length;
        process_left <= job_length;
        read_index <= start_index;
        word_select <= 1'b0;
        tb_req <= (job_length != 8'd0);
        tb_addr <= ring_base + start_index;
      end else begin
        if (grant) begin
          issue_left <= issue_left - 8'd1;
          read_index <= read_index_next;
          tb_req <= (issue_left != 8'd1);
          tb_addr <= ring_base + read_index_next;
        end
        if ((state == TRACE) & data_valid) begin
          process_left <= process_left - 8'd1;
        end
        if (state == EMIT) begin
          word_select <= 1'b1;
        end
      end
    end
  end

  // decoded bits, latest step first, so the lowest step ends at bit 0
  logic        collect_clk;
  logic [63:0] collector;

  crg_clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (start | data_valid),
    .test_enable(scan_en),
    .gclk       (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    if (start) begin
      collector <= '0;
      trace_state <= start_window ? 6'd0 : end_state;
    end else begin
      collector <= {collector[62:0], trace_state[0]};
      trace_state <= {data_q[trace_state], trace_state[5:1]};
    end
  end

  // output words
  logic out_clk;

  crg_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (state == EMIT),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ow_data <= word_select ? collector[63:32] : collector[31:0];
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ow_valid <= 1'b0;
      ow_last <= 1'b0;
      tb_idle <= 1'b1;
      ring_room <= 1'b1;
    end else begin
      ow_valid <= (state == EMIT);
      ow_last <= (state == EMIT) & job_last & (word_select == job_two);
      tb_idle <= (state_d == IDLE) & ~flush_pending_d & (pending_d < WORD_BITS'(128));
      ring_room <= (pending < RING_STOP);
    end
  end

  // ring overrun: set by every decision store that leaves more steps in the ring than it has words,
  // and cleared by the core reset and by the CTRL write that starts a run; a store and a start in one
  // cycle leave it set. The store itself is done as before.
  logic ring_over_set;

  assign ring_over_set = dst_s & ~vinit_e1 & (pending_d > WORD_BITS'(RING_STEPS));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_over <= 1'b0;
    end else if (ring_over_set) begin
      ring_over <= 1'b1;
    end else if (run_start) begin
      ring_over <= 1'b0;
    end
  end

  // No store leaves more steps in the ring than it has words. The testbench's one case that
  // overruns the ring on purpose runs with +ring_overrun, which tells the first assertion to expect
  // the overrun; the second, which always holds, checks that the overrun is reported.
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

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen || $test$plusargs("ring_overrun"))
    (dst_s & ~vinit_e1) |-> (pending_d <= WORD_BITS'(RING_STEPS)));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !reset_seen) ring_over_set |=> ring_over);
`endif

endmodule
