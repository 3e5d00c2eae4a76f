`timescale 1ns/1ps

module crg_reset_order (
  input logic clk,
  input logic test_mode,
  input logic core_mem_en,
  input logic core_rst_n
);

  // The chain starts in an arbitrary state, so the order is checked once a reset has filled it.
  logic armed = 1'b0;
  int low_cycles = 0;
  int falls = 0;
  int rises = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0)
      low_cycles <= low_cycles + 1;
    else
      low_cycles <= 0;
    if (core_rst_n === 1'b1 && low_cycles >= 3)
      armed <= 1'b1;
  end

  // outside test mode the SRAM enable falls one cycle before the core reset and rises one cycle before it
  enable_falls_first: assert property (@(posedge clk) disable iff (!armed || test_mode)
                                       $fell(core_rst_n) |-> $past($fell(core_mem_en)))
    else $error("reset order: core_rst_n fell without core_mem_en falling one clk cycle earlier");

  enable_rises_first: assert property (@(posedge clk) disable iff (!armed || test_mode)
                                       $rose(core_rst_n) |-> $past($rose(core_mem_en)))
    else $error("reset order: core_rst_n rose without core_mem_en rising one clk cycle earlier");

  always @(posedge clk)
    if (armed && !test_mode) begin
      if ($fell(core_rst_n))
        falls++;
      if ($rose(core_rst_n))
        rises++;
    end

  final
    $display("reset order: %0d falls and %0d rises of core_rst_n checked outside test_mode", falls, rises);

endmodule

bind crg_reset crg_reset_order u_reset_order (
  .clk        (clk),
  .test_mode  (test_mode),
  .core_mem_en(core_mem_en),
  .core_rst_n (core_rst_n)
);
