module crg_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hrst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_mem_en,
  output logic host_rst_n,
  output logic core_rst_h,
  output logic host_rst_c
);

  logic core_sync;
  logic core_in_reset;
  logic core_out_of_reset;
  logic host_sync;
  logic core_in_hclk;
  logic host_in_clk;

  // core reset, both edges synchronous to clk
  crg_sync2 u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_sync)
  );

  // The third flop lets the SRAM enables drop one cycle before the core registers clear.
  // It holds the inverse, so a simulation that starts with every flop at 0 still sees
  // core_rst_n fall and applies the asynchronous resets of gated registers.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_sync;
  end

  // test mode bypasses
  assign core_out_of_reset = !core_in_reset;

  crg_test_mux u_core_mem_en (
    .test_mode       (test_mode),
    .test_value      (rst_n),
    .functional_value(core_sync),
    .value           (core_mem_en)
  );

  crg_test_mux u_core_rst_n (
    .test_mode       (test_mode),
    .test_value      (rst_n),
    .functional_value(core_out_of_reset),
    .value           (core_rst_n)
  );

  // host reset in hclk
  crg_sync2 u_host_sync (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (1'b1),
    .q    (host_sync)
  );

  crg_test_mux u_host_rst_n (
    .test_mode       (test_mode),
    .test_value      (hrst_n),
    .functional_value(host_sync),
    .value           (host_rst_n)
  );

  // cross-domain copies, both edges synchronized
  crg_sync2 u_core_in_hclk (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_in_hclk)
  );

  crg_sync2 u_host_in_clk (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (hrst_n),
    .q    (host_in_clk)
  );

  crg_test_mux u_core_rst_h (
    .test_mode       (test_mode),
    .test_value      (rst_n),
    .functional_value(core_in_hclk),
    .value           (core_rst_h)
  );

  crg_test_mux u_host_rst_c (
    .test_mode       (test_mode),
    .test_value      (hrst_n),
    .functional_value(host_in_clk),
    .value           (host_rst_c)
  );

endmodule
