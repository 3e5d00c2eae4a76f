diff --git a/rtl/meizhou_dsp.sv b/rtl/meizhou_dsp.sv
index 996aa3a..3cabc25 100644
--- a/rtl/meizhou_dsp.sv
+++ b/rtl/meizhou_dsp.sv
@@ -121,6 +121,8 @@ module meizhou_dsp #(
   logic [31:0] tb_q0;
   logic [31:0] tb_q1;
   logic        ring_room;
+  logic        ring_over;
+  logic        run_start;
   logic        tb_idle;
 
   // streams
@@ -222,6 +224,7 @@ module meizhou_dsp #(
     .in_avail       (in_avail),
     .ring_room      (ring_room),
     .tb_idle        (tb_idle),
+    .ring_over      (ring_over),
     .out_empty      (out_empty),
     .xd_m2          (xd_m2),
     .xv_m2          (xv_m2),
@@ -234,7 +237,8 @@ module meizhou_dsp #(
     .cr_addr        (cr_addr),
     .cr_wdata       (cr_wdata),
     .cr_rdata_seq   (cr_rdata_seq),
-    .cycles         (cycles)
+    .cycles         (cycles),
+    .run_start      (run_start)
   );
 
   // address units
@@ -428,6 +432,8 @@ module meizhou_dsp #(
     .ow_last     (ow_last),
     .ow_room     (ow_room),
     .ring_room   (ring_room),
+    .run_start   (run_start),
+    .ring_over   (ring_over),
     .tb_idle     (tb_idle)
   );
 
