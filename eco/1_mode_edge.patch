--- a/rtl/elblag_vtx.sv
+++ b/rtl/elblag_vtx.sv
@@ -570,7 +570,6 @@
     .rst(rst_shaper),
     .ptp_time(ptp_time),
     .cfg_bank(cfg_shaper),
-    .mode_written(mode_written),
     .head(head),
     .head_take(head_take),
     .frame_valid(frame_valid),
--- a/rtl/vtx_ingest.sv
+++ b/rtl/vtx_ingest.sv
@@ -139,7 +139,9 @@
     in_data <= vid_tdata;
     in_user <= vid_tuser;
     in_stamp <= stamp;
-    shadow_live <= (regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED);
+    // Drop a start of frame taken in the cycle in which a MODE write lands,
+    // because tready let it in before the drain could be seen to be needed
+    shadow_live <= ((regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED)) && !mode_written;
     shadow_one_beat <= (regs_cfg.width[12:1] == 12'd1);
     shadow_two_beats <= (regs_cfg.width[12:1] == 12'd2);
     shadow_one_line <= (regs_cfg.height == 13'd1);
@@ -305,7 +307,7 @@
   // pick one of the three, so that their late arrival skips the deep part.
   assign live_mode = (regs_cfg.mode == MODE_RAW) || (regs_cfg.mode == MODE_CODED);
   assign start_if_sof = live_mode && !(in_frame_next && restart_next);
-  assign pins_start = vid_tuser[0] && start_if_sof;
+  assign pins_start = vid_tuser[0] && start_if_sof && !mode_written;
 
   // Hold tready low while a mode change waits for the old frame to drain.
   // The wait starts after the last beat of a frame, so the start-of-frame
--- a/rtl/vtx_shaper.sv
+++ b/rtl/vtx_shaper.sv
@@ -8,11 +8,10 @@
 
   input  logic [79:0] ptp_time,
 
-  // frame settings and mode writes
+  // frame settings
   /* verilator lint_off UNUSEDSIGNAL */
   input  frame_cfg_t cfg_bank [4][2],
   /* verilator lint_on UNUSEDSIGNAL */
-  input  logic [3:0] mode_written,
 
   // oldest completed packet of each stream
   /* verilator lint_off UNUSEDSIGNAL */
@@ -185,7 +184,10 @@
         default: state <= SEQ_IDLE;
       endcase
       due_ready <= (due_ready | due_set) & ~head_take;
-      restart_pending <= (restart_pending & ~restart_used) | mode_written;
+      // Restart the numbering after reset, and otherwise at a frame that
+      // carries its restart bit, never at the MODE write itself. A frame
+      // taken before the write may reach the shaper after it.
+      restart_pending <= restart_pending & ~restart_used;
     end
   end
 
--- a/tb/sweep/read_side_tb.sv
+++ b/tb/sweep/read_side_tb.sv
@@ -144,7 +144,6 @@
     .rst(rst),
     .ptp_time(ptp_time),
     .cfg_bank(cfg_shaper),
-    .mode_written(4'd0),
     .head(head),
     .head_take(head_take),
     .frame_valid(frame_valid),
