module vit_bmu (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        freeze,
  input  logic        scan_en,
  input  logic        xv_m2,
  input  logic [31:0] xd_m2,
  input  logic        bml_e1,
  input  logic        cr_wr,
  input  logic [5:0]  cr_addr,
  input  logic [31:0] cr_wdata,
  output logic [31:0] cr_rdata_bmu,
  output logic [47:0] next_bm,
  output logic [12:0] next_d0,
  output logic [12:0] next_d1
);

  import mzd_pkg::*;

  // gates of registers with a reset stay open through the reset
  // The registers then take clock edges while core_rst_n is low, so a two-state simulation that
  // starts with the reset already low, and so sees no falling edge, still applies it. The test
  // enable carries it, which leaves the enables' paths as they were.
  logic open_in_reset;

  assign open_in_reset = scan_en || !core_rst_n;

  // configuration
  logic        cfg_write;
  logic        cfg_clk;
  logic [15:0] offset;
  logic [3:0]  shift;
  logic        table_mode;

  assign cfg_write = cr_wr & (cr_addr == CR_BMU_CFG);

  crg_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (cfg_write),
    .test_enable(open_in_reset),
    .gclk       (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset <= '0;
      shift <= '0;
      table_mode <= 1'b0;
    end else begin
      offset <= cr_wdata[15:0];
      shift <= cr_wdata[19:16];
      table_mode <= cr_wdata[20];
    end
  end

  assign cr_rdata_bmu = (cr_addr == CR_BMU_CFG) ? {11'd0, table_mode, shift, offset} : 32'd0;

  // own copy of the x read data
  logic        x_clk;
  logic [31:0] x_t;

  crg_clock_gate u_x_gate (
    .clk        (clk),
    .enable     (~freeze & xv_m2),
    .test_enable(scan_en),
    .gclk       (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_t <= xd_m2;
  end

  // soft symbols to offset binary u = q + 1024, so cost(1) = u and cost(0) = ~u
  logic [10:0] level [2];

  for (genvar k = 0; k < 2; k++) begin : g_symbol
    logic signed [16:0] sum;
    logic signed [16:0] scaled;

    assign sum = {x_t[16*k+15], x_t[16*k +: 16]} + {offset[15], offset};
    assign scaled = sum >>> shift;

    always_comb begin
      if (scaled > 17'sd1023) begin
        level[k] = 11'h7FF;
      end else if (scaled < -17'sd1024) begin
        level[k] = 11'h000;
      end else begin
        level[k] = {~scaled[10], scaled[9:0]};
      end
    end
  end

  // soft metrics
  logic [11:0] soft_bm [4];
  logic [11:0] soft_diff;
  logic [12:0] soft_d0;
  logic [12:0] soft_d1;

  assign soft_bm[0] = {1'b0, ~level[0]} + {1'b0, ~level[1]};
  assign soft_bm[1] = {1'b0, ~level[0]} + {1'b0, level[1]};
  assign soft_bm[2] = {1'b0, level[0]} + {1'b0, ~level[1]};
  assign soft_bm[3] = {1'b0, level[0]} + {1'b0, level[1]};
  assign soft_diff = {1'b0, level[1]} - {1'b0, level[0]};

  // The differences are taken from the level sums directly to keep a subtract off the path
  // (bm0 - bm3 = 4094 - 2 * bm3, bm1 - bm2 = 2 * (u1 - u0)).
  assign soft_d0 = {soft_bm[3][11], ~soft_bm[3][10:0], 1'b0};
  assign soft_d1 = {soft_diff, 1'b0};

  // table metrics
  logic [11:0] table_bm [4];
  logic [12:0] table_d0;
  logic [12:0] table_d1;

  for (genvar k = 0; k < 4; k++) begin : g_table
    assign table_bm[k] = {x_t[8*k +: 8], 4'd0};
  end

  assign table_d0 = {1'b0, table_bm[0]} - {1'b0, table_bm[3]};
  assign table_d1 = {1'b0, table_bm[1]} - {1'b0, table_bm[2]};

  // result registers
  logic bm_clk;

  crg_clock_gate u_bm_gate (
    .clk        (clk),
    .enable     (bml_e1),
    .test_enable(scan_en),
    .gclk       (bm_clk)
  );

  always_ff @(posedge bm_clk) begin
    if (table_mode) begin
      next_bm <= {table_bm[3], table_bm[2], table_bm[1], table_bm[0]};
      next_d0 <= table_d0;
      next_d1 <= table_d1;
    end else begin
      next_bm <= {soft_bm[3], soft_bm[2], soft_bm[1], soft_bm[0]};
      next_d0 <= soft_d0;
      next_d1 <= soft_d1;
    end
  end

endmodule
