diff --git a/design.json b/design.json
index dfc060e..2c5e9f5 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=commits +seed=2",
       "+test=markers",
       "+test=widths +seed=3",
-      "+test=resets +seed=4",
+      "+test=resets,reset_values +seed=4",
       "+test=reset_sweep +seed=5",
       "+test=apb",
       "+test=bist +seed=6",
diff --git a/doc/interface.rst b/doc/interface.rst
index c84a385..e33e537 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -143,8 +143,8 @@ The registers are on APB3 with 12-bit byte addresses and 32-bit data. Every tran
 =======  ================  ======  ==============  =======================================================
 Offset   Name              Access  Reset           Fields
 =======  ================  ======  ==============  =======================================================
-0x000    ID                RO      ``0x47420001``  block identifier
-0x004    CTRL              RW      ``0x00000007``  [0] FULLRES_EN, [1] BIN2_EN, [2] BIN4_EN
+0x000    ID                RO      ``0x47420002``  block identifier (see Revisions)
+0x004    CTRL              RW      ``0x00000001``  [0] FULLRES_EN, [1] BIN2_EN, [2] BIN4_EN
 0x008    WIDTH             RW      ``0x00000800``  [11:0] row width in pixels
 0x00C    COMMIT            WO      ``0x00000000``  [0] APPLY, [1] CLEAR_ERRORS; reads as zero
 0x010    STATUS            RO      ``0x00000000``  [0] BUSY, [1] LOADED, [2] BIST_ACTIVE, [3] BIST_DONE,
@@ -174,6 +174,18 @@ ERROR, FRAME_COUNT, STATUS bits 1 to 4 and BIST_FAIL_MAP live in the pixel domai
 
 ``irq`` is high while any ERROR bit or STATUS.BIST_DONE is high together with its IRQ_EN bit. It is driven by a flop of the register domain.
 
+Revisions
+~~~~~~~~~
+
+Revision 1.1 changes the reset values of ID and CTRL and nothing else at the ports or in the registers. The register table above gives revision 1.1.
+
+========  ==============  ==============
+Revision  ID              CTRL reset
+========  ==============  ==============
+1.0       ``0x47420001``  ``0x00000007``
+1.1       ``0x47420002``  ``0x00000001``
+========  ==============  ==============
+
 Configuration commit
 ~~~~~~~~~~~~~~~~~~~~
 
@@ -185,6 +197,8 @@ A write to a working register while BUSY is high is stored and is not part of th
 
 After a pixel reset the pixel side holds no configuration. The register side sees that (STATUS.LOADED low) and sends the snapshot again by the same handshake, with no COMMIT, and STATUS.BUSY is high meanwhile, so a COMMIT then is refused. That snapshot is the last committed configuration, or the reset values if none was committed since the last register reset. ``px_ready`` stays low until this load is done.
 
+The reset configuration is made of the reset values of CTRL, WIDTH, WEIGHT0 to WEIGHT3 and OFFSET. The pixel side loads it after both resets, and after a pixel reset with no COMMIT since the last register reset. In revision 1.1 it has ``WIDTH`` 2048 and the full-resolution plane alone, so a frame started with it sends no 2x2 or 4x4 beat until a COMMIT enables those planes. In revision 1.0 it had all three planes on.
+
 Resets
 ------
 
diff --git a/model/gavelo_bin_model.py b/model/gavelo_bin_model.py
index 46b354b..f90596c 100644
--- a/model/gavelo_bin_model.py
+++ b/model/gavelo_bin_model.py
@@ -23,7 +23,10 @@ REG_BIST_FAIL_MAP = 0x020
 REG_WEIGHT = (0x040, 0x044, 0x048, 0x04C)
 REG_OFFSET = 0x050
 
-ID_VALUE = 0x47420001
+ID_VALUE = 0x47420002
+
+# Revision 1.0 read ID 0x47420001 and reset CTRL to 0x7, with every plane on.
+CTRL_RESET = 0x1
 
 
 def width_is_legal(width):
@@ -32,9 +35,9 @@ def width_is_legal(width):
 
 @dataclass
 class Config:
-    """Working registers as the pixel side holds them after a load."""
+    """Working registers as the pixel side holds them after a load. The defaults are the reset values."""
 
-    ctrl: int = 0x7
+    ctrl: int = CTRL_RESET
     width: int = 2048
     weights: list = field(default_factory=lambda: [[4, 4, 4, 4] for _ in range(4)])
     offset_x: list = field(default_factory=lambda: [0, 0, 0, 0])
