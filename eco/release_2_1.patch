Release 2.1: clock gates on the idle register banks of release 1.1, applied after
eco/release_1_1.patch.

Every bank of 8 or more flops that shares one load condition and loads on fewer than half
of the sustained workload's cycles gets a gb_clock_gate of its own, with that condition as
its enable and no enable mux behind it. The reason for each gate is its bank's power in
release 2.0's sign-off power tables (pass P8 of commit 0fb2903, typical corner, workload
activity) and the share of cycles on which the bank loads, which is its gate's enable
(release 2.1's workload activity on the gate's output). The table is written by
scripts/gate_banks.py.

Gate                                             Bank                             Flops  2.0 mW   Loads
u_packer.g_fifo_entry[0].u_gate                  full-resolution FIFO entry 0        98   0.610  0.0000
u_packer.g_fifo_entry[1].u_gate                  full-resolution FIFO entry 1        98   0.609  0.0000
u_packer.g_fifo_entry[2].u_gate                  full-resolution FIFO entry 2        98   0.610  0.0000
u_packer.g_fifo_entry[3].u_gate                  full-resolution FIFO entry 3        98   0.613  0.0000
u_packer.g_fifo_entry[4].u_gate                  full-resolution FIFO entry 4        98   0.620  0.0000
u_packer.g_fifo_entry[5].u_gate                  full-resolution FIFO entry 5        98   0.610  0.0000
u_packer.g_fifo_entry[6].u_gate                  full-resolution FIFO entry 6        98   0.617  0.0000
u_packer.g_fifo_entry[7].u_gate                  full-resolution FIFO entry 7        98   0.613  0.0000
u_packer.g_row_entry[0].u_gate                   row descriptor entry 0               9   0.054  0.0002
u_packer.g_row_entry[1].u_gate                   row descriptor entry 1               9   0.052  0.0002
u_packer.g_row_entry[2].u_gate                   row descriptor entry 2               9   0.051  0.0002
u_packer.g_row_entry[3].u_gate                   row descriptor entry 3               9   0.049  0.0002
u_packer.g_row_entry[4].u_gate                   row descriptor entry 4               9   0.050  0.0001
u_packer.g_row_entry[5].u_gate                   row descriptor entry 5               9   0.050  0.0001
u_packer.g_row_entry[6].u_gate                   row descriptor entry 6               9   0.051  0.0001
u_packer.g_row_entry[7].u_gate                   row descriptor entry 7               9   0.052  0.0001
u_packer.u_bin2_beat_gate                        2x2 beat                            98   0.321  0.1128
u_packer.u_bin2_parts_gate                       2x2 beat assembly                   72   0.321  0.3385
u_packer.u_bin4_beat_gate                        4x4 beat                            98   0.157  0.0282
u_packer.u_bin4_parts_gate                       4x4 beat assembly                   84   0.211  0.1974
u_packer.u_stg_addr_gate                         staging address                      8   0.052  0.2820
u_packer.u_stg_din_gate                          staging write data                  96   0.620  0.1410
u_packer.u_hold_gate                             binned holding register             99   0.692  0.0000
u_ingress.u_parked_gate                          parked configuration                97   0.666  0.0000
u_ingress.u_frame_gate                           frame settings                     100   0.686  0.0025
u_ingress.u_restart_gate                         restart beat                        49   0.351  0.0000
u_ingress.u_skid_gate                            input skid beat                     50   0.349  0.0000
u_window.u_settings_gate                         window frame settings               90   0.600  0.0025
u_window.u_window_gate                           pixel window                       372   2.531  0.2256
u_window.u_job_gate                              job pair                           151   1.176  0.4513
u_linebuf.g_slot[0].u_access_gate                line buffer slot 0 access           10   0.061  0.2256
u_linebuf.g_slot[0].u_write_gate                 line buffer slot 0 write data       96   0.606  0.1128
u_linebuf.g_slot[1].u_access_gate                line buffer slot 1 access           10   0.059  0.2256
u_linebuf.g_slot[1].u_write_gate                 line buffer slot 1 write data       96   0.590  0.1128
u_linebuf.g_slot[2].u_access_gate                line buffer slot 2 access           10   0.066  0.1974
u_linebuf.g_slot[2].u_write_gate                 line buffer slot 2 write data       96   0.583  0.1128
u_linebuf.g_slot[3].u_access_gate                line buffer slot 3 access           10   0.063  0.1974
u_linebuf.g_slot[3].u_write_gate                 line buffer slot 3 write data       96   0.593  0.1128
u_linebuf.u_stage1_gate                          column stage 1                      16   0.097  0.4513
u_linebuf.u_stage2_gate                          column stage 2                      17   0.100  0.2256
u_bin2.u_stage1_gate                             2x2 tags stage 1                    15   0.050  0.4513
u_bin2.u_stage2_gate                             2x2 tags stage 2                    15   0.049  0.4513
u_bin2.g_lane[0].u_lane.u_products_gate          lane 0 products                     68   0.232  0.1505
u_bin2.g_lane[0].u_lane.u_pixel_gate             lane 0 result                       12   0.046  0.1505
u_bin2.g_lane[1].u_lane.u_products_gate          lane 1 products                     68   0.226  0.1505
u_bin2.g_lane[1].u_lane.u_pixel_gate             lane 1 result                       12   0.042  0.1505
u_bin2.g_lane[2].u_lane.u_products_gate          lane 2 products                     68   0.235  0.1504
u_bin2.g_lane[2].u_lane.u_pixel_gate             lane 2 result                       12   0.042  0.1504
u_bin2.g_lane[3].u_lane.u_products_gate          lane 3 products                     68   0.227  0.1504
u_bin2.g_lane[3].u_lane.u_pixel_gate             lane 3 result                       12   0.044  0.1504
u_bin2.g_lane[4].u_lane.u_products_gate          lane 4 products                     68   0.232  0.1504
u_bin2.g_lane[4].u_lane.u_pixel_gate             lane 4 result                       12   0.042  0.1504
u_bin2.g_lane[5].u_lane.u_products_gate          lane 5 products                     68   0.229  0.1504
u_bin2.g_lane[5].u_lane.u_pixel_gate             lane 5 result                       12   0.046  0.1504
u_acc4.u_access_gate                             4x4 macro access                    10   0.065  0.2256
u_acc4.u_lower_gate                              4x4 lower partial sums              32   0.150  0.2256
u_acc4.u_upper_gate                              4x4 upper partial sums              35   0.134  0.2256
u_acc4.u_output_gate                             4x4 pixel out                       14   0.059  0.2256
u_acc4.u_pending_gate                            4x4 odd pixel                       13   0.042  0.1128
u_regs.g_weight[0].u_gate                        WEIGHT0 register                    20   0.043  0.0039
u_regs.g_weight[1].u_gate                        WEIGHT1 register                    20   0.043  0.0039
u_regs.g_weight[2].u_gate                        WEIGHT2 register                    20   0.043  0.0039
u_regs.g_weight[3].u_gate                        WEIGHT3 register                    20   0.043  0.0039
u_regs.u_offset_gate                             OFFSET register                      8   0.017  0.0039
u_regs.u_snapshot_gate                           commit snapshot                     97   0.209  0.0039
u_regs.u_response_gate                           APB response                        33   0.071  0.0078
u_regs.u_holding_gate                            pixel-side holding register         99   0.680  0.0002
u_regs.u_cfg_gate                                pixel-side configuration            97   0.666  0.0026
u_regs.u_frame_gate                              frame count                         31   0.213  0.0025
u_mbist.u_march_gate                             March counters and BIST bus         28   0.193  0.0024
u_mbist.u_fail_map_gate                          BIST fail map                       12   0.082  0.0024
u_linebuf.g_lb[0].u_collar.u_collar_gate         BIST collar g_lb[0]                 24   0.166  0.0024
u_linebuf.g_lb[1].u_collar.u_collar_gate         BIST collar g_lb[1]                 24   0.168  0.0024
u_linebuf.g_lb[2].u_collar.u_collar_gate         BIST collar g_lb[2]                 24   0.166  0.0024
u_linebuf.g_lb[3].u_collar.u_collar_gate         BIST collar g_lb[3]                 24   0.168  0.0024
u_linebuf.g_lb[4].u_collar.u_collar_gate         BIST collar g_lb[4]                 24   0.165  0.0024
u_linebuf.g_lb[5].u_collar.u_collar_gate         BIST collar g_lb[5]                 24   0.167  0.0024
u_linebuf.g_lb[6].u_collar.u_collar_gate         BIST collar g_lb[6]                 24   0.167  0.0024
u_linebuf.g_lb[7].u_collar.u_collar_gate         BIST collar g_lb[7]                 24   0.171  0.0024
u_acc4.g_acc[0].u_collar.u_collar_gate           BIST collar g_acc[0]                24   0.166  0.0024
u_acc4.g_acc[1].u_collar.u_collar_gate           BIST collar g_acc[1]                24   0.165  0.0024
u_packer.g_stg[0].u_collar.u_collar_gate         BIST collar g_stg[0]                24   0.168  0.0024
u_packer.g_stg[1].u_collar.u_collar_gate         BIST collar g_stg[1]                24   0.168  0.0024
                                                 all                               4164  23.362

