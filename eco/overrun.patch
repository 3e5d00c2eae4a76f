diff --git a/design.json b/design.json
index 9e8c580..73df182 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=host_busy",
       "+test=stream_host",
       "+test=loop_rewrite",
-      "+test=metric_bound",
+      "+test=metric_bound +ring_overrun",
       "+test=reset_core",
       "+test=reset_host",
       "+test=reset_min",
diff --git a/model/mzdsp.py b/model/mzdsp.py
index 6851473..bb92513 100644
--- a/model/mzdsp.py
+++ b/model/mzdsp.py
@@ -154,7 +154,10 @@ class AddressUnit:
 
 
 class Machine:
-    def __init__(self, bfly=4, out_ready=None):
+    # A case that overruns the ring on purpose builds the machine with overrun_expected=True, as its
+    # bench run passes +ring_overrun to the traceback unit's assertion. A store that overruns the
+    # ring then only sets the OVERRUN bit and records no error.
+    def __init__(self, bfly=4, out_ready=None, overrun_expected=False):
         if bfly not in (2, 4, 8):
             raise ValueError("NUM_BFLY must be 2, 4 or 8")
         self.bfly = bfly
@@ -162,6 +165,7 @@ class Machine:
         self.ymem = [[0] * 256, [0] * 256]
         self.pmem = [0] * 256
         self.out_ready = out_ready
+        self.overrun_expected = overrun_expected
         self.errors = []
         self.reset()
 
@@ -214,6 +218,8 @@ class Machine:
         self.ring_index = 0
         self.windows_done = 0
         self.ring_peak = 0
+        self.overrun = False
+        self.overrun_set = False
         self.dst_seen = False
         self.dst_first = 0
         self.dst_last = 0
@@ -245,7 +251,7 @@ class Machine:
         if number in (0x00, 0x02):
             pc = self.f3.address if self.f3 is not None else self.f3_address
             return (int(self.running) | int(self.fend) << 1 | int(self.tb_idle) << 2
-                    | int(not self.out_fifo) << 3 | pc << 8)
+                    | int(not self.out_fifo) << 3 | int(self.overrun) << 4 | pc << 8)
         simple = {0x01: self.start_pc, 0x03: self.hflag, 0x04: self.cycles, 0x05: self.stored,
                   0x06: self.dst_first, 0x07: self.dst_last, 0x08: self.bmu_cfg, 0x09: self.gen,
                   0x0A: self.vinit_value, 0x0B: self.tb_cfg}
@@ -328,6 +334,7 @@ class Machine:
 
     def start(self):
         self.running = True
+        self.overrun = False
         self.fetching = True
         self.cycles = 0
         self.loop_stack = []
@@ -504,6 +511,12 @@ class Machine:
         self.ring_room = snapshot["stored"] - WINDOW * snapshot["done"] < RING_STOP
         self.tb_idle = snapshot["tb_state"] == "idle" and not snapshot["flush"] \
             and not self.window_due(snapshot["stored"], snapshot["done"])
+
+        # the bit is a register: reads see a store's set from the next cycle, and a set wins over
+        # the start that cleared it in the same cycle
+        if self.overrun_set:
+            self.overrun = True
+            self.overrun_set = False
         self.now += 1
 
     def window_due(self, stored, done):
@@ -537,8 +550,19 @@ class Machine:
                 if reader is not None and reader.read[1]:
                     self.error("decision store and Y read in one cycle")
                 occupancy = self.stored - WINDOW * self.windows_done
-                if occupancy >= RING:
+
+                # A window whose last word is pushed in this cycle counts as released, as in the
+                # traceback's own count, because its reads of the ring are over.
+                job = self.tb_job
+                finishing = self.tb_state == "push" and job["kind"] == "window" and len(job["words"]) == 1
+                left = occupancy + 1 - WINDOW * int(finishing)
+                if left > RING and not self.overrun_expected:
                     self.error("decision store into a full ring at step %d" % self.stored)