@@ -270,7 +273,7 @@ RW_MASKS = {
 
 RESET_VALUES = {
     REG_ID: ID_VALUE,
-    REG_CTRL: 0x7,
+    REG_CTRL: CTRL_RESET,
     REG_WIDTH: 0x800,
     REG_COMMIT: 0,
     REG_STATUS: 0,
diff --git a/model/make_cases.py b/model/make_cases.py
index cc97e00..55551fa 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -365,6 +365,26 @@ def case_reset_sweep():
     return case
 
 
+def case_reset_values():
+    case = Case("reset_values", 112)
+    committed = case.config(case.random_config(128, 0x7))
+    reset = case.config(model.Config())
+    regs = model.Registers()
+    regs.write(model.REG_CTRL, 0x7)
+    regs.write(model.REG_COMMIT, 0x1)
+    every_plane = case.config(regs.snapshot)
+
+    # a committed configuration, kept across a register reset
+    case.segment(case.frame(128, 8), committed)
+    case.segment(case.frame(128, 8), committed)
+    # a pixel reset with no COMMIT since the register reset, then a COMMIT of CTRL alone
+    reloaded = case.segment(case.frame(2048, 8), reset, fresh=True)
+    case.segment(None, every_plane, reuse=reloaded)
+    # both resets
+    case.segment(None, reset, fresh=True, reuse=reloaded)
+    return case
+
+
 def case_apb():
     case = Case("apb", 110)
     regs = model.Registers()
@@ -445,7 +465,7 @@ def case_clock_gating():
 
 
 CASES = [case_workload, case_latency, case_backpressure, case_blanking, case_commits, case_markers,
-         case_widths, case_resets, case_reset_sweep, case_apb, case_bist, case_clock_gating]
+         case_widths, case_resets, case_reset_sweep, case_reset_values, case_apb, case_bist, case_clock_gating]
 
 
 def main():
diff --git a/model/test_model.py b/model/test_model.py
index 6a349fd..bd0b423 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,7 +15,7 @@ def flat_image(rows, width, value):
 
 
 def config(**fields):
-    return model.Config(width=fields.pop("width", 64), **fields)
+    return model.Config(ctrl=fields.pop("ctrl", 0x7), width=fields.pop("width", 64), **fields)
 
 
 # 2x2 PIXELS BY HAND
@@ -173,3 +173,26 @@ def test_register_rules():
     assert regs.read(model.REG_WEIGHT[2]) == (False, 0x1F1F1F1F)
     assert regs.write(model.REG_STATUS, 1) is True
     assert regs.read(0x024)[0] is True
+
+
+def test_revision_reset_values():
+    regs = model.Registers()
+    assert regs.read(model.REG_ID) == (False, 0x47420002)
+    assert regs.read(model.REG_CTRL) == (False, 0x1)
+    assert regs.snapshot.registers() == model.RESET_CONFIG.registers()
+    assert model.RESET_CONFIG.registers()[0] == 0x1
+
+
+def test_reset_configuration_sends_full_resolution_alone():
+    engine = run_frame(model.Config(), 8)
+    assert len(engine.out[model.FULLRES]) == 8 * 256
+    assert engine.out[model.BIN2] == [] and engine.out[model.BIN4] == []
+
+
+def test_commit_of_ctrl_after_reset_enables_every_plane():
+    regs = model.Registers()
+    assert regs.write(model.REG_CTRL, 0x7) is False
+    assert regs.write(model.REG_COMMIT, 0x1) is False
+    assert regs.snapshot.registers() == [0x7] + model.RESET_CONFIG.registers()[1:]
+    engine = run_frame(regs.snapshot, 8)
+    assert [len(engine.out[p]) for p in (model.FULLRES, model.BIN2, model.BIN4)] == [8 * 256, 4 * 128, 2 * 64]
diff --git a/rtl/gb_regs.sv b/rtl/gb_regs.sv
index e0a2092..ce93506 100644
--- a/rtl/gb_regs.sv
+++ b/rtl/gb_regs.sv
@@ -27,7 +27,7 @@ module gb_regs (
 
   import gb_pkg::*;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4742_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4742_0002;
 
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_CTRL        = 12'h004;
@@ -46,8 +46,8 @@ module gb_regs (
 
   localparam gb_cfg_t CFG_RESET = '{
     fullres_en:  1'b1,
-    bin2_en:     1'b1,
-    bin4_en:     1'b1,
+    bin2_en:     1'b0,
+    bin4_en:     1'b0,
     width_div32: 7'd64,
     weight:      {16{5'd4}},
     offset_x:    4'h0,
diff --git a/tb/gavelo_bin_tb.sv b/tb/gavelo_bin_tb.sv
index fde7e7c..cd3523f 100644
--- a/tb/gavelo_bin_tb.sv
+++ b/tb/gavelo_bin_tb.sv
@@ -1,3 +1,8 @@
+// A copy of the bench that lives elsewhere defines the folder of its cases ahead of this file.
+`ifndef GB_CASES_DIR
+`define GB_CASES_DIR "tests/cases/"
+`endif
+
 module gavelo_bin_tb;
 
   // CASE FILE LIMITS
@@ -31,6 +36,10 @@ module gavelo_bin_tb;
   localparam logic [11:0] REG_WEIGHT0 = 12'h040;
   localparam logic [11:0] REG_OFFSET = 12'h050;
 
+  // RESET VALUES OF REVISION 1.1
+  localparam logic [31:0] BLOCK_ID = 32'h47420002;
+  localparam logic [31:0] CTRL_RESET = 32'h1;
+
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_LOADED = 32'h2;
   localparam logic [31:0] STATUS_BIST_ACTIVE = 32'h4;
@@ -179,7 +188,7 @@ module gavelo_bin_tb;
   // A short file leaves the sentinel in its last entry.
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`GB_CASES_DIR, name, "/"};
     for (int i = 0; i < 16; i++)
       info[i] = '0;
     $readmemh({folder, "info.hex"}, info);
@@ -836,8 +845,8 @@ module gavelo_bin_tb;
   endtask
 
   task automatic check_reset_registers();
-    apb_expect(REG_ID, 32'h47420001);
-    apb_expect(REG_CTRL, 32'h7);
+    apb_expect(REG_ID, BLOCK_ID);
+    apb_expect(REG_CTRL, CTRL_RESET);
     apb_expect(REG_WIDTH, 32'h800);
     apb_expect(REG_COMMIT, 32'h0);
     apb_expect(REG_IRQ_EN, 32'h0);
@@ -847,13 +856,18 @@ module gavelo_bin_tb;
   endtask
 
   // WATCHDOG
+  // The limit counts from the start of the test in hand, because one run can hold several tests.
   real watchdog_us = 2000.0;
+  realtime test_start = 0.0;
 
   initial begin
-    #(1000.0);
-    #(watchdog_us * 1000.0 - 1000.0);
-    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
-    finish_run();
+    forever begin
+      #(1000.0);
+      if ($realtime - test_start >= watchdog_us * 1000.0) begin
+        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
+        finish_run();
+      end
+    end
   end
 
   // TEST HELPERS
@@ -881,7 +895,7 @@ module gavelo_bin_tb;
         check_pixel_status_cleared();
     join
     apb_done_time = -1.0;
-    apb_expect(REG_ID, 32'h47420001);
+    apb_expect(REG_ID, BLOCK_ID);
     apb_expect(REG_STATUS, 32'h0, 32'h1C);
   endtask
 
@@ -1256,7 +1270,7 @@ module gavelo_bin_tb;
             #(DRIVE_DELAY);
             apb_rst_n = 1'b1;
             apb_done_time = $realtime;
-            apb_expect(REG_ID, 32'h47420001);
+            apb_expect(REG_ID, BLOCK_ID);
           end
         join
       end
@@ -1305,7 +1319,7 @@ module gavelo_bin_tb;
           end
         endcase
         apb_done_time = -1.0;
-        apb_expect(REG_ID, 32'h47420001);
+        apb_expect(REG_ID, BLOCK_ID);
 
         case (kind)
           0: begin
@@ -1335,6 +1349,110 @@ module gavelo_bin_tb;
     end
   endtask
 
+  // RESET VALUES AND THE RESET CONFIGURATION
+  int received_before [3];
+
+  task automatic save_received();
+    for (int p = 0; p < 3; p++)
+      received_before[p] = received[p];
+  endtask
+
+  // Late beats of a disabled plane would still be on their way when the last full-resolution beat
+  // leaves, so the count waits 300 cycles.
+  task automatic check_planes(input int segment, input bit binned, input string what);
+    int sent;
+    int wanted;
+    wait_pix(300);
+    for (int p = 0; p < 3; p++) begin
+      sent = received[p] - received_before[p];
+      wanted = segment_plane_end(segment, p) - segment_plane_first(segment, p);
+      if (p > 0 && (wanted != 0) != binned)
+        fail($sformatf("case reset_values: segment %0d has %0d beats of plane %0d", segment, wanted, p));
+      if (sent != wanted)
+        fail($sformatf("%s: plane %0d sent %0d beats, expected %0d", what, p, sent, wanted));
+    end
+  endtask
+
+  task automatic check_reset_values(input string what);
+    logic [31:0] value;
+    apb_read(REG_ID, value);
+    if (value !== BLOCK_ID)
+      fail($sformatf("ID after %s reads %08h, expected %08h", what, value, BLOCK_ID));
+    apb_read(REG_CTRL, value);
+    if (value !== CTRL_RESET)
+      fail($sformatf("CTRL after %s reads %08h, expected %08h", what, value, CTRL_RESET));
+  endtask
+
+  task automatic test_reset_values();
+    watchdog_us = 200.0;
+    load_case("reset_values");
+    tready_percent = 100;
+    initial_reset(1'b0);
+    check_reset_values("the first reset of both domains");
+
+    // a committed configuration stays on the pixel side across a register reset
+    apply_config(segment_config(0));
+    expect_segment(0);
+    drive_segment(0);
+    stop_driving();
+    wait_drained(5000, "frame before the register reset");
+    at_random_phase(apb_period);
+    pulse_apb_reset(4.0);
+    apb_done_time = -1.0;
+    check_reset_values("a register reset");
+    save_received();
+    expect_segment(1);
+    drive_segment(1);
+    stop_driving();
+    wait_drained(5000, "frame after the register reset");
+    check_planes(1, 1'b1, "frame after the register reset");
+    check_status(1);
+
+    // A pixel reset with no COMMIT since the register reset reloads the reset configuration. CTRL still
+    // reads its reset value, because nothing has written it since the register reset.
+    at_random_phase(pix_period);
+    pulse_pix_reset(8.0);
+    apb_done_time = -1.0;
+    check_reset_values("a pixel reset");
+    wait_loaded();
+    save_received();
+    expect_segment(2);
+    drive_segment(2);
+    stop_driving();
+    wait_drained(10000, "frame after a register reset and a pixel reset");
+    check_planes(2, 1'b0, "frame after a register reset and a pixel reset with no COMMIT");
+    check_status(2);
+
+    // COMMIT of CTRL alone
+    apb_write(REG_CTRL, 32'h7);
+    commit();
+    save_received();
+    expect_segment(3);
+    drive_segment(3);
+    stop_driving();
+    wait_drained(10000, "frame after a COMMIT of CTRL 0x7");
+    check_planes(3, 1'b1, "frame after a COMMIT of CTRL 0x7");
+    check_status(3);
+
+    // both resets together
+    at_random_phase(pix_period);
+    fork
+      pulse_pix_reset(8.0);
+      pulse_apb_reset(4.0);
+    join
+    apb_done_time = -1.0;
+    check_reset_values("a reset of both domains");
+    wait_loaded();
+    save_received();
+    expect_segment(4);
+    drive_segment(4);
+    stop_driving();
+    wait_drained(10000, "frame after both resets");
+    check_planes(4, 1'b0, "frame after both resets");
+    check_status(4);
+    apb_expect(REG_STATUS, STATUS_LOADED);
+  endtask
+
   // REGISTERS
   task automatic test_apb();
     logic [31:0] flags;
@@ -2107,6 +2225,7 @@ module gavelo_bin_tb;
       "widths": test_widths();
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
+      "reset_values": test_reset_values();
       "apb": test_apb();
       "bist": test_bist();
       "bist_fault": test_bist_fault();
@@ -2120,17 +2239,29 @@ module gavelo_bin_tb;
       fail("expected beats still missing at the end of the run");
   endtask
 
+  // A run takes a list of tests separated by commas, such as +test=resets,reset_values, and runs them in
+  // turn in one simulation. Every test starts with its own reset of both domains.
   initial begin
     int seed;
-    if (!$value$plusargs("test=%s", test_name)) begin
+    string tests;
+    int first;
+    if (!$value$plusargs("test=%s", tests)) begin
       fail("no +test= given");
       finish_run();
     end
     if ($value$plusargs("seed=%d", seed))
       random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
     trace = $test$plusargs("trace");
-    $display("test %s, pix_clk %0.4f ns", test_name, pix_period);
-    run_test();
+    first = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        test_name = tests.substr(first, i - 1);
+        test_start = $realtime;
+        $display("test %s, pix_clk %0.4f ns", test_name, pix_period);
+        run_test();
+        first = i + 1;
+      end
+    end
     finish_run();
   end
 