The load share counts the workload's reset, in which the banks with an asynchronous reset
open their gates for the two-state simulator. Banks that stay on their clock:
- the port registers: u_ingress.data_low and data_high, px_ready, and the north output
  slice (u_packer.m_axis_*), whose clock arrival sets the port budgets;
- u_packer.skid_data and skid_tag, whose load condition reads m_axis_tready, a port;
- u_packer.beat_data, transport_data and arb_data, which load on every full-resolution or
  output beat, more than half of the workload's cycles;
- the BIST synchronizer, sequencer and timer, the A_BIST_EN flops, mbist_done, mbist_fail,
  bist_active and bist_clear, which start and end the BIST gates;
- u_regs.cfg_loaded, which takes part in the enable of the configuration's gate.

diff -ruN a/rtl/gavelo_bin.sv b/rtl/gavelo_bin.sv
--- a/rtl/gavelo_bin.sv	2026-12-26 21:26:58.411263813 +0000
+++ b/rtl/gavelo_bin.sv	2026-12-26 21:30:21.110596505 +0000
@@ -106,6 +106,7 @@
   gb_regs u_regs (
     .apb_clk        (apb_clk_int),
     .apb_rst_n      (apb_rst_sync_n),
+    .scan_en        (scan_en),
     .apb_psel       (apb_psel),
     .apb_penable    (apb_penable),
     .apb_pwrite     (apb_pwrite),
@@ -132,6 +133,7 @@
   gb_mbist u_mbist (
     .clk         (pix_clk),
     .rst_n       (pix_rst_sync_n),
+    .scan_en     (scan_en),
     .mbist_en    (mbist_en),
     .bist        (bist),
     .bist_active (bist_active),
@@ -184,6 +186,7 @@
   gb_ingress u_ingress (
     .clk            (pix_clk),
     .rst_n          (pix_rst_sync_n),
+    .scan_en        (scan_en),
     .px_valid       (px_valid),
     .px_ready       (px_ready),
     .px_data        (px_data),
@@ -239,6 +242,7 @@
   gb_window u_window (
     .clk                (pix_clk),
     .rst_n              (pix_rst_sync_n),
+    .scan_en            (scan_en),
     .bist_active        (bist_active),
     .bist_clear         (bist_clear),
     .frame_weight       (frame_weight),
diff -ruN a/rtl/gb_acc4.sv b/rtl/gb_acc4.sv
--- a/rtl/gb_acc4.sv	2026-12-26 21:26:58.411400139 +0000
+++ b/rtl/gb_acc4.sv	2026-12-26 21:30:15.860432113 +0000
@@ -85,12 +85,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic access_clk;
+
+  gb_clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      ((read_access != '0) | (write_access != '0)),
+    .test_enable (scan_en),
+    .gated_clk   (access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
     if (read_access != '0) begin
       wen_q  <= 1'b0;
       ren_q  <= 1'b1;
       addr_q <= read_word;
-    end else if (write_access != '0) begin
+    end else begin
       wen_q  <= 1'b1;
       ren_q  <= 1'b0;
       addr_q <= pair_word;
@@ -133,6 +142,7 @@
     gb_mbist_collar #(.WIDTH(64)) u_collar (
       .clk             (clk),
       .rst_n           (rst_n),
+      .scan_en         (scan_en),
       .bist            (bist),
       .dout_q          (dout_q[i]),
       .macro_bist_en   (bist_en),
@@ -161,18 +171,34 @@
     sum_odd  = base[31:16] + {4'd0, pair_data[23:12]};
   end
 
-  always_ff @(posedge acc_clk) begin
-    if (pair_valid & ~pair_half) begin
-      partial[0] <= sum_even;
-      partial[1] <= sum_odd;
-    end
-    if (pair_valid & pair_half) begin
-      partial[2] <= sum_even;
-      partial[3] <= sum_odd;
-      summed_second      <= pair_second;
-      summed_frame_first <= pair_frame_first;
-      summed_last        <= pair_last;
-    end
+  logic lower_clk;
+  logic upper_clk;
+
+  gb_clock_gate u_lower_gate (
+    .clk         (clk),
+    .enable      (pair_valid & ~pair_half),
+    .test_enable (scan_en),
+    .gated_clk   (lower_clk)
+  );
+
+  gb_clock_gate u_upper_gate (
+    .clk         (clk),
+    .enable      (pair_valid & pair_half),
+    .test_enable (scan_en),
+    .gated_clk   (upper_clk)
+  );
+
+  always_ff @(posedge lower_clk) begin
+    partial[0] <= sum_even;
+    partial[1] <= sum_odd;
+  end
+
+  always_ff @(posedge upper_clk) begin
+    partial[2]         <= sum_even;
+    partial[3]         <= sum_odd;
+    summed_second      <= pair_second;
+    summed_frame_first <= pair_frame_first;
+    summed_last        <= pair_last;
   end
 
   // HORIZONTAL PAIR
@@ -196,20 +222,40 @@
   // Pixels of an aborted frame still drain from the pipeline and are dropped here.
   assign b4_valid = pixel_valid & ~flush;
 
-  always_ff @(posedge acc_clk) begin
+  logic output_clk;
+  logic pending_clk;
+
+  gb_clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (emit | pending_valid),
+    .test_enable (scan_en),
+    .gated_clk   (output_clk)
+  );
+
+  gb_clock_gate u_pending_gate (
+    .clk         (clk),
+    .enable      (emit),
+    .test_enable (scan_en),
+    .gated_clk   (pending_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     if (emit) begin
-      b4_data       <= pixel_even;
-      b4_sof        <= summed_frame_first;
-      b4_eol        <= 1'b0;
-      pending_pixel <= pixel_odd;
-      pending_last  <= summed_last;
-    end else if (pending_valid) begin
-      b4_data       <= pending_pixel;
-      b4_sof        <= 1'b0;
-      b4_eol        <= pending_last;
+      b4_data <= pixel_even;
+      b4_sof  <= summed_frame_first;
+      b4_eol  <= 1'b0;
+    end else begin
+      b4_data <= pending_pixel;
+      b4_sof  <= 1'b0;
+      b4_eol  <= pending_last;
     end
   end
 
+  always_ff @(posedge pending_clk) begin
+    pending_pixel <= pixel_odd;
+    pending_last  <= summed_last;
+  end
+
   // CHECKS
   a_read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) !((read_access != '0) && (write_access != '0)));
   a_one_pixel_a_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(emit && pending_valid));
diff -ruN a/rtl/gb_bin2.sv b/rtl/gb_bin2.sv
--- a/rtl/gb_bin2.sv	2026-12-26 21:26:58.411460693 +0000
+++ b/rtl/gb_bin2.sv	2026-12-26 21:27:30.753791119 +0000
@@ -139,13 +139,15 @@
 
   for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
     gb_lane u_lane (
-      .clk     (lanes_clk),
-      .rst_n   (rst_n),
-      .start   (lane_start[lane]),
-      .taps    (lane_taps[lane]),
-      .weights (lane_weights[lane]),
-      .valid   (lane_valid[lane]),
-      .pixel   (lane_pixel[lane])
+      .clk      (lanes_clk),
+      .free_clk (clk),
+      .rst_n    (rst_n),
+      .scan_en  (scan_en),
+      .start    (lane_start[lane]),
+      .taps     (lane_taps[lane]),
+      .weights  (lane_weights[lane]),
+      .valid    (lane_valid[lane]),
+      .pixel    (lane_pixel[lane])
     );
   end
 
@@ -182,13 +184,30 @@
     end
   end
 
-  always_ff @(posedge lanes_clk) begin
-    if (accept) begin
-      stage1_tags <= job_tags;
-    end
-    if (stage1_valid) begin
-      stage2_tags <= stage1_tags;
-    end
+  // TAG STAGE GATES
+  logic stage1_clk;
+  logic stage2_clk;
+
+  gb_clock_gate u_stage1_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gated_clk   (stage1_clk)
+  );
+
+  gb_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (stage1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage2_clk)
+  );
+
+  always_ff @(posedge stage1_clk) begin
+    stage1_tags <= job_tags;
+  end
+
+  always_ff @(posedge stage2_clk) begin
+    stage2_tags <= stage1_tags;
   end
 
   // OUTPUTS
diff -ruN a/rtl/gb_ingress.sv b/rtl/gb_ingress.sv
--- a/rtl/gb_ingress.sv	2026-12-26 21:26:58.411633397 +0000
+++ b/rtl/gb_ingress.sv	2026-12-26 21:37:08.806763458 +0000
@@ -2,6 +2,7 @@
 module gb_ingress (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 scan_en,
 
   // PIXEL INPUT
   input  logic                 px_valid,
@@ -214,13 +215,29 @@
   // A frame takes the configuration of its sof beat's acceptance, which for a parked beat can lie a row of padding back.
   assign start_cfg = beat_replayed ? parked_cfg : cfg;
 
-  always_ff @(posedge clk) begin
-    if ((midrow & pin_beat) | take_skid) begin
-      parked_cfg <= cfg;
-    end
+  logic parked_clk;
+  logic frame_clk;
+
+  gb_clock_gate u_parked_gate (
+    .clk         (clk),
+    .enable      ((midrow & pin_beat) | take_skid),
+    .test_enable (scan_en),
+    .gated_clk   (parked_clk)
+  );
+
+  // Open in reset too, for the asynchronous reset in two-state simulation.
+  gb_clock_gate u_frame_gate (
+    .clk         (clk),
+    .enable      (start & ~flush | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (frame_clk)
+  );
+
+  always_ff @(posedge parked_clk) begin
+    parked_cfg <= cfg;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_fullres_en <= 1'b0;
       frame_bin2_en    <= 1'b0;
@@ -229,7 +246,7 @@
       frame_offset_x   <= '0;
       frame_offset_y   <= '0;
       last_column      <= '0;
-    end else if (start & ~flush) begin
+    end else begin
       frame_fullres_en <= start_cfg.fullres_en;
       frame_bin2_en    <= start_cfg.bin2_en;
       frame_bin4_en    <= start_cfg.bin4_en;
@@ -249,11 +266,26 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (midrow) begin
-      restart_data <= column[0] ? data_high : data_low;
-      restart_eol  <= beat_eol;
-    end
+  logic restart_clk;
+  logic skid_clk;
+
+  gb_clock_gate u_restart_gate (
+    .clk         (clk),
+    .enable      (midrow),
+    .test_enable (scan_en),
+    .gated_clk   (restart_clk)
+  );
+
+  gb_clock_gate u_skid_gate (
+    .clk         (clk),
+    .enable      (take_skid),
+    .test_enable (scan_en),
+    .gated_clk   (skid_clk)
+  );
+
+  always_ff @(posedge restart_clk) begin
+    restart_data <= column[0] ? data_high : data_low;
+    restart_eol  <= beat_eol;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -266,12 +298,10 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (take_skid) begin
-      skid_data <= px_data;
-      skid_sof  <= px_sof;
-      skid_eol  <= px_eol;
-    end
+  always_ff @(posedge skid_clk) begin
+    skid_data <= px_data;
+    skid_sof  <= px_sof;
+    skid_eol  <= px_eol;
   end
 
   // EVENTS
diff -ruN a/rtl/gb_lane.sv b/rtl/gb_lane.sv
--- a/rtl/gb_lane.sv	2026-12-26 21:26:58.411695012 +0000
+++ b/rtl/gb_lane.sv	2026-12-26 21:27:30.904528952 +0000
@@ -1,7 +1,9 @@
 // One 2x2 binning lane: four weighted taps, rounding and saturation.
 module gb_lane (
   input  logic             clk,
+  input  logic             free_clk,        // ahead of the unit's gate, for the lane's own gates
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             start,
   input  logic [3:0][11:0] taps,
   input  logic [3:0][4:0]  weights,
@@ -12,6 +14,25 @@
   logic [3:0][16:0] products;
   logic             products_valid;
   logic [14:0]      rounded;
+  logic             products_clk;
+  logic             pixel_clk;
+
+  // CLOCK GATES
+  // Both gates sit on the free clock, since their enables imply the unit's own gate and a gate
+  // behind a gate would lengthen the tree.
+  gb_clock_gate u_products_gate (
+    .clk         (free_clk),
+    .enable      (start),
+    .test_enable (scan_en),
+    .gated_clk   (products_clk)
+  );
+
+  gb_clock_gate u_pixel_gate (
+    .clk         (free_clk),
+    .enable      (products_valid),
+    .test_enable (scan_en),
+    .gated_clk   (pixel_clk)
+  );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -24,11 +45,9 @@
   end
 
   // MULTIPLY
-  always_ff @(posedge clk) begin
-    if (start) begin
-      for (int tap = 0; tap < 4; tap++) begin
-        products[tap] <= taps[tap] * weights[tap];
-      end
+  always_ff @(posedge products_clk) begin
+    for (int tap = 0; tap < 4; tap++) begin
+      products[tap] <= taps[tap] * weights[tap];
     end
   end
 
@@ -36,10 +55,8 @@
   // Weights that do not add up to 16 can carry the sum to 19 bits.
   assign rounded = 15'((19'(products[0]) + 19'(products[1]) + 19'(products[2]) + 19'(products[3]) + 19'd8) >> 4);
 
-  always_ff @(posedge clk) begin
-    if (products_valid) begin
-      pixel <= (rounded[14:12] != '0) ? 12'hfff : rounded[11:0];
-    end
+  always_ff @(posedge pixel_clk) begin
+    pixel <= (rounded[14:12] != '0) ? 12'hfff : rounded[11:0];
   end
 
 endmodule
diff -ruN a/rtl/gb_linebuf.sv b/rtl/gb_linebuf.sv
--- a/rtl/gb_linebuf.sv	2026-12-26 21:26:58.411743513 +0000
+++ b/rtl/gb_linebuf.sv	2026-12-26 23:03:28.825813483 +0000
@@ -43,8 +43,8 @@
   logic [3:0]  wen_q;
   logic [3:0]  ren_q;
   logic [3:0]  capture_q;
-  logic [7:0]  addr_q [4];
-  logic [95:0] din_q [4];
+  logic [3:0][7:0]  addr_q;                    // packed, since each slot loads on a clock of its own
+  logic [3:0][95:0] din_q;
   logic [95:0] dout_q [4];
   logic [3:0]  slot_clk;
 
@@ -107,18 +107,31 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (read_access[s] | write_access[s]) begin
-        wen_q[s]  <= write_access[s];
-        ren_q[s]  <= read_access[s];
-        addr_q[s] <= word;
-      end
+    logic access_clk;
+    logic write_clk;
+
+    gb_clock_gate u_access_gate (
+      .clk         (clk),
+      .enable      (read_access[s] | write_access[s]),
+      .test_enable (scan_en),
+      .gated_clk   (access_clk)
+    );
+
+    gb_clock_gate u_write_gate (
+      .clk         (clk),
+      .enable      (write_access[s]),
+      .test_enable (scan_en),
+      .gated_clk   (write_clk)
+    );
+
+    always_ff @(posedge access_clk) begin
+      wen_q[s]  <= write_access[s];
+      ren_q[s]  <= read_access[s];
+      addr_q[s] <= word;
     end
 
-    always_ff @(posedge clk) begin
-      if (write_access[s]) begin
-        din_q[s] <= word_data;
-      end
+    always_ff @(posedge write_clk) begin
+      din_q[s] <= word_data;
     end
 
     gb_clock_gate u_clock_gate (
@@ -160,6 +173,7 @@
     gb_mbist_collar #(.WIDTH(48)) u_collar (
       .clk             (clk),
       .rst_n           (rst_n),
+      .scan_en         (scan_en),
       .bist            (bist),
       .dout_q          (dout),
       .macro_bist_en   (bist_en),
@@ -186,27 +200,40 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (word_valid) begin
-      stage1_slot        <= slot;
-      stage1_top         <= top_of_frame;
-      stage1_word        <= word;
-      stage1_last        <= word_eol;
-      stage1_row_phase   <= row_phase;
-      stage1_first_block <= first_block;
-    end
-  end
+  logic stage1_clk;
+  logic stage2_clk;
 
-  always_ff @(posedge clk) begin
-    if (stage1_valid) begin
-      stage2_slot        <= stage1_slot;
-      stage2_top         <= stage1_top;
-      column_word        <= stage1_word;
-      column_first       <= stage1_word == '0;
-      column_last        <= stage1_last;
-      column_row_phase   <= stage1_row_phase;
-      column_first_block <= stage1_first_block;
-    end
+  gb_clock_gate u_stage1_gate (
+    .clk         (clk),
+    .enable      (word_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage1_clk)
+  );
+
+  gb_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (stage1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage2_clk)
+  );
+
+  always_ff @(posedge stage1_clk) begin
+    stage1_slot        <= slot;
+    stage1_top         <= top_of_frame;
+    stage1_word        <= word;
+    stage1_last        <= word_eol;
+    stage1_row_phase   <= row_phase;
+    stage1_first_block <= first_block;
+  end
+
+  always_ff @(posedge stage2_clk) begin
+    stage2_slot        <= stage1_slot;
+    stage2_top         <= stage1_top;
+    column_word        <= stage1_word;
+    column_first       <= stage1_word == '0;
+    column_last        <= stage1_last;
+    column_row_phase   <= stage1_row_phase;
+    column_first_block <= stage1_first_block;
   end
 
   // COLUMN OUTPUT
diff -ruN a/rtl/gb_mbist.sv b/rtl/gb_mbist.sv
--- a/rtl/gb_mbist.sv	2026-12-26 21:26:58.411795771 +0000
+++ b/rtl/gb_mbist.sv	2026-12-26 21:37:08.807580861 +0000
@@ -2,6 +2,7 @@
 module gb_mbist (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             mbist_en,       // asynchronous pin
   output gb_pkg::gb_bist_t bist,
   output logic             bist_active,    // input stopped, frame aborted
@@ -139,8 +140,22 @@
     end
   end
 
+  // MARCH CLOCK
+  // The March logic and the bus run from the synchronized request until the exit sequence ends,
+  // which leaves every one of them at its idle value. The synchronizer, the sequencer, the A_BIST_EN
+  // flop and the results stay on the free clock, since they start and end the gate. The gates
+  // open in reset too, for the asynchronous reset in two-state simulation.
+  logic march_clk;
+
+  gb_clock_gate u_march_gate (
+    .clk         (clk),
+    .enable      (enable | bist_active | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (march_clk)
+  );
+
   // ADDRESS AND ELEMENT COUNTERS
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge march_clk or negedge rst_n) begin
     if (!rst_n) begin
       checkerboard <= 1'b0;
       element      <= '0;
@@ -174,7 +189,23 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist <= '0;
+      bist.en <= 1'b0;
+    end else if ((state == ENTER) && (timer == ENTER_EN_RISE)) begin
+      bist.en <= 1'b1;
+    end else if ((state == EXIT) && (timer == EXIT_EN_FALL)) begin
+      bist.en <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge march_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist.men     <= 1'b0;
+      bist.wen     <= 1'b0;
+      bist.ren     <= 1'b0;
+      bist.addr    <= '0;
+      bist.pattern <= '0;
+      bist.clear   <= 1'b0;
+      bist.hold    <= 1'b0;
     end else begin
       bist.men     <= access;
       bist.wen     <= access & write;
@@ -183,12 +214,6 @@
       bist.pattern <= {value, checkerboard};
       bist.clear   <= (state == IDLE) & enable;
 
-      if ((state == ENTER) && (timer == ENTER_EN_RISE)) begin
-        bist.en <= 1'b1;
-      end else if ((state == EXIT) && (timer == EXIT_EN_FALL)) begin
-        bist.en <= 1'b0;
-      end
-
       if ((state == IDLE) && enable) begin
         bist.hold <= 1'b1;
       end else if ((state == EXIT) && (timer == EXIT_HOLD_FALL)) begin
@@ -215,11 +240,17 @@
   // RESULTS
   // The fail flags settle eight cycles before mbist_done rises and clear eight cycles after it falls,
   // so a register read that shows BIST_DONE high never pairs it with a stale fail bit.
+  logic fail_clear;
+  logic fail_load;
+  logic fail_map_clk;
+
+  assign fail_clear = (state == ENTER) && (timer == ENTER_END);
+  assign fail_load  = (state == DRAIN) && enable && (timer == DRAIN_CAPTURE);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mbist_done <= 1'b0;
       mbist_fail <= 1'b0;
-      fail_map   <= '0;
     end else begin
       if ((state == IDLE) && enable) begin
         mbist_done <= 1'b0;
@@ -227,14 +258,27 @@
         mbist_done <= 1'b1;
       end
 
-      if ((state == ENTER) && (timer == ENTER_END)) begin
+      if (fail_clear) begin
         mbist_fail <= 1'b0;
-        fail_map   <= '0;
-      end else if ((state == DRAIN) && enable && (timer == DRAIN_CAPTURE)) begin
+      end else if (fail_load) begin
         mbist_fail <= |macro_fail;
-        fail_map   <= macro_fail;
       end
     end
   end
 
+  gb_clock_gate u_fail_map_gate (
+    .clk         (clk),
+    .enable      (fail_clear | fail_load | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (fail_map_clk)
+  );
+
+  always_ff @(posedge fail_map_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail_map <= '0;
+    end else begin
+      fail_map <= fail_clear ? '0 : macro_fail;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/gb_mbist_collar.sv b/rtl/gb_mbist_collar.sv
--- a/rtl/gb_mbist_collar.sv	2026-12-26 21:26:58.411845023 +0000
+++ b/rtl/gb_mbist_collar.sv	2026-12-26 21:37:08.807921329 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  gb_pkg::gb_bist_t bist,
   input  logic [WIDTH-1:0] dout_q,         // wrapper's capture register
   output logic             macro_bist_en,
@@ -22,15 +23,34 @@
     background[1] = pattern[1] ^ (pattern[0] & !parity);
   endfunction
 
+  // COLLAR CLOCK
+  // The bus holds hold or clear from the request until the exit sequence has settled every collar
+  // register to its idle value. A_BIST_EN keeps the free clock. The gate opens in reset too, for
+  // the asynchronous reset in two-state simulation.
+  logic collar_clk;
+
+  gb_clock_gate u_collar_gate (
+    .clk         (clk),
+    .enable      (bist.hold | bist.clear | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (collar_clk)
+  );
+
   // PIN REGISTERS
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      macro_bist_en  <= 1'b0;
+      macro_bist_en <= 1'b0;
+    end else begin
+      macro_bist_en <= bist.en;
+    end
+  end
+
+  always_ff @(posedge collar_clk or negedge rst_n) begin
+    if (!rst_n) begin
       macro_bist_men <= 1'b0;
       macro_bist_wen <= 1'b0;
       macro_bist_ren <= 1'b0;
     end else begin
-      macro_bist_en  <= bist.en;
       macro_bist_men <= bist.men;
       macro_bist_wen <= bist.wen;
       macro_bist_ren <= bist.ren;
@@ -39,7 +59,7 @@
 
   logic [1:0] din_bits;   // odd, even
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge collar_clk) begin
     macro_bist_addr <= bist.addr;
     din_bits        <= background(bist.pattern, bist.addr[0]);
   end
@@ -61,7 +81,7 @@
 
   assign pin_read = macro_bist_en & macro_bist_men & macro_bist_ren & ~macro_bist_wen;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge collar_clk or negedge rst_n) begin
     if (!rst_n) begin
       access_read  <= 1'b0;
       compare_read <= 1'b0;
@@ -71,7 +91,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge collar_clk) begin
     pin_pattern     <= bist.pattern;
     access_pattern  <= pin_pattern;
     access_parity   <= macro_bist_addr[0];
@@ -82,7 +102,7 @@
   assign mismatch = |(dout_q ^ {(WIDTH / 2){background(compare_pattern, compare_parity)}});
 
   // STICKY FAIL
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge collar_clk or negedge rst_n) begin
     if (!rst_n) begin
       fail <= 1'b0;
     end else if (bist.clear) begin
diff -ruN a/rtl/gb_packer.sv b/rtl/gb_packer.sv
--- a/rtl/gb_packer.sv	2026-12-26 21:26:58.411889046 +0000
+++ b/rtl/gb_packer.sv	2026-12-26 21:30:16.164716787 +0000
@@ -149,10 +149,20 @@
 
   assign fifo_filled = fifo_count != 4'd0;
 
-  always_ff @(posedge full_clk) begin
-    if (fifo_push) begin
-      fifo_data[fifo_write]  <= transport_data;
-      fifo_flags[fifo_write] <= transport_flags;
+  // One gate for each entry, opened by the push that writes it.
+  for (genvar entry = 0; entry < FULL_DEPTH; entry++) begin : g_fifo_entry
+    logic entry_clk;
+
+    gb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fifo_push & (fifo_write == 3'(entry))),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      fifo_data[entry]  <= transport_data;
+      fifo_flags[entry] <= transport_flags;
     end
   end
 
@@ -194,14 +204,34 @@
 
   assign bin2_complete = b2_valid & (bin2_index == 2'd3);
 
+  logic bin2_beat_clk;
+  logic bin2_parts_clk;
+
+  gb_clock_gate u_bin2_beat_gate (
+    .clk         (clk),
+    .enable      (bin2_complete),
+    .test_enable (scan_en),
+    .gated_clk   (bin2_beat_clk)
+  );
+
+  gb_clock_gate u_bin2_parts_gate (
+    .clk         (clk),
+    .enable      (b2_valid & ~bin2_complete),
+    .test_enable (scan_en),
+    .gated_clk   (bin2_parts_clk)
+  );
+
+  always_ff @(posedge bin2_beat_clk) begin
+    bin2_beat     <= {b2_data, bin2_parts};
+    bin2_beat_sof <= bin2_first_sof;
+    bin2_beat_eol <= b2_eol;
+  end
+
+  always_ff @(posedge bin2_parts_clk) begin
+    bin2_parts <= {b2_data, bin2_parts[71:24]};
+  end
+
   always_ff @(posedge bin2_clk) begin
-    if (bin2_complete) begin
-      bin2_beat     <= {b2_data, bin2_parts};
-      bin2_beat_sof <= bin2_first_sof;
-      bin2_beat_eol <= b2_eol;
-    end else if (b2_valid) begin
-      bin2_parts <= {b2_data, bin2_parts[71:24]};
-    end
     if (bin2_index == 2'd0) begin
       bin2_first_sof <= b2_sof;
     end
@@ -219,14 +249,34 @@
 
   assign bin4_complete = b4_valid & (bin4_index == 3'd7);
 
+  logic bin4_beat_clk;
+  logic bin4_parts_clk;
+
+  gb_clock_gate u_bin4_beat_gate (
+    .clk         (clk),
+    .enable      (bin4_complete),
+    .test_enable (scan_en),
+    .gated_clk   (bin4_beat_clk)
+  );
+
+  gb_clock_gate u_bin4_parts_gate (
+    .clk         (clk),
+    .enable      (b4_valid & ~bin4_complete),
+    .test_enable (scan_en),
+    .gated_clk   (bin4_parts_clk)
+  );
+
+  always_ff @(posedge bin4_beat_clk) begin
+    bin4_beat     <= {b4_data, bin4_parts};
+    bin4_beat_sof <= bin4_first_sof;
+    bin4_beat_eol <= b4_eol;
+  end
+
+  always_ff @(posedge bin4_parts_clk) begin
+    bin4_parts <= {b4_data, bin4_parts[83:12]};
+  end
+
   always_ff @(posedge bin4_clk) begin
-    if (bin4_complete) begin
-      bin4_beat     <= {b4_data, bin4_parts};
-      bin4_beat_sof <= bin4_first_sof;
-      bin4_beat_eol <= b4_eol;
-    end else if (b4_valid) begin
-      bin4_parts <= {b4_data, bin4_parts[83:12]};
-    end
     if (bin4_index == 3'd0) begin
       bin4_first_sof <= b4_sof;
     end
@@ -387,9 +437,18 @@
 
   assign row_head = row_fifo[row_read];
 
-  always_ff @(posedge clk) begin
-    if (row_push) begin
-      row_fifo[row_write] <= row_in;
+  for (genvar entry = 0; entry < ROW_DEPTH; entry++) begin : g_row_entry
+    logic entry_clk;
+
+    gb_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (row_push & (row_write == 3'(entry))),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      row_fifo[entry] <= row_in;
     end
   end
 
@@ -468,15 +527,35 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic stg_addr_clk;
+  logic stg_din_clk;
+
+  gb_clock_gate u_stg_addr_gate (
+    .clk         (clk),
+    .enable      (write_go | read_go),
+    .test_enable (scan_en),
+    .gated_clk   (stg_addr_clk)
+  );
+
+  gb_clock_gate u_stg_din_gate (
+    .clk         (clk),
+    .enable      (write_go),
+    .test_enable (scan_en),
+    .gated_clk   (stg_din_clk)
+  );
+
+  always_ff @(posedge stg_addr_clk) begin
     if (write_go) begin
       stg_addr <= write_plane4 ? bin4_write : bin2_write;
-      stg_din  <= write_plane4 ? bin4_beat : bin2_beat;
-    end else if (read_go) begin
+    end else begin
       stg_addr <= row_plane4 ? bin4_read : bin2_read;
     end
   end
 
+  always_ff @(posedge stg_din_clk) begin
+    stg_din <= write_plane4 ? bin4_beat : bin2_beat;
+  end
+
   // STAGING MACROS
   for (genvar i = 0; i < 2; i++) begin : g_stg
     logic        bist_en;
@@ -490,6 +569,7 @@
     gb_mbist_collar #(.WIDTH(48)) u_collar (
       .clk             (clk),
       .rst_n           (rst_n),
+      .scan_en         (scan_en),
       .bist            (bist),
       .dout_q          (dout_q),
       .macro_bist_en   (bist_en),
@@ -589,11 +669,21 @@
     end
   end
 
+  logic hold_clk;
+
+  gb_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (flight_access & dout_keep),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    hold_data <= stg_dout;
+    hold_tag  <= dout_tag;
+  end
+
   always_ff @(posedge clk) begin
-    if (flight_access && dout_keep) begin
-      hold_data <= stg_dout;
-      hold_tag  <= dout_tag;
-    end
     if (flight_access) begin
       dout_tag <= flight_access_tag;
     end
diff -ruN a/rtl/gb_regs.sv b/rtl/gb_regs.sv
--- a/rtl/gb_regs.sv	2026-12-26 21:26:58.412305677 +0000
+++ b/rtl/gb_regs.sv	2026-12-26 21:37:08.806202106 +0000
@@ -2,6 +2,7 @@
 module gb_regs (
   input  logic            apb_clk,
   input  logic            apb_rst_n,
+  input  logic            scan_en,
   input  logic            apb_psel,
   input  logic            apb_penable,
   input  logic            apb_pwrite,
@@ -221,17 +222,30 @@
 
   assign write = access & apb_pwrite & !error;
 
+  logic response_clk;
+
+  gb_clock_gate u_response_gate (
+    .clk         (apb_clk),
+    .enable      (access | !apb_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
+
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      respond        <= 1'b0;
+      respond <= 1'b0;
+    end else begin
+      respond <= access;
+    end
+  end
+
+  always_ff @(posedge response_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
       response_data  <= '0;
       response_error <= 1'b0;
     end else begin
-      respond <= access;
-      if (access) begin
-        response_data  <= apb_pwrite ? '0 : read_data;
-        response_error <= error;
-      end
+      response_data  <= apb_pwrite ? '0 : read_data;
+      response_error <= error;
     end
   end
 
@@ -240,13 +254,13 @@
   assign apb_pslverr = response_error;
 
   // REGISTER WRITES
+  // The weight and offset registers are gated by the write decode itself, so that a write lands at
+  // the edge that ends its access cycle. Gates of banks with an asynchronous reset also open in
+  // reset, because a two-state simulator applies that reset only at an edge of the reset or clock.
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       ctrl        <= {CFG_RESET.bin4_en, CFG_RESET.bin2_en, CFG_RESET.fullres_en};
       width_div32 <= CFG_RESET.width_div32;
-      weight      <= CFG_RESET.weight;
-      offset_x    <= CFG_RESET.offset_x;
-      offset_y    <= CFG_RESET.offset_y;
       irq_enable  <= '0;
     end else if (write) begin
       case (apb_paddr)
@@ -259,21 +273,55 @@
         ADDR_IRQ_EN: begin
           irq_enable <= apb_pwdata[3:0];
         end
-        ADDR_WEIGHT0, ADDR_WEIGHT1, ADDR_WEIGHT2, ADDR_WEIGHT3: begin
-          for (int tap = 0; tap < 4; tap++) begin
-            weight[apb_paddr[3:2]][tap] <= apb_pwdata[8 * tap +: 5];
-          end
-        end
-        ADDR_OFFSET: begin
-          offset_x <= apb_pwdata[3:0];
-          offset_y <= apb_pwdata[11:8];
-        end
         default: begin
         end
       endcase
     end
   end
 
+  for (genvar color = 0; color < 4; color++) begin : g_weight
+    logic            weight_clk;
+    logic [3:0][4:0] word;
+
+    gb_clock_gate u_gate (
+      .clk         (apb_clk),
+      .enable      (write & (apb_paddr == (ADDR_WEIGHT0 + 12'(4 * color))) | !apb_rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (weight_clk)
+    );
+
+    always_ff @(posedge weight_clk or negedge apb_rst_n) begin
+      if (!apb_rst_n) begin
+        word <= CFG_RESET.weight[color];
+      end else begin
+        for (int tap = 0; tap < 4; tap++) begin
+          word[tap] <= apb_pwdata[8 * tap +: 5];
+        end
+      end
+    end
+
+    assign weight[color] = word;
+  end
+
+  logic offset_clk;
+
+  gb_clock_gate u_offset_gate (
+    .clk         (apb_clk),
+    .enable      (write & (apb_paddr == ADDR_OFFSET) | !apb_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (offset_clk)
+  );
+
+  always_ff @(posedge offset_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      offset_x <= CFG_RESET.offset_x;
+      offset_y <= CFG_RESET.offset_y;
+    end else begin
+      offset_x <= apb_pwdata[3:0];
+      offset_y <= apb_pwdata[11:8];
+    end
+  end
+
   // COMMIT AND RELOAD
   // A pixel side without a configuration takes the snapshot from any transfer, so a COMMIT that
   // meets a reload request needs no second transfer.
@@ -283,9 +331,31 @@
   assign commit = write & (apb_paddr == ADDR_COMMIT) & (apb_pwdata[1:0] != 2'b00);
   assign reload = settled & !busy & !loaded_sync & !commit;
 
+  logic snapshot_clk;
+
+  gb_clock_gate u_snapshot_gate (
+    .clk         (apb_clk),
+    .enable      (commit & apb_pwdata[0] | !apb_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      snapshot <= CFG_RESET;
+    end else begin
+      snapshot.fullres_en  <= ctrl[0];
+      snapshot.bin2_en     <= ctrl[1];
+      snapshot.bin4_en     <= ctrl[2];
+      snapshot.width_div32 <= width_div32;
+      snapshot.weight      <= weight;
+      snapshot.offset_x    <= offset_x;
+      snapshot.offset_y    <= offset_y;
+    end
+  end
+
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-      snapshot       <= CFG_RESET;
       snapshot_apply <= 1'b0;
       snapshot_clear <= 1'b0;
       request        <= 1'b0;
@@ -301,16 +371,6 @@
       end else if (acknowledge_sync) begin
         request <= 1'b0;
       end
-
-      if (commit && apb_pwdata[0]) begin
-        snapshot.fullres_en  <= ctrl[0];
-        snapshot.bin2_en     <= ctrl[1];
-        snapshot.bin4_en     <= ctrl[2];
-        snapshot.width_div32 <= width_div32;
-        snapshot.weight      <= weight;
-        snapshot.offset_x    <= offset_x;
-        snapshot.offset_y    <= offset_y;
-      end
     end
   end
 
@@ -381,21 +441,47 @@
   end
 
   // The snapshot has been stable since the request rose, two synchronizer edges ago.
-  always_ff @(posedge pix_clk) begin
-    if (capture) begin
-      holding       <= snapshot;
-      holding_apply <= snapshot_apply;
-      holding_clear <= snapshot_clear;
-    end
+  logic holding_clk;
+
+  gb_clock_gate u_holding_gate (
+    .clk         (pix_clk),
+    .enable      (capture),
+    .test_enable (scan_en),
+    .gated_clk   (holding_clk)
+  );
+
+  always_ff @(posedge holding_clk) begin
+    holding       <= snapshot;
+    holding_apply <= snapshot_apply;
+    holding_clear <= snapshot_clear;
   end
 
   // CONFIGURATION
+  // cfg_loaded takes part in the gate's enable, so it stays on the free clock.
+  logic cfg_load;
+  logic cfg_clk;
+
+  assign cfg_load = adopt & (holding_apply | !cfg_loaded);
+
+  gb_clock_gate u_cfg_gate (
+    .clk         (pix_clk),
+    .enable      (cfg_load | !pix_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk or negedge pix_rst_n) begin
+    if (!pix_rst_n) begin
+      cfg <= CFG_RESET;
+    end else begin
+      cfg <= holding;
+    end
+  end
+
   always_ff @(posedge pix_clk or negedge pix_rst_n) begin
     if (!pix_rst_n) begin
-      cfg        <= CFG_RESET;
       cfg_loaded <= 1'b0;
-    end else if (adopt && (holding_apply || !cfg_loaded)) begin
-      cfg        <= holding;
+    end else if (cfg_load) begin
       cfg_loaded <= 1'b1;
     end
   end
@@ -424,11 +510,20 @@
   assign frame_next = frame_binary + 16'd1;
   assign frame_gray = {frame_binary[15], frame_gray_low};
 
-  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
+  logic frame_clk;
+
+  gb_clock_gate u_frame_gate (
+    .clk         (pix_clk),
+    .enable      (frame_start | !pix_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (frame_clk)
+  );
+
+  always_ff @(posedge frame_clk or negedge pix_rst_n) begin
     if (!pix_rst_n) begin
       frame_binary   <= '0;
       frame_gray_low <= '0;
-    end else if (frame_start) begin
+    end else begin
       frame_binary   <= frame_next;
       frame_gray_low <= frame_next[15:1] ^ frame_next[14:0];
     end
diff -ruN a/rtl/gb_window.sv b/rtl/gb_window.sv
--- a/rtl/gb_window.sv	2026-12-26 21:26:58.412233041 +0000
+++ b/rtl/gb_window.sv	2026-12-26 21:37:08.807172014 +0000
@@ -2,6 +2,7 @@
 module gb_window (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
   input  logic                  bist_active,
   input  logic                  bist_clear,
   input  logic [3:0][3:0][4:0]  frame_weight,
@@ -69,14 +70,26 @@
   // Settings are taken with the frame's first column, so the previous frame's tail keeps its own.
   assign frame_first = column_first_block & (column_row_phase == 3'd2) & (column_word == '0);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic settings_clk;
+  logic window_clk;
+  logic job_clk;
+
+  // Open in reset too, for the asynchronous reset in two-state simulation.
+  gb_clock_gate u_settings_gate (
+    .clk         (clk),
+    .enable      (column_valid & frame_first | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk or negedge rst_n) begin
     if (!rst_n) begin
       weight   <= '0;
       offset_x <= '0;
       offset_y <= '0;
       bin2_en  <= 1'b0;
       bin4_en  <= 1'b0;
-    end else if (column_valid & frame_first) begin
+    end else begin
       weight   <= frame_weight;
       offset_x <= frame_offset_x;
       offset_y <= frame_offset_y;
@@ -91,18 +104,23 @@
   assign incoming[1] = row_above;
   assign incoming[2] = row_top;
 
-  always_ff @(posedge clk) begin
-    if (column_valid) begin
-      for (int row = 0; row < ROWS; row++) begin
-        pixels[row][9:2] <= incoming[row];
-        pixels[row][1:0] <= column_first ? incoming[row][1:0] : pixels[row][9:8];
-      end
-      word        <= column_word;
-      last        <= column_last;
-      phase       <= column_row_phase[0];
-      second      <= column_row_phase[2];
-      first_block <= column_first_block;
-    end
+  gb_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (column_valid),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    for (int row = 0; row < ROWS; row++) begin
+      pixels[row][9:2] <= incoming[row];
+      pixels[row][1:0] <= column_first ? incoming[row][1:0] : pixels[row][9:8];
+    end
+    word        <= column_word;
+    last        <= column_last;
+    phase       <= column_row_phase[0];
+    second      <= column_row_phase[2];
+    first_block <= column_first_block;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -144,20 +162,25 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (first_half | second_half) begin
-      job_taps        <= taps;
-      job_weights[0]  <= weight[{phase, 1'b0}];
-      job_weights[1]  <= weight[{phase, 1'b1}];
-      job_bin2        <= bin2_en;
-      job_bin4        <= bin4_en;
-      job_phase       <= phase;
-      job_second      <= second;
-      job_half        <= second_half;
-      job_word        <= word;
-      job_frame_first <= first_block & ~phase & (word == '0);
-      job_last        <= last & second_half;
-    end
+  gb_clock_gate u_job_gate (
+    .clk         (clk),
+    .enable      (first_half | second_half),
+    .test_enable (scan_en),
+    .gated_clk   (job_clk)
+  );
+
+  always_ff @(posedge job_clk) begin
+    job_taps        <= taps;
+    job_weights[0]  <= weight[{phase, 1'b0}];
+    job_weights[1]  <= weight[{phase, 1'b1}];
+    job_bin2        <= bin2_en;
+    job_bin4        <= bin4_en;
+    job_phase       <= phase;
+    job_second      <= second;
+    job_half        <= second_half;
+    job_word        <= word;
+    job_frame_first <= first_block & ~phase & (word == '0);
+    job_last        <= last & second_half;
   end
 
   // READ OF THE 4x4 PARTIAL SUMS
