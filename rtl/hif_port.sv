module hif_port #(
  parameter int XY_WORDS = 256,
  localparam int WORD_BITS = $clog2(XY_WORDS),
  localparam int REQUEST_ADDR_BITS = WORD_BITS + 3
) (
  input  logic                 hclk,
  input  logic                 host_rst_n,
  input  logic                 core_rst_h,
  input  logic                 host_req,
  input  logic                 host_we,
  input  logic [10:0]          host_addr,
  input  logic [31:0]          host_wdata,
  output logic                 host_ack,
  output logic [31:0]          host_rdata,

  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 host_rst_c,
  input  logic                 scan_en,

  output logic                 h_req_xmem0,
  output logic                 h_req_xmem1,
  output logic                 h_req_ymem0,
  output logic                 h_req_ymem1,
  output logic                 h_req_pmem,
  output logic                 h_we,
  output logic [WORD_BITS-1:0] h_addr,
  output logic [31:0]          h_wdata,
  output logic [63:0]          h_wdata_pmem,
  input  logic                 h_done_xmem0,
  input  logic                 h_done_xmem1,
  input  logic                 h_done_ymem0,
  input  logic                 h_done_ymem1,
  input  logic                 h_done_pmem,
  input  logic [31:0]          h_rdata_xmem0,
  input  logic [31:0]          h_rdata_xmem1,
  input  logic [31:0]          h_rdata_ymem0,
  input  logic [31:0]          h_rdata_ymem1,
  input  logic [63:0]          h_rdata_pmem,

  input  logic                 mv_wr,
  input  logic [5:0]           mv_addr,
  input  logic [15:0]          mv_data,
  output logic                 cr_wr,
  output logic [5:0]           cr_addr,
  output logic [31:0]          cr_wdata,
  input  logic [31:0]          cr_rdata,
  output logic                 slip_req
);

  logic                         req_h;
  logic                         req_c;
  logic                         ack_c;
  logic                         ack_s;
  logic                         we_h;
  logic [REQUEST_ADDR_BITS-1:0] addr_h;
  logic [31:0]                  wdata_h;
  logic [31:0]                  rdata_c;

  hif_host #(
    .XY_WORDS(XY_WORDS)
  ) u_host (
    .hclk      (hclk),
    .host_rst_n(host_rst_n),
    .core_rst_h(core_rst_h),
    .scan_en   (scan_en),
    .host_req  (host_req),
    .host_we   (host_we),
    .host_addr (host_addr),
    .host_wdata(host_wdata),
    .host_ack  (host_ack),
    .host_rdata(host_rdata),
    .req_h     (req_h),
    .we_h      (we_h),
    .addr_h    (addr_h),
    .wdata_h   (wdata_h),
    .ack_s     (ack_s),
    .rdata_c   (rdata_c)
  );

  // request into clk, acknowledge back into hclk
  crg_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (req_h),
    .q    (req_c)
  );

  crg_sync2 u_ack_sync (
    .clk  (hclk),
    .rst_n(host_rst_n),
    .d    (ack_c),
    .q    (ack_s)
  );

  hif_core #(
    .XY_WORDS(XY_WORDS)
  ) u_core (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .host_rst_c   (host_rst_c),
    .scan_en      (scan_en),
    .req_c        (req_c),
    .we_h         (we_h),
    .addr_h       (addr_h),
    .wdata_h      (wdata_h),
    .ack_c        (ack_c),
    .rdata_c      (rdata_c),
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
    .slip_req     (slip_req)
  );

endmodule
