module meizhou_dsp #(
  parameter int NUM_BFLY = 4,
  parameter int XY_WORDS = `MZD_XY_WORDS
) (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [10:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [31:0] s_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [31:0] m_axis_tdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NB = NUM_BFLY / 2;

  // X and Y word and pointer widths, the bank in the pointer's top bit
  localparam int WORD_BITS = $clog2(XY_WORDS);
  localparam int ADDR_BITS = WORD_BITS + 1;
  localparam int BANK_BIT = ADDR_BITS - 1;

  if (XY_WORDS != 256 && XY_WORDS != 512) begin : g_depth_not_supported
    meizhou_dsp_xy_words_must_be_256_or_512 u_stop ();
  end

  // resets
  logic core_rst_n;
  logic core_mem_en;
  logic host_rst_n;
  logic core_rst_h;
  logic host_rst_c;

  // sequencer
  logic        freeze;
  logic        running;
  logic [63:0] cw_f3;
  logic        cw_f3_valid;
  logic [31:0] cycles;
  logic        pm_rd;
  logic [7:0]  pm_addr;
  logic [63:0] pm_q;
  logic [63:0] pm_fill_q;
  logic        pm_wrote;
  logic        mv_wr;
  logic [5:0]  mv_addr;
  logic [15:0] mv_data;

  // register bus
  logic        cr_wr;
  logic [5:0]  cr_addr;
  logic [31:0] cr_wdata;
  logic [31:0] cr_rdata;
  logic [31:0] cr_rdata_seq;
  logic [31:0] cr_rdata_agux;
  logic [31:0] cr_rdata_aguy;
  logic [31:0] cr_rdata_pmf;
  logic [31:0] cr_rdata_bmu;
  logic [31:0] cr_rdata_tbu;
  logic [31:0] cr_rdata_sin;
  logic [31:0] cr_rdata_sout;

  // address units
  logic                 xrd_m1;
  logic [ADDR_BITS-1:0] xaddr_m1;
  logic                 xrd_m2;
  logic                 xbank_m2;
  logic                 xwr_s;
  logic [ADDR_BITS-1:0] xaddr_s;
  logic                 yrd_m1;
  logic [ADDR_BITS-1:0] yaddr_m1;
  logic                 yrd_m2;
  logic                 ybank_m2;
  logic                 ywr_s;
  logic [ADDR_BITS-1:0] yaddr_s;
  logic [ADDR_BITS-1:0] p3;
  logic [ADDR_BITS-1:0] b3;
  logic [WORD_BITS-1:0] l3;
  logic                 p3_rd_d;
  logic [ADDR_BITS-1:0] p3_rd_addr;

  // read and store data
  logic [31:0] xd_m2;
  logic        xv_m2;
  logic [31:0] yd_m2;
  logic        yv_m2;
  logic [15:0] sr_dp0;
  logic [15:0] sr_dp1;
  logic [31:0] store_data;
  logic        a0_zero_dp0;
  logic        a0_neg_dp0;
  logic        a0_zero_dp1;
  logic        a0_neg_dp1;

  // butterflies
  logic [NUM_BFLY*16-1:0] bf_m_a;
  logic [NUM_BFLY*16-1:0] bf_m_b;
  logic [NUM_BFLY*12-1:0] bf_bm_l;
  logic [NUM_BFLY*12-1:0] bf_bm_n;
  logic [NUM_BFLY*13-1:0] bf_delta;
  logic [NUM_BFLY*16-1:0] bf_m_even;
  logic [NUM_BFLY*16-1:0] bf_m_odd;
  logic [NUM_BFLY-1:0]    bf_d_even;
  logic [NUM_BFLY-1:0]    bf_d_odd;

  // decoder
  logic [47:0]          next_bm;
  logic [12:0]          next_d0;
  logic [12:0]          next_d1;
  logic                 bml_e1;
  logic [63:0]          dec_buf;
  logic                 dst_s;
  logic                 vflush_s;
  logic                 vinit_e1;
  logic [WORD_BITS-1:0] dst_addr;
  logic                 tb_req;
  logic [WORD_BITS-1:0] tb_addr;
  logic                 tb_gnt;
  logic [31:0]          tb_q0;
  logic [31:0]          tb_q1;
  logic                 ring_room;
  logic                 ring_over;
  logic                 run_start;
  logic                 tb_idle;

  // streams
  logic                 sw_req;
  logic [ADDR_BITS-1:0] sw_addr;
  logic [31:0]          sw_data;
  logic                 sw_gnt;
  logic                 in_avail;
  logic                 fend;
  logic                 sin_slip_req;
  logic                 host_slip_req;
  logic                 ow_valid;
  logic [31:0]          ow_data;
  logic                 ow_last;
  logic [3:0]           ow_room;
  logic                 out_empty;

  // host accesses
  logic                 h_req_xmem0;
  logic                 h_req_xmem1;
  logic                 h_req_ymem0;
  logic                 h_req_ymem1;
  logic                 h_req_pmem;
  logic                 h_we;
  logic [WORD_BITS-1:0] h_addr;
  logic [31:0]          h_wdata;
  logic [63:0]          h_wdata_pmem;
  logic                 h_done_xmem0;
  logic                 h_done_xmem1;
  logic                 h_done_ymem0;
  logic                 h_done_ymem1;
  logic                 h_done_pmem;
  logic [31:0]          h_rdata_xmem0;
  logic [31:0]          h_rdata_xmem1;
  logic [31:0]          h_rdata_ymem0;
  logic [31:0]          h_rdata_ymem1;
  logic [63:0]          h_rdata_pmem;

  // bank ports
  logic        slip_req_xmem0;
  logic        slip_req_xmem1;
  logic        slip_req_ymem0;
  logic        slip_req_ymem1;
  logic        slip_req_pmem;
  logic        slip_host_xmem0;
  logic        slip_host_xmem1;
  logic        slip_host_ymem0;
  logic        slip_host_ymem1;
  logic [31:0] core_q_xmem0;
  logic [31:0] core_q_xmem1;
  logic [31:0] core_q_ymem0;
  logic [31:0] core_q_ymem1;
  logic        aux_gnt_xmem0;
  logic        aux_gnt_xmem1;
  logic        aux_free_ymem0;
  logic        aux_free_ymem1;

  crg_reset u_crg (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hrst_n     (hrst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .host_rst_n (host_rst_n),
    .core_rst_h (core_rst_h),
    .host_rst_c (host_rst_c)
  );

  seq_fetch u_seq (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .pm_rd          (pm_rd),
    .pm_addr        (pm_addr),
    .pm_q           (pm_q),
    .pm_fill_q      (pm_fill_q),
    .pm_wrote       (pm_wrote),
    .cw_f3          (cw_f3),
    .cw_f3_valid    (cw_f3_valid),
    .slip_req_xmem0 (slip_req_xmem0),
    .slip_req_xmem1 (slip_req_xmem1),
    .slip_req_ymem0 (slip_req_ymem0),
    .slip_req_ymem1 (slip_req_ymem1),
    .slip_req_pmem  (slip_req_pmem),
    .slip_req_sin   (sin_slip_req),
    .slip_req_host  (host_slip_req),
    .slip_host_xmem0(slip_host_xmem0),
    .slip_host_xmem1(slip_host_xmem1),
    .slip_host_ymem0(slip_host_ymem0),
    .slip_host_ymem1(slip_host_ymem1),
    .a0_zero_dp0    (a0_zero_dp0),
    .a0_neg_dp0     (a0_neg_dp0),
    .a0_zero_dp1    (a0_zero_dp1),
    .a0_neg_dp1     (a0_neg_dp1),
    .fend           (fend),
    .in_avail       (in_avail),
    .ring_room      (ring_room),
    .tb_idle        (tb_idle),
    .ring_over      (ring_over),
    .out_empty      (out_empty),
    .xd_m2          (xd_m2),
    .xv_m2          (xv_m2),
    .yd_m2          (yd_m2),
    .yv_m2          (yv_m2),
    .mv_wr          (mv_wr),
    .mv_addr        (mv_addr),
    .mv_data        (mv_data),
    .cr_wr          (cr_wr),
    .cr_addr        (cr_addr),
    .cr_wdata       (cr_wdata),
    .cr_rdata_seq   (cr_rdata_seq),
    .cycles         (cycles),
    .run_start      (run_start),
    .running        (running)
  );

  // address units
  agu_unit #(
    .IS_X    (1'b1),
    .XY_WORDS(XY_WORDS)
  ) u_agux (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .freeze      (freeze),
    .scan_en     (scan_en),
    .cw_f3       (cw_f3),
    .cw_f3_valid (cw_f3_valid),
    .cr_wr       (cr_wr),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata_agu(cr_rdata_agux),
    .rd_m1       (xrd_m1),
    .addr_m1     (xaddr_m1),
    .rd_m2       (xrd_m2),
    .bank_m2     (xbank_m2),
    .wr_s        (xwr_s),
    .addr_s      (xaddr_s),
    .p3          (p3),
    .b3          (b3),
    .l3          (l3),
    .p3_rd_d     (p3_rd_d),
    .p3_rd_addr  (p3_rd_addr)
  );

  agu_unit #(
    .IS_X    (1'b0),
    .XY_WORDS(XY_WORDS)
  ) u_aguy (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .freeze      (freeze),
    .scan_en     (scan_en),
    .cw_f3       (cw_f3),
    .cw_f3_valid (cw_f3_valid),
    .cr_wr       (cr_wr),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata_agu(cr_rdata_aguy),
    .rd_m1       (yrd_m1),
    .addr_m1     (yaddr_m1),
    .rd_m2       (yrd_m2),
    .bank_m2     (ybank_m2),
    .wr_s        (ywr_s),
    .addr_s      (yaddr_s),
    .p3          (),
    .b3          (),
    .l3          (),
    .p3_rd_d     (),
    .p3_rd_addr  ()
  );

  // read data at T
  assign xd_m2 = xbank_m2 ? core_q_xmem1 : core_q_xmem0;
  assign xv_m2 = xrd_m2;
  assign yd_m2 = ybank_m2 ? core_q_ymem1 : core_q_ymem0;
  assign yv_m2 = yrd_m2;

  // datapaths, butterflies split at NB
  dp_datapath #(
    .SIDE    (0),
    .NUM_BFLY(NUM_BFLY)
  ) u_dp0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .freeze     (freeze),
    .running    (running),
    .scan_en    (scan_en),
    .cw_f3      (cw_f3),
    .cw_f3_valid(cw_f3_valid),
    .xd_m2      (xd_m2),
    .xv_m2      (xv_m2),
    .yd_m2      (yd_m2),
    .yv_m2      (yv_m2),
    .sr         (sr_dp0),
    .a0_zero    (a0_zero_dp0),
    .a0_neg     (a0_neg_dp0),
    .bf_m_a     (bf_m_a[NB*16-1:0]),
    .bf_m_b     (bf_m_b[NB*16-1:0]),
    .bf_bm_l    (bf_bm_l[NB*12-1:0]),
    .bf_bm_n    (bf_bm_n[NB*12-1:0]),
    .bf_delta   (bf_delta[NB*13-1:0]),
    .bf_m_even  (bf_m_even[NB*16-1:0]),
    .bf_m_odd   (bf_m_odd[NB*16-1:0]),
    .bf_d_even  (bf_d_even[NB-1:0]),
    .bf_d_odd   (bf_d_odd[NB-1:0])
  );

  dp_datapath #(
    .SIDE    (1),
    .NUM_BFLY(NUM_BFLY)
  ) u_dp1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .freeze     (freeze),
    .running    (running),
    .scan_en    (scan_en),
    .cw_f3      (cw_f3),
    .cw_f3_valid(cw_f3_valid),
    .xd_m2      (xd_m2),
    .xv_m2      (xv_m2),
    .yd_m2      (yd_m2),
    .yv_m2      (yv_m2),
    .sr         (sr_dp1),
    .a0_zero    (a0_zero_dp1),
    .a0_neg     (a0_neg_dp1),
    .bf_m_a     (bf_m_a[NUM_BFLY*16-1:NB*16]),
    .bf_m_b     (bf_m_b[NUM_BFLY*16-1:NB*16]),
    .bf_bm_l    (bf_bm_l[NUM_BFLY*12-1:NB*12]),
    .bf_bm_n    (bf_bm_n[NUM_BFLY*12-1:NB*12]),
    .bf_delta   (bf_delta[NUM_BFLY*13-1:NB*13]),
    .bf_m_even  (bf_m_even[NUM_BFLY*16-1:NB*16]),
    .bf_m_odd   (bf_m_odd[NUM_BFLY*16-1:NB*16]),
    .bf_d_even  (bf_d_even[NUM_BFLY-1:NB]),
    .bf_d_odd   (bf_d_odd[NUM_BFLY-1:NB])
  );

  assign store_data = {sr_dp1, sr_dp0};

  // decoder
  pmf_file #(
    .NUM_BFLY(NUM_BFLY)
  ) u_pmf (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .freeze      (freeze),
    .running     (running),
    .scan_en     (scan_en),
    .cw_f3       (cw_f3),
    .cw_f3_valid (cw_f3_valid),
    .cr_wr       (cr_wr),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata_pmf(cr_rdata_pmf),
    .next_bm     (next_bm),
    .next_d0     (next_d0),
    .next_d1     (next_d1),
    .bml_e1      (bml_e1),
    .bf_m_a      (bf_m_a),
    .bf_m_b      (bf_m_b),
    .bf_bm_l     (bf_bm_l),
    .bf_bm_n     (bf_bm_n),
    .bf_delta    (bf_delta),
    .bf_m_even   (bf_m_even),
    .bf_m_odd    (bf_m_odd),
    .bf_d_even   (bf_d_even),
    .bf_d_odd    (bf_d_odd),
    .dec_buf     (dec_buf),
    .dst_s       (dst_s),
    .vflush_s    (vflush_s),
    .vinit_e1    (vinit_e1)
  );

  vit_bmu u_bmu (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .freeze      (freeze),
    .scan_en     (scan_en),
    .xv_m2       (xv_m2),
    .xd_m2       (xd_m2),
    .bml_e1      (bml_e1),
    .cr_wr       (cr_wr),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata_bmu(cr_rdata_bmu),
    .next_bm     (next_bm),
    .next_d0     (next_d0),
    .next_d1     (next_d1)
  );

  vit_tbu #(
    .XY_WORDS(XY_WORDS)
  ) u_tbu (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .dst_s       (dst_s),
    .vflush_s    (vflush_s),
    .vinit_e1    (vinit_e1),
    .cycles      (cycles),
    .cr_wr       (cr_wr),
    .cr_addr     (cr_addr),
    .cr_wdata    (cr_wdata),
    .cr_rdata_tbu(cr_rdata_tbu),
    .dst_addr    (dst_addr),
    .tb_req      (tb_req),
    .tb_addr     (tb_addr),
    .tb_gnt      (tb_gnt),
    .tb_q0       (tb_q0),
    .tb_q1       (tb_q1),
    .ow_valid    (ow_valid),
    .ow_data     (ow_data),
    .ow_last     (ow_last),
    .ow_room     (ow_room),
    .ring_room   (ring_room),
    .run_start   (run_start),
    .ring_over   (ring_over),
    .tb_idle     (tb_idle)
  );

  // traceback reads both Y banks in one cycle
  assign tb_gnt = tb_req && aux_free_ymem0 && aux_free_ymem1;

  // X banks
  logic xwr0;
  logic xwr1;

  assign xwr0 = xwr_s && !xaddr_s[BANK_BIT];
  assign xwr1 = xwr_s && xaddr_s[BANK_BIT];
  assign sw_gnt = sw_addr[BANK_BIT] ? aux_gnt_xmem1 : aux_gnt_xmem0;

  mem_bank32 #(
    .WORDS(XY_WORDS)
  ) u_xmem0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .freeze     (freeze),
    .scan_en    (scan_en),
    .core_rd    (xrd_m1 && !xaddr_m1[BANK_BIT]),
    .core_wr    (xwr0),
    .core_addr  (xwr0 ? xaddr_s[WORD_BITS-1:0] : xaddr_m1[WORD_BITS-1:0]),
    .core_wdata (store_data),
    .core_q     (core_q_xmem0),
    .aux_req    (sw_req && !sw_addr[BANK_BIT]),
    .aux_we     (1'b1),
    .aux_addr   (sw_addr[WORD_BITS-1:0]),
    .aux_wdata  (sw_data),
    .aux_free   (),
    .aux_gnt    (aux_gnt_xmem0),
    .aux_q      (),
    .h_req      (h_req_xmem0),
    .h_we       (h_we),
    .h_addr     (h_addr),
    .h_wdata    (h_wdata),
    .h_done     (h_done_xmem0),
    .h_rdata    (h_rdata_xmem0),
    .slip_req   (slip_req_xmem0),
    .slip_host  (slip_host_xmem0)
  );

  mem_bank32 #(
    .WORDS(XY_WORDS)
  ) u_xmem1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .freeze     (freeze),
    .scan_en    (scan_en),
    .core_rd    (xrd_m1 && xaddr_m1[BANK_BIT]),
    .core_wr    (xwr1),
    .core_addr  (xwr1 ? xaddr_s[WORD_BITS-1:0] : xaddr_m1[WORD_BITS-1:0]),
    .core_wdata (store_data),
    .core_q     (core_q_xmem1),
    .aux_req    (sw_req && sw_addr[BANK_BIT]),
    .aux_we     (1'b1),
    .aux_addr   (sw_addr[WORD_BITS-1:0]),
    .aux_wdata  (sw_data),
    .aux_free   (),
    .aux_gnt    (aux_gnt_xmem1),
    .aux_q      (),
    .h_req      (h_req_xmem1),
    .h_we       (h_we),
    .h_addr     (h_addr),
    .h_wdata    (h_wdata),
    .h_done     (h_done_xmem1),
    .h_rdata    (h_rdata_xmem1),
    .slip_req   (slip_req_xmem1),
    .slip_host  (slip_host_xmem1)
  );

  // Y banks, the decision store takes both
  logic ywr0;
  logic ywr1;

  assign ywr0 = ywr_s && !yaddr_s[BANK_BIT];
  assign ywr1 = ywr_s && yaddr_s[BANK_BIT];

  mem_bank32 #(
    .WORDS(XY_WORDS)
  ) u_ymem0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .freeze     (freeze),
    .scan_en    (scan_en),
    .core_rd    (yrd_m1 && !yaddr_m1[BANK_BIT]),
    .core_wr    (ywr0 || dst_s),
    .core_addr  (dst_s ? dst_addr : (ywr0 ? yaddr_s[WORD_BITS-1:0] : yaddr_m1[WORD_BITS-1:0])),
    .core_wdata (dst_s ? dec_buf[31:0] : store_data),
    .core_q     (core_q_ymem0),
    .aux_req    (tb_gnt),
    .aux_we     (1'b0),
    .aux_addr   (tb_addr),
    .aux_wdata  (32'd0),
    .aux_free   (aux_free_ymem0),
    .aux_gnt    (),
    .aux_q      (tb_q0),
    .h_req      (h_req_ymem0),
    .h_we       (h_we),
    .h_addr     (h_addr),
    .h_wdata    (h_wdata),
    .h_done     (h_done_ymem0),
    .h_rdata    (h_rdata_ymem0),
    .slip_req   (slip_req_ymem0),
    .slip_host  (slip_host_ymem0)
  );

  mem_bank32 #(
    .WORDS(XY_WORDS)
  ) u_ymem1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .freeze     (freeze),
    .scan_en    (scan_en),
    .core_rd    (yrd_m1 && yaddr_m1[BANK_BIT]),
    .core_wr    (ywr1 || dst_s),
    .core_addr  (dst_s ? dst_addr : (ywr1 ? yaddr_s[WORD_BITS-1:0] : yaddr_m1[WORD_BITS-1:0])),
    .core_wdata (dst_s ? dec_buf[63:32] : store_data),
    .core_q     (core_q_ymem1),
    .aux_req    (tb_gnt),
    .aux_we     (1'b0),
    .aux_addr   (tb_addr),
    .aux_wdata  (32'd0),
    .aux_free   (aux_free_ymem1),
    .aux_gnt    (),
    .aux_q      (tb_q1),
    .h_req      (h_req_ymem1),
    .h_we       (h_we),
    .h_addr     (h_addr),
    .h_wdata    (h_wdata),
    .h_done     (h_done_ymem1),
    .h_rdata    (h_rdata_ymem1),
    .slip_req   (slip_req_ymem1),
    .slip_host  (slip_host_ymem1)
  );

  // program memory
  mem_bank64 u_pmem (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_mem_en(core_mem_en),
    .freeze     (freeze),
    .scan_en    (scan_en),
    .core_rd    (pm_rd),
    .core_addr  (pm_addr),
    .core_q     (pm_q),
    .fill_q     (pm_fill_q),
    .h_req      (h_req_pmem),
    .h_we       (h_we),
    .h_addr     (h_addr[7:0]),
    .h_wdata    (h_wdata_pmem),
    .h_done     (h_done_pmem),
    .h_rdata    (h_rdata_pmem),
    .h_wrote    (pm_wrote),
    .slip_req   (slip_req_pmem)
  );

  // host port
  hif_port #(
    .XY_WORDS(XY_WORDS)
  ) u_hif (
    .hclk         (hclk),
    .host_rst_n   (host_rst_n),
    .core_rst_h   (core_rst_h),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_rdata   (host_rdata),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .host_rst_c   (host_rst_c),
    .scan_en      (scan_en),
    .h_req_xmem0  (h_req_xmem0),
    .h_req_xmem1  (h_req_xmem1),
    .h_req_ymem0  (h_req_ymem0),
    .h_req_ymem1  (h_req_ymem1),
    .h_req_pmem   (h_req_pmem),
    .h_we         (h_we),
    .h_addr       (h_addr),
    .h_wdata      (h_wdata),
    .h_wdata_pmem (h_wdata_pmem),
    .h_done_xmem0 (h_done_xmem0),
    .h_done_xmem1 (h_done_xmem1),
    .h_done_ymem0 (h_done_ymem0),
    .h_done_ymem1 (h_done_ymem1),
    .h_done_pmem  (h_done_pmem),
    .h_rdata_xmem0(h_rdata_xmem0),
    .h_rdata_xmem1(h_rdata_xmem1),
    .h_rdata_ymem0(h_rdata_ymem0),
    .h_rdata_ymem1(h_rdata_ymem1),
    .h_rdata_pmem (h_rdata_pmem),
    .mv_wr        (mv_wr),
    .mv_addr      (mv_addr),
    .mv_data      (mv_data),
    .cr_wr        (cr_wr),
    .cr_addr      (cr_addr),
    .cr_wdata     (cr_wdata),
    .cr_rdata     (cr_rdata),
    .slip_req     (host_slip_req)
  );

  assign cr_rdata = cr_rdata_seq | cr_rdata_agux | cr_rdata_aguy | cr_rdata_pmf | cr_rdata_bmu |
                    cr_rdata_tbu | cr_rdata_sin | cr_rdata_sout;

  // streams
  sin_stream #(
    .XY_WORDS(XY_WORDS)
  ) u_sin (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tdata (s_axis_tdata),
    .p3           (p3),
    .b3           (b3[WORD_BITS-1:0]),
    .l3           (l3),
    .p3_rd_d      (p3_rd_d),
    .p3_rd_addr   (p3_rd_addr),
    .vinit_e1     (vinit_e1),
    .cr_wr        (cr_wr),
    .cr_addr      (cr_addr),
    .cr_wdata     (cr_wdata[ADDR_BITS-1:0]),
    .cr_rdata_sin (cr_rdata_sin),
    .sw_req       (sw_req),
    .sw_addr      (sw_addr),
    .sw_data      (sw_data),
    .sw_gnt       (sw_gnt),
    .in_avail     (in_avail),
    .fend         (fend),
    .sin_slip_req (sin_slip_req)
  );

  sout_stream u_sout (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .ow_valid     (ow_valid),
    .ow_data      (ow_data),
    .ow_last      (ow_last),
    .ow_room      (ow_room),
    .out_empty    (out_empty),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .cr_addr      (cr_addr),
    .cr_rdata_sout(cr_rdata_sout)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
