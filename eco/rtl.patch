--- a/rtl/oxb_ring.sv
+++ b/rtl/oxb_ring.sv
@@ -3,9 +3,11 @@
 // Bytes enter a two-entry buffer, so that ring_in_ready comes from a
 // register, and are decoded at its head by their place in the packet. A
 // header with a hop count goes out decremented, followed by the rest of its
-// packet, and a local packet writes a shadow register or flips the commit
-// request toggle. Local writes and commits wait at the head while a commit is
-// unacknowledged, and commits also wait until the core reports ready.
+// packet, and a local packet writes a shadow register, flips the commit
+// request toggle or is answered by a reply in its place. Replies pass
+// unchanged. Local writes, commits and reads wait at the head while a commit
+// is unacknowledged, and commits and reads also wait until the core reports
+// ready.
 module oxb_ring
   import oxb_pkg::*;
 (
@@ -24,11 +26,15 @@
   output cfg_t       shadow,
   output logic       req_toggle,
   input  logic       ack_toggle,
-  input  logic       core_ready
+  input  logic       core_ready,
+  input  cfg_t       active
 );
 
   localparam logic [1:0] OP_WRITE = 2'd0;
   localparam logic [1:0] OP_COMMIT = 2'd1;
+  localparam logic [1:0] OP_READ = 2'd2;
+  localparam logic [1:0] OP_REPLY = 2'd3;
+  localparam logic [7:0] REPLY_HEADER = {OP_REPLY, 6'd0};
 
   // crossings from the core
   logic ack_seen;
@@ -55,7 +61,8 @@
   logic [7:0] head_q;
   logic [7:0] spare_q;
 
-  // packet state: bytes still to come, and whether the packet is ours
+  // packet state: bytes still to come (3 for the address of a local read),
+  // and whether the packet is ours
   logic [1:0] body_q;
   logic       local_q;
 
@@ -73,12 +80,13 @@
   logic       out_free;
   logic       allowed;
   logic       forward;
+  logic       answer;
   logic       pop;
 
   assign head_op = head_q[7:6];
   assign head_hop = head_q[5:0];
   assign at_header = body_q == 2'd0;
-  assign to_local = at_header ? head_hop == 6'd0 : local_q;
+  assign to_local = at_header ? head_hop == 6'd0 && head_op != OP_REPLY : local_q;
   // A core in reset drops any pending commit and realigns its acknowledge
   // when it leaves reset, so writes are not held back meanwhile.
   assign unacked = (req_q ^ ack_seen) && core_ready_seen;
@@ -89,11 +97,14 @@
     if (at_header && to_local) begin
       if (head_op == OP_WRITE) allowed = !unacked;
       if (head_op == OP_COMMIT) allowed = !unacked && core_ready_seen;
+      if (head_op == OP_READ) allowed = !unacked && core_ready_seen;
     end
   end
 
+  // A local read leaves as its reply, byte for byte.
   assign forward = !to_local;
-  assign pop = head_valid_q && allowed && (!forward || out_free);
+  assign answer = at_header ? to_local && head_op == OP_READ : body_q == 2'd3;
+  assign pop = head_valid_q && allowed && (!(forward || answer) || out_free);
 
   // input buffer
   logic push;
@@ -129,13 +140,22 @@
   assign head_stays = head_valid_q && !pop;
   assign head_next = head_stays ? head_q : (spare_valid_q ? spare_q : ring_in_data);
   assign head_next_valid = head_stays || spare_valid_q || push;
-  assign header_next = head_stays ? at_header : (pop ? at_header && head_op != OP_WRITE || body_q == 2'd1 : at_header);
+  assign header_next = head_stays ? at_header : (pop ? (at_header ? head_op == OP_COMMIT : body_q != 2'd2) : at_header);
+
+  // A commit that goes on in this cycle counts as unacknowledged already, since the request
+  // toggle flips only at the next edge and the header behind it must not let another byte in.
+  logic commit;
+  logic pending;
+
+  assign commit = pop && at_header && to_local && head_op == OP_COMMIT;
+  assign pending = unacked || commit;
 
   always_comb begin
     held_next = 1'b0;
     if (head_next_valid && header_next && head_next[5:0] == 6'd0) begin
-      if (head_next[7:6] == OP_WRITE) held_next = unacked;
-      if (head_next[7:6] == OP_COMMIT) held_next = unacked || !core_ready_seen;
+      if (head_next[7:6] == OP_WRITE) held_next = pending;
+      if (head_next[7:6] == OP_COMMIT) held_next = pending || !core_ready_seen;
+      if (head_next[7:6] == OP_READ) held_next = pending || !core_ready_seen;
     end
   end
 
@@ -176,18 +196,50 @@
       local_q <= 1'b0;
     end else if (pop) begin
       if (at_header) begin
-        body_q <= head_op == OP_WRITE ? 2'd2 : 2'd0;
+        case (head_op)
+          OP_WRITE: body_q <= 2'd2;
+          OP_COMMIT: body_q <= 2'd0;
+          default: body_q <= answer ? 2'd3 : 2'd1;
+        endcase
         local_q <= to_local;
       end else begin
-        body_q <= body_q - 2'd1;
+        body_q <= {1'b0, body_q == 2'd2};
       end
     end
   end
 
+  // Read data, the active register as the core uses it
+  // The core holds it still from the acknowledge on, and a read waits for that, so the bits are
+  // sampled straight into the output register. Only a core reset can change them meanwhile.
+  logic [7:0] read_data;
+
+  always_comb begin
+    case (head_q)
+      REG_IN_WIDTH: read_data = active.in_width_m1;
+      REG_IN_HEIGHT: read_data = active.in_height_m1;
+      REG_OUT_WIDTH: read_data = active.out_width_m1;
+      REG_KERNEL: read_data = {2'b00, active.kernel_w_m1, active.kernel_h_m1};
+      REG_STEP: read_data = {active.skew_half, 2'b00, active.dilation_m1, active.stride_m1};
+      REG_PAD: read_data = {active.pad_left, active.pad_top};
+      REG_GROUPS: read_data = {2'b00, active.groups_m1};
+      REG_SKEW: read_data = {4'b0000, active.skew};
+      REG_ROW_BASE: read_data = active.row_base;
+      REG_ROW_PITCH: read_data = active.row_pitch;
+      default: read_data = 8'h00;
+    endcase
+  end
+
   // output register
-  logic out_load;
+  logic       out_load;
+  logic [7:0] out_next;
 
-  assign out_load = pop && forward;
+  assign out_load = pop && (forward || answer);
+
+  always_comb begin
+    if (answer) out_next = at_header ? REPLY_HEADER : read_data;
+    else if (at_header && head_op != OP_REPLY) out_next = {head_op, head_hop - 6'd1};
+    else out_next = head_q;
+  end
 
   always_ff @(posedge ring_clk) begin
     if (!port_rst_n) out_valid_q <= 1'b0;
@@ -204,7 +256,7 @@
   );
 
   always_ff @(posedge out_clk) begin
-    out_data_q <= at_header ? {head_op, head_hop - 6'd1} : head_q;
+    out_data_q <= out_next;
   end
 
   // local write: address byte, then data byte
@@ -313,10 +365,6 @@
   assign shadow.row_pitch = row_pitch_q;
 
   // commit request toggle
-  logic commit;
-
-  assign commit = pop && at_header && to_local && head_op == OP_COMMIT;
-
   always_ff @(posedge ring_clk) begin
     if (!rst_n) req_q <= 1'b0;
     else req_q <= req_q ^ commit;
--- a/rtl/oxb_top.sv
+++ b/rtl/oxb_top.sv
@@ -85,7 +85,8 @@
     .shadow        (shadow),
     .req_toggle    (req_toggle),
     .ack_toggle    (ack_toggle),
-    .core_ready    (core_ready)
+    .core_ready    (core_ready),
+    .active        (cfg)
   );
 
   oxb_config u_config (
