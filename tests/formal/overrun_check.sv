module overrun_check #(
  parameter int XY_WORDS = 256
) (
  input        clk,
  input        core_rst_n,
  input        scan_en,
  input        dst_s,
  input        vflush_s,
  input        vinit_e1,
  input [31:0] cycles,
  input        cr_wr,
  input [5:0]  cr_addr,
  input [31:0] cr_wdata,
  input        tb_gnt,
  input [31:0] tb_q0,
  input [31:0] tb_q1,
  input [3:0]  ow_room,
  input        run_start
);

  localparam int WORD_BITS = $clog2(XY_WORDS);
  localparam int RING_STEPS = XY_WORDS - 64;

  // pending and finish_window are internal nets of vit_tbu, made ports by expose in the script
  wire                 ring_over;
  wire [WORD_BITS-1:0] pending;
  wire                 finish_window;

  vit_tbu u_tbu (
    .clk(clk), .core_rst_n(core_rst_n), .scan_en(scan_en),
    .dst_s(dst_s), .vflush_s(vflush_s), .vinit_e1(vinit_e1), .cycles(cycles),
    .cr_wr(cr_wr), .cr_addr(cr_addr), .cr_wdata(cr_wdata), .cr_rdata_tbu(),
    .dst_addr(), .tb_req(), .tb_addr(), .tb_gnt(tb_gnt), .tb_q0(tb_q0), .tb_q1(tb_q1),
    .ow_valid(), .ow_data(), .ow_last(), .ow_room(ow_room), .ring_room(),
    .run_start(run_start), .ring_over(ring_over), .tb_idle(),
    .pending(pending), .finish_window(finish_window)
  );

  // occupancy after a store, counted in 8 bits (9 in the deep build), with a window that finishes
  // in the same cycle already released
  wire [WORD_BITS-1:0] occupancy = pending + WORD_BITS'(1) - (finish_window ? WORD_BITS'(64) : WORD_BITS'(0));
  wire                 store_over = dst_s && occupancy > WORD_BITS'(RING_STEPS);
  wire                 overrun_store = store_over && !vinit_e1;

  // values of the step before, which a rising edge of clk samples
  reg started = 1'b0;
  reg clk_q = 1'b0;
  reg rst_n_q = 1'b0;
  reg over_q = 1'b0;
  reg store_over_q = 1'b0;
  reg overrun_store_q = 1'b0;
  reg run_start_q = 1'b0;
  reg dst_q = 1'b0;
  reg vinit_q = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    clk_q <= clk;
    rst_n_q <= core_rst_n;
    over_q <= ring_over;
    store_over_q <= store_over;
    overrun_store_q <= overrun_store;
    run_start_q <= run_start;
    dst_q <= dst_s;
    vinit_q <= vinit_e1;
  end

  wire clk_rise = clk && !clk_q;
  wire clk_edge = started && clk_rise && core_rst_n;

  always @* begin
    // reset
    if (!core_rst_n)
      reset_low: assert (!ring_over);
    if (started && !rst_n_q)
      reset_left: assert (!ring_over);

    // set, set against a run start, clear by a run start
    if (clk_edge && overrun_store_q && !run_start_q)
      store_sets: assert (ring_over);
    if (clk_edge && overrun_store_q && run_start_q)
      set_wins: assert (ring_over);
    if (clk_edge && run_start_q && !overrun_store_q)
      start_clears: assert (!ring_over);

    // A DST in the cycle of VINIT sets nothing, whatever the occupancy it leaves, because VINIT
    // empties the ring. The bit keeps its value, or clears if a run starts in that cycle, and
    // the count of pending steps reads 0 after the edge.
    if (clk_edge && dst_q && vinit_q) begin
      vinit_store: assert (ring_over == (over_q && !run_start_q));
      vinit_empties: assert (pending == '0);
    end

    // no other change
    if (started && ring_over && !over_q)
      rise_by_store: assert (clk_rise && overrun_store_q);
    if (started && !ring_over && over_q)
      fall_by_clear: assert (!core_rst_n || (clk_rise && run_start_q));
  end

`ifdef COVER_USE
  always @* begin
    cover (clk_edge && overrun_store_q && run_start_q);
    cover (clk_edge && dst_q && vinit_q && store_over_q && over_q && !run_start_q);
    cover (clk_edge && !over_q && ring_over);
    cover (clk_edge && over_q && !ring_over);
    cover (started && over_q && !core_rst_n);
  end
`endif

endmodule