diff --git a/rtl/seq_fetch.sv b/rtl/seq_fetch.sv
index 72311cd..3941772 100644
--- a/rtl/seq_fetch.sv
+++ b/rtl/seq_fetch.sv
@@ -34,6 +34,7 @@ module seq_fetch (
   input  logic        ring_room,
   input  logic        tb_idle,
   input  logic        out_empty,
+  input  logic        ring_over,
 
   input  logic [31:0] xd_m2,
   input  logic        xv_m2,
@@ -47,7 +48,8 @@ module seq_fetch (
   input  logic [5:0]  cr_addr,
   input  logic [31:0] cr_wdata,
   output logic [31:0] cr_rdata_seq,
-  output logic [31:0] cycles
+  output logic [31:0] cycles,
+  output logic        run_start
 );
 
   import mzd_pkg::*;
@@ -626,7 +628,8 @@ module seq_fetch (
   // register reads
   logic [31:0] status;
 
-  assign status = {16'd0, f3_pc, 4'd0, out_empty, tb_idle, fend, running};
+  assign status = {16'd0, f3_pc, 3'd0, ring_over, out_empty, tb_idle, fend, running};
+  assign run_start = start;
 
   always_comb begin
     case (cr_addr)
diff --git a/rtl/vit_tbu.sv b/rtl/vit_tbu.sv
index 8ce029b..0103b8a 100644
--- a/rtl/vit_tbu.sv
+++ b/rtl/vit_tbu.sv
@@ -21,6 +21,8 @@ module vit_tbu (
   output logic        ow_last,
   input  logic [3:0]  ow_room,
   output logic        ring_room,
+  input  logic        run_start,
+  output logic        ring_over,
   output logic        tb_idle
 );
 
@@ -411,7 +413,28 @@ module vit_tbu (
     end
   end
 
-  // no store leaves more steps in the ring than it has words
-  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) (dst_s & ~vinit_e1) |-> (pending_d <= 8'd192));
+  // ring overrun: set by every decision store that leaves more steps in the ring than it has words,
+  // and cleared by the core reset and by the CTRL write that starts a run; a store and a start in one
+  // cycle leave it set. The store itself is done as before.
+  logic ring_over_set;
+
+  assign ring_over_set = dst_s & ~vinit_e1 & (pending_d > 8'd192);
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      ring_over <= 1'b0;
+    end else if (ring_over_set) begin
+      ring_over <= 1'b1;
+    end else if (run_start) begin
+      ring_over <= 1'b0;
+    end
+  end
+
+  // No store leaves more steps in the ring than it has words. The testbench's one case that
+  // overruns the ring on purpose runs with +ring_overrun, which tells the first assertion to expect
+  // the overrun; the second, which always holds, checks that the overrun is reported.
+  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || $test$plusargs("ring_overrun"))
+    (dst_s & ~vinit_e1) |-> (pending_d <= 8'd192));
+  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) ring_over_set |=> ring_over);
 
 endmodule
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
index 2fa96ed..18f5392 100644
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -11,6 +11,9 @@ module reset_x_tb;
 
   // the longer reset minimum of the interface specification
   localparam real RESET_EFFECT_NS = 80.0;
+  localparam real ACCESS_NS = 2000.0;
+  localparam logic [10:0] STATUS_ADDRESS = 11'h602;
+  localparam logic [31:0] STATUS_RESET = 32'h0000000C;
 
   // ports
   logic hclk = 1'b0;
@@ -65,6 +68,7 @@ module reset_x_tb;
   always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
 
   // checks
+  bit scan_stitched = $test$plusargs("scan_stitched");
   int errors = 0;
   int samples = 0;
   int report_limit = 20;
@@ -98,13 +102,17 @@ module reset_x_tb;
     expect_known("s_axis_tready", {7'b0, s_axis_tready}, 1);
     expect_known("m_axis_tvalid", {7'b0, m_axis_tvalid}, 1);
     expect_known("m_axis_tlast", {7'b0, m_axis_tlast}, 1);
-    expect_known("scan_out", scan_out, 8);
     expect_value("host_ack", host_ack, 1'b0);
     expect_value("m_axis_tvalid", m_axis_tvalid, 1'b0);
     if (stage != LEAVING)
       expect_value("s_axis_tready", s_axis_tready, stage == RUNNING);
-    for (int index = 0; index < 8; index++)
-      expect_value($sformatf("scan_out[%0d]", index), scan_out[index], 1'b0);
+    // In a netlist with stitched chains each scan output is the last register of its chain, which
+    // may have no reset, so the outputs are held only where synthesis ties them low.
+    if (!scan_stitched) begin
+      expect_known("scan_out", scan_out, 8);
+      for (int index = 0; index < 8; index++)
+        expect_value($sformatf("scan_out[%0d]", index), scan_out[index], 1'b0);
+    end
   endtask
 
   // Outputs are sampled on the falling edge of clk, away from both clocks' rising edges.
@@ -142,6 +150,29 @@ module reset_x_tb;
     phase = "running";
     check_until(released + SETTLE_NS + RUN_NS, RUNNING);
 
+    // STATUS through the register port: every bit known and at its reset value, OVERRUN (bit 4)
+    // included
+    phase = "status";
+    @(negedge hclk);
+    host_addr = STATUS_ADDRESS;
+    host_we = 1'b0;
+    host_req = 1'b1;
+    fork
+      wait (host_ack === 1'b1);
+      #(ACCESS_NS) fail("host_ack", "did not rise for the STATUS read");
+    join_any
+    disable fork;
+    @(negedge hclk);
+    for (int index = 0; index < 32; index++)
+      if (host_rdata[index] !== 1'b0 && host_rdata[index] !== 1'b1)
+        fail("STATUS", $sformatf("bit %0d is %b", index, host_rdata[index]));
+    expect_value("STATUS OVERRUN", host_rdata[4], 1'b0);
+    if (host_rdata !== STATUS_RESET)
+      fail("STATUS", $sformatf("reads %h, expected %h", host_rdata, STATUS_RESET));
+    $display("reset: STATUS reads %h after reset", host_rdata);
+    host_req = 1'b0;
+    wait (host_ack === 1'b0);
+
     if (samples == 0)
       fail("testbench", "took no sample");
     foreach (failures[name])
