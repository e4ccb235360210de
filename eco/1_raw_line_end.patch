ECO 1 RTL: commit a raw line's last packet at the line end, and mark a frame cut after it

diff -ruN a/rtl/elblag_vtx.sv b/rtl/elblag_vtx.sv
--- a/rtl/elblag_vtx.sv
+++ b/rtl/elblag_vtx.sv
@@ -416,6 +416,7 @@
     logic [3:0] raw_stamp;
     pbcommit_t raw_commit;
     pbcommit_t cod_commit;
+    logic raw_cut_mark;
     logic raw_overflow;
     logic cod_overflow;
 
@@ -433,6 +434,7 @@
       .raw_wr1(raw_wr1),
       .raw_stamp(raw_stamp),
       .commit(raw_commit),
+      .cut_mark(raw_cut_mark),
       .overflow(raw_overflow),
       .idle(pgroup_idle)
     );
@@ -473,6 +475,7 @@
       .cod_take(cod_take),
       .raw_commit(raw_commit),
       .cod_commit(cod_commit),
+      .raw_cut_mark(raw_cut_mark),
       .head(head[s]),
       .head_take(head_take[s]),
       .chain_in_valid(chain_valid[s]),
diff -ruN a/rtl/vtx_packet_buffer.sv b/rtl/vtx_packet_buffer.sv
--- a/rtl/vtx_packet_buffer.sv
+++ b/rtl/vtx_packet_buffer.sv
@@ -23,6 +23,7 @@
   // completed packets
   input  pbcommit_t raw_commit,
   input  pbcommit_t cod_commit,
+  input  logic raw_cut_mark,
 
   // oldest completed packet, taken by the shaper
   output pbcommit_t head,
@@ -127,7 +128,7 @@
       queue_in.slot = raw_commit.slot;
       queue_in.bytes = raw_commit.bytes;
       queue_in.first = raw_commit.first;
-      queue_in.last = raw_commit.last;
+      queue_in.last = raw_commit.last || raw_cut_mark;
       queue_in.parity = raw_commit.parity;
     end else begin
       queue_in.slot = cod_commit.slot;
@@ -158,13 +159,42 @@
     end
   end
 
+  // Mark the newest queued packet of a raw frame cut after it
+  // The mark is kept beside the queue, so that its entries change only at a
+  // push. The shaper reads the marker when it picks the packet, so a mark that
+  // comes later is not sent.
+  logic [2:0] last_written;
+  logic mark_valid;
+  logic [2:0] mark_entry;
+  logic mark_newest;
+  logic mark_at_head;
+
+  assign mark_newest = raw_cut_mark && !raw_commit.valid && (queue_write != queue_read);
+  assign mark_at_head = mark_valid && (mark_entry == queue_read[2:0]);
+
+  always_ff @(posedge clk) begin
+    if (queue_push) begin
+      last_written <= queue_write[2:0];
+    end
+    if (mark_newest) begin
+      mark_entry <= last_written;
+    end
+    if (rst) begin
+      mark_valid <= 1'b0;
+    end else if (mark_newest) begin
+      mark_valid <= 1'b1;
+    end else if (head_take && mark_at_head) begin
+      mark_valid <= 1'b0;
+    end
+  end
+
   // Offer the head only while the read side can take it
   always_comb begin
     head.valid = (queue_write != queue_read) && !read_open;
     head.slot = queue[queue_read[2:0]].slot;
     head.bytes = queue[queue_read[2:0]].bytes;
     head.first = queue[queue_read[2:0]].first;
-    head.last = queue[queue_read[2:0]].last;
+    head.last = queue[queue_read[2:0]].last || mark_at_head;
     head.parity = queue[queue_read[2:0]].parity;
   end
 
diff -ruN a/rtl/vtx_pgroup_packer.sv b/rtl/vtx_pgroup_packer.sv
--- a/rtl/vtx_pgroup_packer.sv
+++ b/rtl/vtx_pgroup_packer.sv
@@ -23,6 +23,7 @@
   output pbwr_t raw_wr1,
   output logic [3:0] raw_stamp,
   output pbcommit_t commit,
+  output logic cut_mark,
 
   output logic overflow,
   output logic idle
@@ -65,7 +66,9 @@
   pbcommit_t commit_stage1;
   pbcommit_t commit_stage2;
   logic held_release;
+  logic held_line_end;
   logic cut_marker;
+  logic late_cut;
 
   // Settings of both banks, copied beside the packer
   logic [1:0] bank_raw;
@@ -370,23 +373,35 @@
     end
   end
 
-  // Hold a packet that closed before the frame's last beat until the next
-  // bus word. A beat of the frame releases it as it is, and an abort token
-  // releases it with the marker, because a cut at a packet boundary leaves
-  // no open packet to carry it.
-  assign held_release = commit_stage1.valid && (commit_stage1.last || beat_valid);
+  // Hold a packet that closed inside a line until the next bus word. A beat
+  // of the frame releases it as it is, and an abort token releases it with
+  // the marker, because a cut at a packet boundary leaves no open packet to
+  // carry it. A packet that closed with its line goes at once, so that a
+  // pause of the source after the line does not delay it.
+  assign held_release = commit_stage1.valid && (commit_stage1.last || beat_valid || held_line_end);
   assign cut_marker = is_abort && (beat_parity == commit_stage1.parity);
 
+  // Mark the frame's newest packet when a cut finds no packet open or held.
+  // That is the line's last packet, already past the hold: in the second
+  // commit stage it is marked here, further on by the packet buffer. An
+  // active frame of the token's parity is a raw frame, so the mode is not
+  // read again.
+  assign late_cut = is_abort && frame_active && !dropping && !packet_open
+                    && !commit_stage1.valid && (beat_parity == packet_parity);
+  assign cut_mark = late_cut && !commit_stage2.valid;
+
   // Commit after the SRAM write (edge 6)
   always_ff @(posedge clk) begin
     if (commit_next.valid || held_release) begin
       commit_stage1 <= commit_next;
+      held_line_end <= beat_eol;
     end
     commit_stage2 <= commit_stage1;
     commit_stage2.valid <= held_release;
     commit_stage2.last <= commit_stage1.last || cut_marker;
     commit_stage2.bytes <= commit_stage1.bytes + 11'd8;
     commit <= commit_stage2;
+    commit.last <= commit_stage2.last || late_cut;
     if (rst) begin
       commit_stage1.valid <= 1'b0;
       commit_stage2.valid <= 1'b0;
