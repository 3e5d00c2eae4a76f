module mem_bank64 (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_mem_en,
  input  logic        freeze,
  input  logic        scan_en,

  input  logic        core_rd,
  input  logic [7:0]  core_addr,
  output logic [63:0] core_q,
  output logic [63:0] fill_q,

  input  logic        h_req,
  input  logic        h_we,
  input  logic [7:0]  h_addr,
  input  logic [63:0] h_wdata,
  output logic        h_done,
  output logic [63:0] h_rdata,
  output logic        h_wrote,

  output logic        slip_req
);

  logic        core_access;
  logic        host_pending;
  logic        host_gnt;
  logic        host_busy;
  logic        host_gnt_q;
  logic [3:0]  wait_count;

  logic        mem_en;
  logic        mem_we;
  logic        mem_re;
  logic [7:0]  mem_addr;
  logic [63:0] mem_dout;

  logic        read_sampled;
  logic        read_f2;
  logic        read_f3;
  logic        hold_push;
  logic        hold_pop;
  logic        hold_wsel;
  logic        hold_rsel;
  logic        hold0_clk;
  logic        hold1_clk;
  logic [63:0] hold0;
  logic [63:0] hold1;

  logic        host_sampled;
  logic        host_clk;

  // arbitration, fetch first
  assign core_access = core_rd && !freeze && core_mem_en;
  assign host_pending = h_req && !host_busy;
  assign host_gnt = host_pending && !core_access && core_mem_en;
  assign h_wrote = host_gnt && h_we;

  // macro port
  assign mem_en = core_access || host_gnt;
  assign mem_we = !core_access && h_we;
  assign mem_re = core_access || !h_we;
  assign mem_addr = core_access ? core_addr : h_addr;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (mem_en),
    .A_WEN      (mem_we),
    .A_REN      (mem_re),
    .A_ADDR     (mem_addr),
    .A_DIN      (h_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (mem_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // fetch tracking, F2 and F3 positions
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_sampled <= 1'b0;
      read_f2 <= 1'b0;
      read_f3 <= 1'b0;
      hold_wsel <= 1'b0;
      hold_rsel <= 1'b0;
    end else begin
      read_sampled <= core_rd && !freeze;
      if (!freeze) begin
        read_f2 <= core_rd;
        read_f3 <= read_f2;
      end
      if (hold_push) begin
        hold_wsel <= !hold_wsel;
      end
      if (hold_pop) begin
        hold_rsel <= !hold_rsel;
      end
    end
  end

  // A fetch in flight is captured even in a frozen cycle while the word held in F3 still needs
  // its own data, so two holding registers alternate.
  assign hold_push = read_sampled;
  assign hold_pop = read_f3 && !freeze;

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
  assign fill_q = hold_wsel ? hold0 : hold1;

  // host read register
  crg_clock_gate u_host_gate (
    .clk        (clk),
    .enable     (host_sampled),
    .test_enable(scan_en),
    .gclk       (host_clk)
  );

  always_ff @(posedge host_clk) begin
    h_rdata <= mem_dout;
  end

  // host handshake and forced slip
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_sampled <= 1'b0;
      host_busy <= 1'b0;
      host_gnt_q <= 1'b0;
      h_done <= 1'b0;
      wait_count <= '0;
      slip_req <= 1'b0;
    end else begin
      host_sampled <= host_gnt && !h_we;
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
