module take_ack_miter #(
  parameter LEGAL = 0
) (
  input        hclk,
  input        clk,
  input        rst_n,
  input        hrst_n,
  input        test_mode,
  input        free_host_rst_n,
  input        free_core_rst_h,
  input        free_core_rst_n,
  input        free_host_rst_c,
  input        scan_en,

  input        host_req,
  input        host_we,
  input [10:0] host_addr,
  input [31:0] host_wdata,

  input        h_done_xmem0,
  input        h_done_xmem1,
  input        h_done_ymem0,
  input        h_done_ymem1,
  input        h_done_pmem,
  input [31:0] h_rdata_xmem0,
  input [31:0] h_rdata_xmem1,
  input [31:0] h_rdata_ymem0,
  input [31:0] h_rdata_ymem1,
  input [63:0] h_rdata_pmem,
  input        mv_wr,
  input [5:0]  mv_addr,
  input [15:0] mv_data,
  input [31:0] cr_rdata
);

  // resets: free inputs, or the top's reset unit
  wire host_rst_n;
  wire core_rst_h;
  wire core_rst_n;
  wire host_rst_c;

  generate if (LEGAL) begin : g_legal
    wire core_mem_en;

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
  end else begin : g_free
    assign host_rst_n = free_host_rst_n;
    assign core_rst_h = free_core_rst_h;
    assign core_rst_n = free_core_rst_n;
    assign host_rst_c = free_host_rst_c;
  end endgenerate

  // outputs of the original and of the mutant
  wire        ack_0, ack_1;
  wire [31:0] rdata_0, rdata_1;
  wire [4:0]  req_0, req_1;
  wire        we_0, we_1;
  wire [7:0]  addr_0, addr_1;
  wire [31:0] wdata_0, wdata_1;
  wire [63:0] wdata_pmem_0, wdata_pmem_1;
  wire        cr_wr_0, cr_wr_1;
  wire [5:0]  cr_addr_0, cr_addr_1;
  wire [31:0] cr_wdata_0, cr_wdata_1;
  wire        slip_0, slip_1;

  hif_port u_original (
    .hclk(hclk), .host_rst_n(host_rst_n), .core_rst_h(core_rst_h),
    .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ack(ack_0), .host_rdata(rdata_0),
    .clk(clk), .core_rst_n(core_rst_n), .host_rst_c(host_rst_c), .scan_en(scan_en),
    .h_req_xmem0(req_0[0]), .h_req_xmem1(req_0[1]), .h_req_ymem0(req_0[2]), .h_req_ymem1(req_0[3]),
    .h_req_pmem(req_0[4]), .h_we(we_0), .h_addr(addr_0), .h_wdata(wdata_0), .h_wdata_pmem(wdata_pmem_0),
    .h_done_xmem0(h_done_xmem0), .h_done_xmem1(h_done_xmem1), .h_done_ymem0(h_done_ymem0),
    .h_done_ymem1(h_done_ymem1), .h_done_pmem(h_done_pmem),
    .h_rdata_xmem0(h_rdata_xmem0), .h_rdata_xmem1(h_rdata_xmem1), .h_rdata_ymem0(h_rdata_ymem0),
    .h_rdata_ymem1(h_rdata_ymem1), .h_rdata_pmem(h_rdata_pmem),
    .mv_wr(mv_wr), .mv_addr(mv_addr), .mv_data(mv_data),
    .cr_wr(cr_wr_0), .cr_addr(cr_addr_0), .cr_wdata(cr_wdata_0), .cr_rdata(cr_rdata), .slip_req(slip_0)
  );

  hif_port_mutant u_mutant (
    .hclk(hclk), .host_rst_n(host_rst_n), .core_rst_h(core_rst_h),
    .host_req(host_req), .host_we(host_we), .host_addr(host_addr), .host_wdata(host_wdata),
    .host_ack(ack_1), .host_rdata(rdata_1),
    .clk(clk), .core_rst_n(core_rst_n), .host_rst_c(host_rst_c), .scan_en(scan_en),
    .h_req_xmem0(req_1[0]), .h_req_xmem1(req_1[1]), .h_req_ymem0(req_1[2]), .h_req_ymem1(req_1[3]),
    .h_req_pmem(req_1[4]), .h_we(we_1), .h_addr(addr_1), .h_wdata(wdata_1), .h_wdata_pmem(wdata_pmem_1),
    .h_done_xmem0(h_done_xmem0), .h_done_xmem1(h_done_xmem1), .h_done_ymem0(h_done_ymem0),
    .h_done_ymem1(h_done_ymem1), .h_done_pmem(h_done_pmem),
    .h_rdata_xmem0(h_rdata_xmem0), .h_rdata_xmem1(h_rdata_xmem1), .h_rdata_ymem0(h_rdata_ymem0),
    .h_rdata_ymem1(h_rdata_ymem1), .h_rdata_pmem(h_rdata_pmem),
    .mv_wr(mv_wr), .mv_addr(mv_addr), .mv_data(mv_data),
    .cr_wr(cr_wr_1), .cr_addr(cr_addr_1), .cr_wdata(cr_wdata_1), .cr_rdata(cr_rdata), .slip_req(slip_1)
  );

  // legal use: no shift, test_mode held, and each reset low over its minimum length, counted in
  // edges of both clocks (rst_n 80 ns, hrst_n 40 ns)
  reg       hclk_q = 1'b0;
  reg       clk_q = 1'b0;
  reg       rst_n_q = 1'b0;
  reg       hrst_n_q = 1'b0;
  reg [2:0] core_hclk_edges = 3'd0;
  reg [3:0] core_clk_edges = 4'd0;
  reg [1:0] host_hclk_edges = 2'd0;
  reg [2:0] host_clk_edges = 3'd0;

  wire hclk_rise = hclk && !hclk_q;
  wire clk_rise = clk && !clk_q;

  always @($global_clock) begin
    hclk_q <= hclk;
    clk_q <= clk;
    rst_n_q <= rst_n;
    hrst_n_q <= hrst_n;
    if (rst_n) begin
      core_hclk_edges <= 3'd0;
      core_clk_edges <= 4'd0;
    end else begin
      if (hclk_rise && core_hclk_edges != 3'd4)
        core_hclk_edges <= core_hclk_edges + 3'd1;
      if (clk_rise && core_clk_edges != 4'd10)
        core_clk_edges <= core_clk_edges + 4'd1;
    end
    if (hrst_n) begin
      host_hclk_edges <= 2'd0;
      host_clk_edges <= 3'd0;
    end else begin
      if (hclk_rise && host_hclk_edges != 2'd2)
        host_hclk_edges <= host_hclk_edges + 2'd1;
      if (clk_rise && host_clk_edges != 3'd5)
        host_clk_edges <= host_clk_edges + 3'd1;
    end
  end

`ifdef LEGAL_USE
  reg test_mode_q = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    test_mode_q <= test_mode;
    started <= 1'b1;
  end

  always @* begin
    assume (!scan_en);
    if (started)
      assume (test_mode == test_mode_q);
    if (rst_n && !rst_n_q)
      assume (core_hclk_edges == 3'd4 && core_clk_edges == 4'd10);
    if (hrst_n && !hrst_n_q)
      assume (host_hclk_edges == 2'd2 && host_clk_edges == 3'd5);
  end
`endif

`ifdef COVER_USE
  reg core_reset_seen = 1'b0;
  reg host_reset_seen = 1'b0;

  always @($global_clock) begin
    if (rst_n && !rst_n_q)
      core_reset_seen <= 1'b1;
    if (hrst_n && !hrst_n_q)
      host_reset_seen <= 1'b1;
  end

  // the assumptions leave acknowledges after both kinds of reset
  always @* begin
    cover (ack_0 && core_reset_seen);
    cover (ack_0 && host_reset_seen);
    cover (ack_0 && core_reset_seen && host_reset_seen);
  end
`endif

  // the interface defines host_rdata while host_ack is high; the core side in every cycle
  always @* begin
    assert (ack_0 == ack_1);
    if (ack_0)
      assert (rdata_0 == rdata_1);
    assert (req_0 == req_1 && we_0 == we_1 && addr_0 == addr_1);
    assert (wdata_0 == wdata_1 && wdata_pmem_0 == wdata_pmem_1);
    assert (cr_wr_0 == cr_wr_1 && cr_addr_0 == cr_addr_1 && cr_wdata_0 == cr_wdata_1);
    assert (slip_0 == slip_1);
`ifdef EVERY_CYCLE
    assert (rdata_0 == rdata_1);
`endif
  end

endmodule
