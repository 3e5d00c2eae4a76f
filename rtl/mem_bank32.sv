module mem_bank32 #(
  parameter int WORDS = `MZD_XY_WORDS,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 core_mem_en,
  input  logic                 freeze,
  input  logic                 scan_en,

  input  logic                 core_rd,
  input  logic                 core_wr,
  input  logic [ADDR_BITS-1:0] core_addr,
  input  logic [31:0]          core_wdata,
  output logic [31:0]          core_q,

  input  logic                 aux_req,
  input  logic                 aux_we,
  input  logic [ADDR_BITS-1:0] aux_addr,
  input  logic [31:0]          aux_wdata,
  output logic                 aux_free,
  output logic                 aux_gnt,
  output logic [31:0]          aux_q,

  input  logic                 h_req,
  input  logic                 h_we,
  input  logic [ADDR_BITS-1:0] h_addr,
  input  logic [31:0]          h_wdata,
  output logic                 h_done,
  output logic [31:0]          h_rdata,

  output logic                 slip_req,
  input  logic                 slip_host
);

  logic        core_access;
  logic        host_pending;
  logic        host_gnt;
  logic        host_busy;
  logic        host_gnt_q;
  logic [3:0]  wait_count;

  logic                 mem_en;
  logic                 mem_we;
  logic                 mem_re;
  logic [ADDR_BITS-1:0] mem_addr;
  logic [31:0]          mem_din;
  logic [31:0]          mem_dout;

  logic        read_sampled;
  logic        read_m2;
  logic        read_t;
  logic        hold_push;
  logic        hold_pop;
  logic        hold_wsel;
  logic        hold_rsel;
  logic        hold0_clk;
  logic        hold1_clk;
  logic [31:0] hold0;
  logic [31:0] hold1;

  logic        aux_sampled;
  logic        aux_clk;

  // arbitration, core first, host last
  assign core_access = (core_rd || core_wr) && !freeze && core_mem_en;
  assign host_pending = h_req && !host_busy;
  assign aux_free = !core_access && !(slip_host && host_pending) && core_mem_en;
  assign aux_gnt = aux_req && aux_free;
  assign host_gnt = host_pending && !core_access && !aux_gnt && core_mem_en;

  // macro port
  assign mem_en = core_access || aux_gnt || host_gnt;

  always_comb begin
    if (core_access) begin
      mem_we = core_wr;
      mem_re = core_rd && !core_wr;
      mem_addr = core_addr;
      mem_din = core_wdata;
    end else if (aux_gnt) begin
      mem_we = aux_we;
      mem_re = !aux_we;
      mem_addr = aux_addr;
      mem_din = aux_wdata;
    end else begin
      mem_we = h_we;
      mem_re = !h_we;
      mem_addr = h_addr;
      mem_din = h_wdata;
    end
  end

  // The macro is chosen by the build define MZD_XY_512 and each name is written out, because the
  // simulators take a macro's model by its name in the sources. A depth set apart from the define
  // stops here.
`ifdef MZD_XY_512
  localparam int MACRO_WORDS = 512;
`else
  localparam int MACRO_WORDS = 256;
`endif
  if (WORDS != MACRO_WORDS) begin : g_words_apart_from_define
    mem_bank32_words_need_define_mzd_xy_512 u_stop ();
  end

`ifdef MZD_XY_512
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
`else
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
`endif
    .A_CLK      (clk),
    .A_MEN      (mem_en),
    .A_WEN      (mem_we),
    .A_REN      (mem_re),
    .A_ADDR     (mem_addr),
    .A_DIN      (mem_din),
    .A_DLY      (1'b1),
    .A_DOUT     (mem_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

  // core read tracking, M2 and T positions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_sampled <= 1'b0;
      read_m2 <= 1'b0;
      read_t <= 1'b0;
      hold_wsel <= 1'b0;
      hold_rsel <= 1'b0;
    end else begin
      read_sampled <= core_rd && !freeze;
      if (!freeze) begin
        read_m2 <= core_rd;
        read_t <= read_m2;
      end
      if (hold_push) begin
        hold_wsel <= !hold_wsel;
      end
      if (hold_pop) begin
        hold_rsel <= !hold_rsel;
      end
    end
  end

  // A read in flight is captured even in a frozen cycle while the word held in T still needs
  // its own data, so two holding registers alternate.
  assign hold_push = read_sampled;
  assign hold_pop = read_t && !freeze;

  crg_clock_gate u_hold0_gate (
    .clk        (clk),
    .enable     (hold_push && !hold_wsel),
    .test_enable(scan_en),
    .gclk       (hold0_clk)
  );

  crg_clock_gate u_hold1_gate (
    .clk        (clk),
    .enable     (hold_push && hold_wsel),
    .test_enable(scan_en),
    .gclk       (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= mem_dout;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= mem_dout;
  end

  assign core_q = hold_rsel ? hold1 : hold0;

  // aux and host read register
  crg_clock_gate u_aux_gate (
    .clk        (clk),
    .enable     (aux_sampled),
    .test_enable(scan_en),
    .gclk       (aux_clk)
  );

  always_ff @(posedge aux_clk) begin
    aux_q <= mem_dout;
  end

  assign h_rdata = aux_q;

  // host handshake and forced slip
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aux_sampled <= 1'b0;
      host_busy <= 1'b0;
      host_gnt_q <= 1'b0;
      h_done <= 1'b0;
      wait_count <= '0;
      slip_req <= 1'b0;
    end else begin
      aux_sampled <= (aux_gnt && !aux_we) || (host_gnt && !h_we);
      host_busy <= host_gnt || (host_busy && h_req);
      host_gnt_q <= host_gnt;
      h_done <= host_gnt_q;
      if (host_pending && !host_gnt) begin
        wait_count <= wait_count + 4'd1;
      end else begin
        wait_count <= '0;
      end
      slip_req <= host_pending && !host_gnt && (wait_count == 4'd15);
    end
  end

endmodule