+
+                # the traceback counts the occupancy in eight bits, and VINIT empties the ring
+                vinit_now = pipe[E1] is not None and pipe[E1].dec == 0x8
+                if RING < left & 0xFF and not vinit_now:
+                    self.overrun_set = True
                 self.ring_peak = max(self.ring_peak, occupancy + 1)
                 ring = self.ring_address(self.ring_index)
                 self.ymem[0][ring] = self.dec_buf & 0xFFFFFFFF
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
diff --git a/tb/meizhou_dsp_tb.sv b/tb/meizhou_dsp_tb.sv
index 52110d2..03a4d27 100644
--- a/tb/meizhou_dsp_tb.sv
+++ b/tb/meizhou_dsp_tb.sv
@@ -43,6 +43,7 @@ module meizhou_dsp_tb;
   localparam int KEY_MOVES = 8;
   localparam int KEY_STORES = 9;
   localparam int KEY_RING = 10;
+  localparam int KEY_OVERRUN = 11;
 
   // registers
   localparam logic [10:0] REG_CTRL = 11'h600;
@@ -1316,6 +1317,8 @@ module meizhou_dsp_tb;
     spacing = (clk_count - started) / (ring_samples + 1);
     wait_sink(sink_count, RING_FILL_LIMIT);
     wait_halted(RING_FILL_LIMIT, status_word);
