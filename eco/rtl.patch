--- a/rtl/oxb_ring.sv
+++ b/rtl/oxb_ring.sv
@@ -6,8 +6,10 @@
 // packet, and a local packet writes a shadow register, flips the commit
 // request toggle or is answered by a reply in its place. Replies pass
 // unchanged. Local writes, commits and reads wait at the head while a commit
-// is unacknowledged, and commits and reads also wait until the core reports
-// ready.
+// is unacknowledged. A read for a core that is not ready is answered at once
+// and a commit for it is dropped, and the reply header's low bit tells the
+// sequencer whether a commit has been accepted since the core was last seen
+// not ready.
 module oxb_ring
   import oxb_pkg::*;
 (
@@ -92,14 +94,7 @@
   assign unacked = (req_q ^ ack_seen) && core_ready_seen;
   assign out_free = !out_valid_q || ring_out_ready;
 
-  always_comb begin
-    allowed = 1'b1;
-    if (at_header && to_local) begin
-      if (head_op == OP_WRITE) allowed = !unacked;
-      if (head_op == OP_COMMIT) allowed = !unacked && core_ready_seen;
-      if (head_op == OP_READ) allowed = !unacked && core_ready_seen;
-    end
-  end
+  assign allowed = !(at_header && to_local) || !unacked;
 
   // A local read leaves as its reply, byte for byte.
   assign forward = !to_local;
@@ -144,20 +139,15 @@
 
   // A commit that goes on in this cycle counts as unacknowledged already, since the request
   // toggle flips only at the next edge and the header behind it must not let another byte in.
+  // A commit that finds the core not ready is consumed without flipping the toggle.
   logic commit;
   logic pending;
 
-  assign commit = pop && at_header && to_local && head_op == OP_COMMIT;
+  assign commit = pop && at_header && to_local && head_op == OP_COMMIT && core_ready_seen;
   assign pending = unacked || commit;
 
-  always_comb begin
-    held_next = 1'b0;
-    if (head_next_valid && header_next && head_next[5:0] == 6'd0) begin
-      if (head_next[7:6] == OP_WRITE) held_next = pending;
-      if (head_next[7:6] == OP_COMMIT) held_next = pending || !core_ready_seen;
-      if (head_next[7:6] == OP_READ) held_next = pending || !core_ready_seen;
-    end
-  end
+  assign held_next = head_next_valid && header_next && head_next[5:0] == 6'd0 &&
+      head_next[7:6] != OP_REPLY && pending;
 
   always_ff @(posedge ring_clk) begin
     if (!port_rst_n) in_ready_q <= 1'b0;
@@ -229,6 +219,27 @@
     endcase
   end
 
+  // Commit record for the reply header: set by a commit accepted with the core ready, cleared
+  // while the ring sees the core not ready. Every ring reset clears the core-ready
+  // synchronizer and so loads it, which is why it has no reset of its own. The header also
+  // looks at the synchronizer itself, since the record clears only at the next edge.
+  logic kept_load;
+  logic kept_clk;
+  logic commit_kept_q;
+
+  assign kept_load = commit || !core_ready_seen;
+
+  oxb_clock_gate u_kept_gate (
+    .clk        (ring_clk),
+    .enable     (kept_load),
+    .test_enable(scan_en),
+    .gated_clk  (kept_clk)
+  );
+
+  always_ff @(posedge kept_clk) begin
+    commit_kept_q <= core_ready_seen;
+  end
+
   // output register
   logic       out_load;
   logic [7:0] out_next;
@@ -236,7 +247,7 @@
   assign out_load = pop && (forward || answer);
 
   always_comb begin
-    if (answer) out_next = at_header ? REPLY_HEADER : read_data;
+    if (answer) out_next = at_header ? {REPLY_HEADER[7:1], !(commit_kept_q && core_ready_seen)} : read_data;
     else if (at_header && head_op != OP_REPLY) out_next = {head_op, head_hop - 6'd1};
     else out_next = head_q;
   end
