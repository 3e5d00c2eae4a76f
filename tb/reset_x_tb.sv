`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 7.407;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real IDLE_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real SETTLE_NS = 100.0;
  localparam real RUN_NS = 600.0;

  // the longer reset minimum of the interface specification
  localparam real RESET_EFFECT_NS = 80.0;
  localparam real ACCESS_NS = 2000.0;
  localparam logic [10:0] STATUS_ADDRESS = 11'h602;
  localparam logic [31:0] STATUS_RESET = 32'h0000000C;

  // ports
  logic hclk = 1'b0;
  logic hrst_n = 1'b1;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [10:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  wire host_ack;
  wire [31:0] host_rdata;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [31:0] m_axis_tdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  meizhou_dsp dut (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // checks
  bit scan_stitched = $test$plusargs("scan_stitched");
  int errors = 0;
  int samples = 0;
  int report_limit = 20;
  int failures[string];
  string phase = "idle";

  typedef enum {IN_RESET, LEAVING, RUNNING} stage_t;

  function automatic void fail(input string name, input string message);
    errors++;
    failures[name]++;
    if (errors <= report_limit)
      $display("reset: %0.3f ns (%s) %s %s", $realtime, phase, name, message);
  endfunction

  function automatic void expect_known(input string name, input logic [7:0] value, input int width);
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1)
        fail(name, $sformatf("bit %0d is %b", index, value[index]));
  endfunction

  function automatic void expect_value(input string name, input logic value, input logic expected);
    if (value !== expected)
      fail(name, $sformatf("is %b, expected %b", value, expected));
  endfunction

  // s_axis_tready may take either value while the core leaves reset
  task automatic check_outputs(input stage_t stage);
    samples++;
    expect_known("host_ack", {7'b0, host_ack}, 1);
    expect_known("s_axis_tready", {7'b0, s_axis_tready}, 1);
    expect_known("m_axis_tvalid", {7'b0, m_axis_tvalid}, 1);
    expect_known("m_axis_tlast", {7'b0, m_axis_tlast}, 1);
    expect_value("host_ack", host_ack, 1'b0);
    expect_value("m_axis_tvalid", m_axis_tvalid, 1'b0);
    if (stage != LEAVING)
      expect_value("s_axis_tready", s_axis_tready, stage == RUNNING);
    // In a netlist with stitched chains each scan output is the last register of its chain, which
    // may have no reset, so the outputs are held only where synthesis ties them low.
    if (!scan_stitched) begin
      expect_known("scan_out", scan_out, 8);
      for (int index = 0; index < 8; index++)
        expect_value($sformatf("scan_out[%0d]", index), scan_out[index], 1'b0);
    end
  endtask

  // Outputs are sampled on the falling edge of clk, away from both clocks' rising edges.
  task automatic check_until(input realtime finish, input stage_t stage);
    while ($realtime < finish) begin
      @(negedge clk);
      check_outputs(stage);
    end
  endtask

  always @(posedge s_axis_tready)
    if (phase != "idle")
      $display("reset: %0.3f ns (%s) s_axis_tready rises", $realtime, phase);

  initial begin
    realtime asserted;
    realtime released;

    // both resets asserted while the clocks run from an unknown state
    #(IDLE_NS);
    asserted = $realtime;
    phase = "reset";
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(RESET_EFFECT_NS);
    check_until(asserted + RESET_NS, IN_RESET);

    // release away from either rising edge
    @(negedge hclk);
    released = $realtime;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    phase = "release";
    check_until(released + SETTLE_NS, LEAVING);
    phase = "running";
    check_until(released + SETTLE_NS + RUN_NS, RUNNING);

    // STATUS through the register port: every bit known and at its reset value, OVERRUN (bit 4)
    // included
    phase = "status";
    @(negedge hclk);
    host_addr = STATUS_ADDRESS;
    host_we = 1'b0;
    host_req = 1'b1;
    fork
      wait (host_ack === 1'b1);
      #(ACCESS_NS) fail("host_ack", "did not rise for the STATUS read");
    join_any
    disable fork;
    @(negedge hclk);
    for (int index = 0; index < 32; index++)
      if (host_rdata[index] !== 1'b0 && host_rdata[index] !== 1'b1)
        fail("STATUS", $sformatf("bit %0d is %b", index, host_rdata[index]));
    expect_value("STATUS OVERRUN", host_rdata[4], 1'b0);
    if (host_rdata !== STATUS_RESET)
      fail("STATUS", $sformatf("reads %h, expected %h", host_rdata, STATUS_RESET));
    $display("reset: STATUS reads %h after reset", host_rdata);
    host_req = 1'b0;
    wait (host_ack === 1'b0);

    if (samples == 0)
      fail("testbench", "took no sample");
    foreach (failures[name])
      $display("reset: %s failed in %0d checks", name, failures[name]);
    $display("reset: %0d samples, %0d errors", samples, errors);
    if (errors != 0)
      $fatal(1, "reset: outputs not at their reset values");
    $display("reset: pass");
    $finish;
  end

endmodule