+    expect_true($sformatf("OVERRUN clear after a frame whose ring held at most %0d steps (STATUS %08h)", ring_limit,
+                          status_word), status_word[4] === 1'b0);
     source_on = 1'b0;
     expect_equal("beats accepted", source_sent, source_count, 32'hffffffff);
     expect_equal("output words", sink_received, sink_count, 32'hffffffff);
@@ -1337,6 +1340,55 @@ module meizhou_dsp_tb;
       play();
     end
     $display("FIGURE ring_peak %0d", ring_peak);
+
+    // The frames above end with OVERRUN clear. With +ring_overrun the run goes on to overrun the
+    // ring on purpose, and the same plusarg turns off the traceback's assertion against overruns.
+    if ($test$plusargs("ring_overrun"))
+      run_ring_overrun();
+  endtask
+
+  // decision ring overrun
+  // The program stores without waiting INRDY and waits for HFLAG at each point that the case file
+  // checks. STEPS tells the bench that it has arrived, and its later reads of STATUS are in a later
+  // cycle than the last store.
+  localparam int OVERRUN_LIMIT = 4000;
+  localparam int OVERRUN_HELD_POINTS = 3;
+
+  task automatic wait_steps(input logic [31:0] target, input longint limit_cycles);
+    logic [31:0] steps;
+    longint started;
+    started = clk_count;
+    host_read(REG_STEPS, steps);
+    while (steps[15:0] !== target[15:0] && clk_count - started < limit_cycles)
+      host_read(REG_STEPS, steps);
+    expect_equal("STEPS where the program waits for HFLAG", steps, target, 32'hffff);
+  endtask
+
+  task automatic run_ring_overrun();
+    // core reset for a clean start
+    step_label = "core reset before the overrun";
+    reset_core_side(CORE_RESET_MIN_NS);
+    repeat (8) @(posedge hclk);
+
+    load_case("ring_overrun");
+    play();
+    sink_pattern = SINK_HOLD;
+    sink_received = 0;
+    start_program();
+
+    // ring full and overrun with the output held
+    for (int point = 0; point < OVERRUN_HELD_POINTS; point++) begin
+      wait_steps(value(KEY_OVERRUN, point), OVERRUN_LIMIT);
+      play();
+    end
+
+    // output released, then VINIT, ABORT and a second run
+    sink_pattern = SINK_READY;
+    wait_sink(sink_count, OVERRUN_LIMIT);
+    for (int point = OVERRUN_HELD_POINTS; point < value_count[KEY_OVERRUN]; point++) begin
+      wait_steps(value(KEY_OVERRUN, point), OVERRUN_LIMIT);
+      play();
+    end
   endtask
 
   task automatic run_loop_rewrite();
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
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 3225bf9..5fe4044 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,7 +44,8 @@ Testbench cases
 
 The testbench's own programs are the ``bench_*.asm`` files. ``python3 tests/cases/gen_bench.py``
 assembles them, runs each scenario in the reference model and writes ``bench/NAME.hex``, one file
-for each bench run (``+test=NAME``). Each file is a command list that the testbench plays: host
+for each bench run (``+test=NAME``), and ``bench/ring_overrun.hex`` for the overrun that the
+``metric_bound`` run can add. Each file is a command list that the testbench plays: host
 writes, memory blocks, waits and checks, with the expected values taken from the model. The files
 in ``bench/`` are generated and must not be edited by hand.
 
@@ -69,8 +70,8 @@ SOUT_STAT in turn while the ring fills and once the decoder has stopped, then ra
 STEPS less 64 for each window finished, and two words sent or waiting in the output FIFO stand for
 one finished window. Samples are about 60 cycles apart, and only the one taken while the decoder is
 stopped is exact. The run fails when a sample exceeds 192 steps, when the stopped occupancy differs
-from the model's, or when an output word differs from the model's, and it prints the highest
-occupancy as ``FIGURE ring_peak``.
+from the model's, when OVERRUN (STATUS bit 4) reads 1 after a frame, or when an output word differs
+from the model's, and it prints the highest occupancy as ``FIGURE ring_peak``.
 
 ``bench_ring.asm`` decodes two steps in 16 words. It stores the first step's decisions five words
 after its last ACS word and the second step's two words before its own, so that two stores come
@@ -105,3 +106,16 @@ A decoder that keeps INRDY true while the occupancy is below 192, as release 1.0
 step in the third frame. The check of the stopped occupancy against the model also fails when the
 WAIT INRDY sees a store one word sooner than the specification gives: the first frame then stops at
 191.
+
+``bench_overrun.asm`` stores a step in every eight words without waiting INRDY. Seven empty flushes
+first leave the held output FIFO one entry short of a window, so no window is released and the 193rd
+step overruns the ring. The program waits for HFLAG at 192, 193 and 196 steps, after the output is
+released and after a new VINIT, and the testbench compares STATUS bit 4 with the model's at each
+point and once more in a second run, before it stores anything. The model is built with
+``overrun_expected``, so that the overrun sets the bit instead of being reported as an error.
+
+The overrun is played from ``bench/ring_overrun.hex`` at the end of the ``metric_bound`` run when
+the run also has ``+ring_overrun``, as in ``design.json``, after a core reset. The same plusarg turns
+off the traceback unit's assertion against overruns for the whole run, so the ring frames before it
+rely on the OVERRUN check above. Without the plusarg the run ends after the ring frames and the
+assertion stays on.
diff --git a/tests/cases/bench/filters.hex b/tests/cases/bench/filters.hex
index d33e595..4756976 100644
--- a/tests/cases/bench/filters.hex
+++ b/tests/cases/bench/filters.hex
@@ -474,7 +474,7 @@ ffffffff
 03000001
 00000602
 00001f0c
-0000000f
+0000001f
 03000020
 00000610
 00000000
diff --git a/tests/cases/bench/host_busy.hex b/tests/cases/bench/host_busy.hex
index d0efb99..f43335a 100644
--- a/tests/cases/bench/host_busy.hex
+++ b/tests/cases/bench/host_busy.hex
@@ -349,7 +349,7 @@ c351fc59
 03000001
 00000602
 0000060c
-0000000f
+0000001f
 03000020
 00000610
 00000000
@@ -514,7 +514,7 @@ ffffffff
 03000001
 00000602
 00001f0c
-0000000f
+0000001f
 09000000
 0a000003
 6d6f7665
@@ -723,7 +723,7 @@ ffffffff
 03000001
 00000602
 0000060c
-0000000f
+0000001f
 09000000
 08010001
 00001f4d
@@ -829,5 +829,5 @@ ffffffff
 03000001
 00000602
 0000060c
-0000000f
+0000001f
 00000000
diff --git a/tests/cases/bench/loop_rewrite.hex b/tests/cases/bench/loop_rewrite.hex
index debe921..27c83bf 100644
--- a/tests/cases/bench/loop_rewrite.hex
+++ b/tests/cases/bench/loop_rewrite.hex
@@ -78,5 +78,5 @@ ffffffff
 ffffffff
 00000602
 00000000
-00000001
+00000011
 00000000
diff --git a/tests/cases/bench/loops.hex b/tests/cases/bench/loops.hex
index c03802d..168d758 100644
--- a/tests/cases/bench/loops.hex
+++ b/tests/cases/bench/loops.hex
@@ -291,7 +291,7 @@ ffffffff
 03000001
 00000602
 0000350c
-0000000f
+0000001f
 03000020
 00000610
 00000020
@@ -426,7 +426,7 @@ ffffffff
 03000001
 00000602
 0000000c
-0000000d
+0000001d
 0a000007
 6c6f6f70
 73206167
@@ -478,7 +478,7 @@ ffffffff
 03000001
 00000602
 0000350c
-0000000f
+0000001f
 0a000003
 66726565
 7a652073
@@ -747,7 +747,7 @@ ffffffff
 03000001
 00000602
 00001e0c
-0000000f
+0000001f
 03000020
 00000610
 000000a3
@@ -954,7 +954,7 @@ ffffffff
 03000001
 00000602
 00000d0c
-0000000f
+0000001f
 03000020
 00000610
 000000c8
diff --git a/tests/cases/bench/metric_bound.hex b/tests/cases/bench/metric_bound.hex
index dd2a081..742cf9c 100644
--- a/tests/cases/bench/metric_bound.hex
+++ b/tests/cases/bench/metric_bound.hex
@@ -1480,7 +1480,7 @@ de07fbc8
 03000001
 00000602
 0000160e
-0000000f
+0000001f
 03000002
 00000630
 019f8000
@@ -3201,7 +3201,7 @@ e7ec20f8
 03000001
 00000602
 0000160e
-0000000f
+0000001f
 03000002
 00000630
 019f8000
@@ -4989,7 +4989,7 @@ e9f40f6d
 03000001
 00000602
 0000270e
-0000000f
+0000001f
 03000002
 00000630
 019e9f00
@@ -6783,7 +6783,7 @@ de77201c
 03000001
 00000602
 0000270e
-0000000f
+0000001f
 03000002
 00000630
 019f8000
diff --git a/tests/cases/bench/reset_core.hex b/tests/cases/bench/reset_core.hex
index 784131f..3bc4f1c 100644
--- a/tests/cases/bench/reset_core.hex
+++ b/tests/cases/bench/reset_core.hex
@@ -87,7 +87,7 @@ ffffffff
 03000001
 00000602
 0000050c
-0000000f
+0000001f
 04000001
 00000080
 b0b00080
diff --git a/tests/cases/bench/reset_host.hex b/tests/cases/bench/reset_host.hex
index 13ee86c..de85ac3 100644
--- a/tests/cases/bench/reset_host.hex
+++ b/tests/cases/bench/reset_host.hex
@@ -71,7 +71,7 @@ b0b00080
 03000002
 00000602
 00000000
-00000001
+00000011
 00000631
 00010000
 ffff000f
diff --git a/tests/cases/bench/reset_min.hex b/tests/cases/bench/reset_min.hex
index 34c3552..32d2ac3 100644
--- a/tests/cases/bench/reset_min.hex
+++ b/tests/cases/bench/reset_min.hex
@@ -93,5 +93,5 @@ ffffffff
 03000001
 00000602
 0000060c
-0000000f
+0000001f
 00000000
diff --git a/tests/cases/bench/reset_random.hex b/tests/cases/bench/reset_random.hex
index 0b88377..a6566b9 100644
--- a/tests/cases/bench/reset_random.hex
+++ b/tests/cases/bench/reset_random.hex
@@ -156,5 +156,5 @@ ffffffff
 03000001
 00000602
 0000060c
-0000000f
+0000001f
 00000000
diff --git a/tests/cases/bench/ring_overrun.hex b/tests/cases/bench/ring_overrun.hex
new file mode 100644
index 0000000..3e53e8c
--- /dev/null
+++ b/tests/cases/bench/ring_overrun.hex
@@ -0,0 +1,430 @@
+4d5a4442
+000001ae
+0a000004
+6f766572
+72756e20
+73657475
+70000000
+02000020
+00000000
+09de8895
+493cd016
+b23bc1d8
+c33f4584
+24d8cea5
+f59ba799
+76688387
+5eb04521
+abf10ac2
+b2ccdfa7
+cafedacf
+18a61865
+74043590
+994b7a56
+7f8ec4c2
+9be6a8ea
+04e77af5
+839aa6b0
+6eb108e2
+939d61dc
+5f53f26c
+9fdfe168
+da2f966e
+f275418c
+8c072307
+e2f23430
+c15c71bf
+f362b708
+6f1f16f1
+64d8f363
+2d1aa9ea
+0ec69d37
+01000060
+00000400
+00000200
+00000401
+68004400
+00000402
+00000800
+00000403
+00000000
+00000404
+00000000
+00000405
+47050000
+00000406
+00000900
+00000407
+4a040000
+00000408
+00000000
+00000409
+00000000
+0000040a
+00000000
+0000040b
+68000000
+0000040c
+00000000
+0000040d
+500e0000
+0000040e
+00000300
+0000040f
+00004400
+00000410
+00000100
+00000411
+00000000
+00000412
+00000100
+00000413
+00000000
+00000414
+00000100
+00000415
+00000000
+00000416
+00000100
+00000417
+00000000
+00000418
+00000100
+00000419
+00000000
+0000041a
+00000100
+0000041b
+00000000
+0000041c
+00000500
+0000041d
+00000000
+0000041e
+00000000
+0000041f
+350f0000
+00000420
+00000300
+00000421
+00004400
+00000422
+00000100
+00000423
+00000000
+00000424
+00000100
+00000425
+00000000
+00000426
+00000100
+00000427
+00000000
+00000428
+00000100
+00000429
+00000000
+0000042a
+00000100
+0000042b
+00000000
+0000042c
+00000100
+0000042d
+00000000
+0000042e
+00000500
+0000042f
+00000000
+00000430
+00000000
+00000431
+25180000
+00000432
+00000000
+00000433
+51210000
+00000434
+00000300
+00000435
+00004400
+00000436
+00000100
+00000437
+00000000
+00000438
+00000100
+00000439
+00000000
+0000043a
+00000100
+0000043b
+00000000
+0000043c
+00000100
+0000043d
+00000000
+0000043e
+00000100
+0000043f
+00000000
+00000440
+00000100
+00000441
+00000000
+00000442
+00000500
+00000443
+00000000
+00000444
+00000000
+00000445
+35220000
+00000446
+00000200
+00000447
+68004400
+00000448
+00000800
+00000449
+00000000
+0000044a
+00000000
+0000044b
+522d0000
+0000044c
+00000300
+0000044d
+00004400
+0000044e
+00000100
+0000044f
+00000000
+00000450
+00000100
+00000451
+00000000
+00000452
+00000100
+00000453
+00000000
+00000454
+00000100
+00000455
+00000000
+00000456
+00000100
+00000457
+00000000
+00000458
+00000100
+00000459
+00000000
+0000045a
+00000500
+0000045b
+00000000
+0000045c
+00000000
+0000045d
+252e0000
+0000045e
+00000000
+0000045f
+70000000
+0100000a
+00000618
+00000000
+0000061c
+00000120
+00000610
+00000000
+0000060b
+00000030
+00000608
+00010000
+0000060c
+000000c0
+0000060d
+00000003
+0000060e
+00000008
+00000603
+00000000
+00000601
+00000000
+03000001
+00000602
+0000000c
+0000001f
+080b0005
+000000c0
+000000c1
+000000c4
+000000c4
+00000008
+0700000b
+00000001
+00000000
+00000001
+00000000
+00000001
+00000000
+00000001
+00000000
+00000001
+00000000
+00000001
+00000000
+00000001
+00000000
+00000000
+e573455f
+00000000
+e57a4fd3
+00000000
+e57a4fd3
+00000000
+e57a4fd3
+09000000
+0a000003
+72696e67
+2066756c
+6c000000
+03000001
+00000602
+00000f01
+0000001f
+01000001
+00000603
+00000001
+09000000
+0a000004
+66697273
+74206f76
+65727275
+6e000000
+03000001
+00000602
+00001811
+0000001f
+03000001
+00000600
+00001811
+0000001f
+01000001
+00000600
+00000001
+03000001
+00000602
+00001811
+0000001f
+01000001
+00000603
+00000000
+09000000
+0a000005
+6f766572
+72756e20
+62792034
+20737465
+70730000
+03000001
+00000602
+00002211
+0000001f
+03000001
+00000230
+47808844
+ffffffff
+03000001
+00000231
+048b8b47
+ffffffff
+03000001
+00000232
+1de22e1d
+ffffffff
+03000001
+00000233
+80407488
+ffffffff
+03000001
+00000234
+040b8b44
+ffffffff
+03000001
+00000330
+220d0122
+ffffffff
+03000001
+00000331
+220d1de2
+ffffffff
+03000001
+00000332
+084744b8
+ffffffff
+03000001
+00000333
+11222211
+ffffffff
+03000001
+00000334
+221d112e
+ffffffff
+09000000
+0a000004
+6f757470
+75742072
+656c6561
+73656400
+03000001
+00000602
+0000221d
+0000001f
+03000001
+00000631
+000b0000
+ffffffff
+01000001
+00000603
+00000001
+09000000
+0a000005
+73746570
+73206166
+74657220
+56494e49
+54000000
+03000001
+00000602
+00002e1d
+0000001f
+01000001
+00000600
+00000002
+0c0007d0
+03000001
+00000602
+00002e1c
+0000001f
+01000001
+00000601
+0000002e
+01000001
+00000600
+00000001
+03000001
+00000602
+00002e0d
+0000001f
+01000001
+00000603
+00000000
+0c0007d0
+03000001
+00000602
+00002f0c
+0000001f
+00000000
diff --git a/tests/cases/bench/stream_host.hex b/tests/cases/bench/stream_host.hex
index c93fa6b..e20c492 100644
--- a/tests/cases/bench/stream_host.hex
+++ b/tests/cases/bench/stream_host.hex
@@ -1481,7 +1481,7 @@ a1728ce2
 03000001
 00000602
 0000160e
-0000000f
+0000001f
 03000002
 00000630
 013f0000
@@ -2310,7 +2310,7 @@ f00000ff
 03000001
 00000602
 0000180e
-0000000f
+0000001f
 03000020
 00000610
 00000180
diff --git a/tests/cases/bench/workload.hex b/tests/cases/bench/workload.hex
index f82fad5..ee42276 100644
--- a/tests/cases/bench/workload.hex
+++ b/tests/cases/bench/workload.hex
@@ -2629,7 +2629,7 @@ bad6c4b5
 03000001
 00000602
 0000160e
-0000000f
+0000001f
 03000002
 00000630
 012f3000
@@ -3339,5 +3339,5 @@ ffffffff
 03000001
 00000602
 0000050e
-0000000f
+0000001f
 00000000
diff --git a/tests/cases/bench_overrun.asm b/tests/cases/bench_overrun.asm
new file mode 100644
index 0000000..bdd4dba
--- /dev/null
+++ b/tests/cases/bench_overrun.asm
@@ -0,0 +1,78 @@
+# decoder that stores a step in every eight words without waiting INRDY, held at four points
+# until the host changes HFLAG
+# setup by the host: symbols at XP0, CNT0 = steps that fill the ring, CNT1 = steps after the first
+# overrun, CNT2 = steps after the second VINIT, HFLAG low
+
+start:
+    seq=wait cond=tbidle ; agux=read p=0 step=+1 ; dec=bml
+    dec=vinit
+
+# seven empty flushes leave the output FIFO one entry short of a window, so no window is released
+    seq=loopi count=7 end=flushed
+    seq=loopi count=10 end=flush_gap ; dec=vflush
+flush_gap:
+    nop
+flushed:
+    seq=wait cond=tbidle
+
+    seq=loopr cnt=0 end=fill_end
+fill:
+    agux=read p=0 step=+1 ; dec=acs,bml
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+fill_end:
+    dec=acs,dst
+
+full:
+    seq=jnc cond=hf target=full
+
+# the step that overruns the ring
+    agux=read p=0 step=+1 ; dec=acs,bml
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs,dst
+
+overrun:
+    seq=jcc cond=hf target=overrun
+
+    seq=loopr cnt=1 end=past_end
+past:
+    agux=read p=0 step=+1 ; dec=acs,bml
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+past_end:
+    dec=acs,dst
+
+held:
+    seq=jnc cond=hf target=held
+
+# a fresh decode once the output has taken the released windows
+    seq=wait cond=tbidle ; agux=read p=0 step=+1 ; dec=bml
+    dec=vinit
+    seq=loopr cnt=2 end=again_end
+again:
+    agux=read p=0 step=+1 ; dec=acs,bml
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+    dec=acs
+again_end:
+    dec=acs,dst
+
+parked:
+    seq=jcc cond=hf target=parked
+    seq=halt
diff --git a/tests/cases/gen_bench.py b/tests/cases/gen_bench.py
index 006938f..a289cec 100644
--- a/tests/cases/gen_bench.py
+++ b/tests/cases/gen_bench.py
@@ -38,11 +38,12 @@ KEY_REGION = 7
 KEY_MOVES = 8
 KEY_STORES = 9
 KEY_RING = 10
+KEY_OVERRUN = 11
 
 REG = 0x600
 FULL_RATE = 8
 POINTER_REGISTERS = range(0x10, 0x30)
-STATUS_MASK = 0x0000000F
+STATUS_MASK = 0x0000001F
 
 
 class GenerationError(Exception):
@@ -344,6 +345,88 @@ def ring_fill_phase(case, title, program, steps, ring_base, seed, registers):
     decode_checks(case, ring_base)
 
 
+# The overrun program waits for HFLAG at four points, so the model's host accesses are placed at
+# fixed cycles well after it arrives at each, and the bench makes the same accesses once STEPS shows
+# that the program has arrived. Each phase is (cycle, STEPS there, accesses).
+OVERRUN_BASE = 0x30
+OVERRUN_FILL = mzdsp.RING
+OVERRUN_PAST = 3
+OVERRUN_AGAIN = 8
+OVERRUN_RELEASE = 2600
+
+
+def overrun_phases(parked):
+    steps = OVERRUN_FILL + 1 + OVERRUN_PAST
+    ring = [("r", bank + OVERRUN_BASE + index) for bank in (0x200, 0x300) for index in range(OVERRUN_PAST + 2)]
+    return [
+        ("ring full", 2000, OVERRUN_FILL,
+         [("r", REG + 0x02), ("w", REG + 0x03, 1)]),
+        ("first overrun", 2200, OVERRUN_FILL + 1,
+         [("r", REG + 0x02), ("r", REG + 0x00), ("w", REG + 0x00, 1), ("r", REG + 0x02), ("w", REG + 0x03, 0)]),
+        ("overrun by %d steps" % (OVERRUN_PAST + 1), 2400, steps,
+         [("r", REG + 0x02)] + ring),
+        ("output released", 3200, steps,
+         [("r", REG + 0x02), ("r", REG + 0x31), ("w", REG + 0x03, 1)]),
+        ("steps after VINIT", 3400, OVERRUN_AGAIN,
+         [("r", REG + 0x02), ("w", REG + 0x00, 2), ("wait",), ("r", REG + 0x02),
+          ("w", REG + 0x01, parked), ("w", REG + 0x00, 1), ("r", REG + 0x02), ("w", REG + 0x03, 0), ("wait",),
+          ("r", REG + 0x02)]),
+    ]
+
+
+def ring_overrun():
+    case = Case("ring_overrun")
+    case.model = mzdsp.Machine(4, overrun_expected=True)
+    program, labels = load_program("bench_overrun.asm")
+    source = random.Random(43)
+    case.label("overrun setup")
+    case.block(0x000, [source.getrandbits(32) for _ in range(32)])
+    case.program(program)
+    case.registers([("XB0", 0), ("XL0", 32 | 1 << 8), ("XP0", 0), ("TB_CFG", OVERRUN_BASE), ("BMU_CFG", 1 << 16),
+                    ("CNT0", OVERRUN_FILL), ("CNT1", OVERRUN_PAST), ("CNT2", OVERRUN_AGAIN), ("HFLAG", 0),
+                    ("START_PC", 0)])
+    case.check_registers([0x02], STATUS_MASK)
+
+    # accesses of a phase are 20 cycles apart, a wait for the halt 60
+    phases = overrun_phases(labels["parked"])
+    host_ops = []
+    for _, cycle, steps, accesses in phases:
+        host_ops.append((cycle, "r", REG + 0x05, 0))
+        for access in accesses:
+            cycle += 60 if access[0] == "wait" else 20
+            if access[0] == "r":
+                host_ops.append((cycle, "r", access[1], 0))
+            elif access[0] == "w":
+                host_ops.append((cycle, "w", access[1], access[2]))
+    case.model.out_ready = lambda cycle: cycle >= OVERRUN_RELEASE
+    result = case.model.run(host_ops=host_ops)
+    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
+    reads = [value for _, _, value in result["host_reads"]]
+    require(len(reads) == len([op for op in host_ops if op[1] == "r"]), "%s: model made %d reads" % (case.name, len(reads)))
+    status = [value for (_, address, value) in result["host_reads"] if address == REG + 0x02]
+    require([value >> 4 & 1 for value in status] == [0, 1, 1, 1, 1, 1, 1, 0, 0],
+            "%s: model OVERRUN bits %s" % (case.name, [value >> 4 & 1 for value in status]))
+    output = result["output"]
+    require(len(output) == 7 + 2 * 2 and all(last for _, last in output[:7]),
+            "%s: model output %s" % (case.name, output))
+
+    case.values(KEY_OVERRUN, [steps for _, _, steps, _ in phases])
+    case.expect_words(output)
+    for title, _, steps, accesses in phases:
+        require(reads.pop(0) == steps, "%s: model not at the %s point" % (case.name, title))
+        case.pause()
+        case.label(title)
+        for access in accesses:
+            if access[0] == "r":
+                mask = STATUS_MASK if access[1] in (REG + 0x00, REG + 0x02) else 0xFFFFFFFF
+                case.check([(access[1], reads.pop(0), mask)])
+            elif access[0] == "w":
+                case.emit(OP_WRITE, 1, access[1:])
+            else:
+                case.emit(OP_WAIT, 2000)
+    return case
+
+
 def stream_host():
     case = Case("stream_host")
     steps = 640
@@ -552,7 +635,7 @@ def loops():
     case.emit(OP_START, 0)
     case.write([(REG + 0x00, 2)])
     case.emit(OP_WAIT, 200)
-    case.check([(REG + 0x02, 0x0C, 0x0D)])
+    case.check([(REG + 0x02, 0x0C, 0x1D)])
 
     case.label("loops again after the abort")
     case.registers([("START_PC", 0)])
@@ -727,7 +810,7 @@ def loop_rewrite():
     case.label("rewritten word")
     case.check([(0x400 + 2 * target, replacement & 0xFFFFFFFF, 0xFFFFFFFF),
                 (0x401 + 2 * target, replacement >> 32, 0xFFFFFFFF),
-                (REG + 0x02, 0, 0x1)])
+                (REG + 0x02, 0, 0x11)])
     return case
 
 
@@ -808,7 +891,7 @@ def reset_host():
     case.expect_words([(0, True)])
     case.pause()
     case.label("after the program")
-    case.check([(REG + 0x02, 0, 0x1), (REG + 0x31, 1 << 16, 0xFFFF000F)])
+    case.check([(REG + 0x02, 0, 0x11), (REG + 0x31, 1 << 16, 0xFFFF000F)])
     return case
 
 
@@ -863,7 +946,7 @@ def reset_random():
 def main():
     os.makedirs(OUTPUT, exist_ok=True)
     builders = [workload, filters, addressing, loops, host_busy, stream_host, loop_rewrite, metric_bound,
-                reset_core, reset_host, reset_min, reset_random]
+                reset_core, reset_host, reset_min, reset_random, ring_overrun]
     for builder in builders:
         case = builder()
         size = case.save()
