diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=reset_sweep +seed=5",
       "+test=apb",
       "+test=bist +seed=6",
-      "+test=bist_fault +sram_fault=mixed"
+      "+test=bist_fault,bist_late_exit +sram_fault=mixed"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/rtl/gb_mbist.sv b/rtl/gb_mbist.sv
--- a/rtl/gb_mbist.sv
+++ b/rtl/gb_mbist.sv
@@ -239,12 +239,13 @@
 
   // RESULTS
   // The fail flags settle eight cycles before mbist_done rises and clear eight cycles after it falls,
-  // so a register read that shows BIST_DONE high never pairs it with a stale fail bit.
+  // so a register read that shows BIST_DONE high never pairs it with a stale fail bit. An exit from the
+  // drain, before mbist_done rises, clears them too, so a test that does not complete leaves no result.
   logic fail_clear;
   logic fail_load;
   logic fail_map_clk;
 
-  assign fail_clear = (state == ENTER) && (timer == ENTER_END);
+  assign fail_clear = ((state == ENTER) && (timer == ENTER_END)) || ((state == DRAIN) && !enable);
   assign fail_load  = (state == DRAIN) && enable && (timer == DRAIN_CAPTURE);
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/tb/gavelo_bin_tb.sv b/tb/gavelo_bin_tb.sv
--- a/tb/gavelo_bin_tb.sv
+++ b/tb/gavelo_bin_tb.sv
@@ -1823,6 +1823,102 @@
     check_irq(1'b0, "after an exit before done");
   endtask
 
+  // BIST EXIT JUST BEFORE DONE
+  // The results are loaded eight cycles before mbist_done rises, so an exit in those cycles must take them back.
+  // mbist_en passes a two-flop synchronizer, so an exit one or two cycles before mbist_done can still let the
+  // test complete.
+  localparam int LATE_EXITS = 12;
+
+  task automatic pix_step();
+    @(posedge pix_clk);
+    #(DRIVE_DELAY);
+  endtask
+
+  // One message for each exit, so that the bench's limit of 20 messages still shows every exit of a failing run.
+  task automatic check_exit_result(input bit complete, input string what);
+    logic [31:0] fail_map;
+    logic [31:0] status;
+    logic [31:0] expected_map;
+    logic [31:0] expected_status;
+    apb_idle(3);
+    apb_read(REG_BIST_FAIL_MAP, fail_map);
+    apb_read(REG_STATUS, status);
+    expected_map = complete ? 32'hFFF : 32'h0;
+    expected_status = complete ? STATUS_BIST_DONE | STATUS_BIST_FAIL : 32'h0;
+    if (mbist_done !== complete || mbist_fail !== complete || fail_map !== expected_map
+        || (status & 32'h1C) !== expected_status)
+      fail($sformatf("%s: mbist_done %b, mbist_fail %b, BIST_FAIL_MAP %03h, STATUS[4:2] %03b, expected %b %b %03h %03b",
+                     what, mbist_done, mbist_fail, fail_map, status[4:2], complete, complete, expected_map,
+                     expected_status[4:2]));
+  endtask
+
+  task automatic test_bist_late_exit();
+    string fault;
+    int done_edges;
+    int early_exits;
+    bit complete;
+    string what;
+    // Thirteen BIST runs of about 5,150 cycles take 480 us at 140 MHz.
+    watchdog_us = 800.0;
+    fault = "";
+    void'($value$plusargs("sram_fault=%s", fault));
+    if (fault != "all" && fault != "mixed") begin
+      fail("test bist_late_exit needs +sram_fault=all or mixed");
+      finish_run();
+    end
+    load_case("latency");
+    tready_percent = 100;
+    initial_reset(1'b0);
+    apply_config(segment_config(0));
+    quiet_allowed = 0;
+    quiet_beats = 0;
+    bist_quiet = 1'b1;
+
+    // complete run and its length
+    pix_step();
+    mbist_en = 1'b1;
+    done_edges = 0;
+    while (mbist_done !== 1'b1) begin
+      pix_step();
+      done_edges++;
+      if (done_edges > 60000) begin
+        fail("mbist_done did not rise");
+        return;
+      end
+    end
+    if (done_edges < MARCH_EDGES)
+      fail($sformatf("BIST done %0d edges after mbist_en, March C- in two backgrounds needs %0d", done_edges,
+                     MARCH_EDGES));
+    $display("bist_late_exit: mbist_done rose %0d pix_clk edges after mbist_en", done_edges);
+    check_bist_result(32'hFFF, "complete run");
+    pix_step();
+    mbist_en = 1'b0;
+    wait (px_ready === 1'b1);
+    check_exit_result(1'b1, "exit after a complete run");
+
+    // exits k cycles before done
+    early_exits = 0;
+    for (int k = 1; k <= LATE_EXITS; k++) begin
+      what = $sformatf("exit %0d cycle%s before mbist_done", k, k == 1 ? "" : "s");
+      pix_step();
+      mbist_en = 1'b1;
+      repeat (done_edges - k)
+        pix_step();
+      if (mbist_done !== 1'b0)
+        fail($sformatf("%s: mbist_done high before the exit", what));
+      mbist_en = 1'b0;
+      wait (px_ready === 1'b1);
+      complete = mbist_done === 1'b1;
+      if (!complete && k >= 3)
+        early_exits++;
+      $display("bist_late_exit: %s, test %s", what, complete ? "completed" : "left before done");
+      check_exit_result(complete, what);
+    end
+    if (early_exits < LATE_EXITS - 2)
+      fail($sformatf("only %0d of the exits 3 to %0d cycles before mbist_done ended the test before it",
+                     early_exits, LATE_EXITS));
+  endtask
+
   // MACRO PINS
   // Each SRAM model counts the edges at its A_CLK pin and the accesses (A_MEN high at an edge) in the
   // package gb_macro_pins, and checks its BIST entry there (G7). Ten models are 256x48, the line-buffer and
@@ -2229,6 +2325,7 @@
       "apb": test_apb();
       "bist": test_bist();
       "bist_fault": test_bist_fault();
+      "bist_late_exit": test_bist_late_exit();
       "clock_gating": test_clock_gating();
       default: fail({"unknown test ", test_name});
     endcase
