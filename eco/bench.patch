--- a/tb/oxb_top_tb.sv
+++ b/tb/oxb_top_tb.sv
@@ -226,7 +226,9 @@
     case (name)
       "operand_latency": return "latency";
       "read_registers", "read_unmapped", "read_pass", "reply_pass", "read_commit", "read_stream",
-      "read_backpressure", "read_ring_reset", "read_core_reset": return "random";
+      "read_backpressure", "read_ring_reset", "read_core_reset",
+      "core_reset_ring", "commit_lost", "held_read_core_reset", "core_release_edges",
+      "ring_reset_lost": return "random";
       default:           return name;
     endcase
   endfunction
@@ -597,6 +599,14 @@
   // out_value keep the cycle and the byte seen.
   localparam int ANY_BYTE = 32'h100;
 
+  // A local read's header is tagged READ_HEADER in ring_q and its reply
+  // header in ring_out_expected. The reply header's low bit then comes from
+  // reply_lost, unless HEADER_SET gives the header, with HEADER_EITHER
+  // leaving its low bit free.
+  localparam int READ_HEADER = 32'h400;
+  localparam int HEADER_SET = 32'h800;
+  localparam int HEADER_EITHER = 32'h1000;
+
   int ring_q [$];
   int ring_out_expected [$];
   string ring_out_what [$];
@@ -620,11 +630,121 @@
     return (entry >> 24) & 8'h7F;
   endfunction
 
+  // Reply header low bit
+
+  // reply_lost is what the next local read should answer in the header's
+  // low bit: 1 after the ring has seen the core not ready, 0 after a commit
+  // taken with the core seen ready, EITHER_BIT while the ring may or may not
+  // have seen a reset edge. The ring sees the core through a two-stage
+  // synchronizer, so for a byte taken on the first two ring edges after
+  // rst_n rises the core is not ready yet, and from SEEN_MARGIN edges on it
+  // is ready for sure.
+  localparam int EITHER_BIT = 2;
+  localparam int SEEN_MARGIN = 10;
+
+  int reply_lost = 1;
+  int reply_bits [$];
+  int unsigned reply_taken [$];
+  int commits_dropped = 0;
+  int unsigned core_fall_ring = 0;
+  int unsigned core_rise_ring = 0;
+  int unsigned ring_fall_ring = 0;
+  int unsigned ring_rise_ring = 0;
+
+  always @(negedge rst_n)
+    core_fall_ring = ring_cycle;
+
+  always @(posedge rst_n)
+    core_rise_ring = ring_cycle;
+
+  always @(negedge ring_rst_n)
+    ring_fall_ring = ring_cycle;
+
+  always @(posedge ring_rst_n)
+    ring_rise_ring = ring_cycle;
+
+  // the ring's view of the core on the next ring edge: 1 ready, 0 not
+  // ready, EITHER_BIT not known
+  function automatic int core_seen();
+    int unsigned edge_count;
+    edge_count = ring_cycle + 1;
+    if (ring_rst_n !== 1'b1)
+      return edge_count - ring_fall_ring <= SEEN_MARGIN ? EITHER_BIT : 0;
+    if (rst_n !== 1'b1)
+      return edge_count - core_fall_ring <= SEEN_MARGIN ? EITHER_BIT : 0;
+    if (edge_count - core_rise_ring <= 2 && core_rise_ring - core_fall_ring > SEEN_MARGIN)
+      return 0;
+    if (edge_count - core_rise_ring <= SEEN_MARGIN || edge_count - ring_rise_ring <= SEEN_MARGIN)
+      return EITHER_BIT;
+    return 1;
+  endfunction
+
+  // ring cycles until the ring has seen the core ready for sure. The reset
+  // edges are timed by the blocks above, which run only after the caller
+  // has changed rst_n, so the wait starts at the next ring edge.
+  task automatic wait_core_seen(input int limit = 400);
+    int waited;
+    waited = 0;
+    @(negedge ring_clk);
+    while (core_seen() != 1 && waited < limit) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    @(negedge ring_clk);
+  endtask
+
+  // A commit taken while the ring sees the core not ready is dropped, so it
+  // sets no commit time and a flagged window that runs on it fails in the
+  // receiver.
+  task automatic commit_taken(input int layer);
+    case (core_seen())
+      0: begin
+        commits_dropped++;
+        reply_lost = 1;
+      end
+      1: begin
+        commit_time[layer] = $realtime;
+        reply_lost = 0;
+      end
+      default: begin
+        commit_time[layer] = $realtime;
+        reply_lost = EITHER_BIT;
+      end
+    endcase
+  endtask
+
+  // Expected reply header: a reset of the core after the read's header was
+  // taken can reach the reply before it leaves, so a 0 becomes either.
+  task automatic resolve_reply(inout int expected);
+    int low;
+    int unsigned taken;
+    if (reply_bits.size() == 0) begin
+      fail("a reply header left with no local read header taken for it");
+      expected |= HEADER_EITHER;
+      return;
+    end
+    low = reply_bits.pop_front();
+    taken = reply_taken.pop_front();
+    if (expected & HEADER_SET)
+      return;
+    if (low == 0 && core_fall_ring >= taken)
+      low = EITHER_BIT;
+    if (low == EITHER_BIT)
+      expected |= HEADER_EITHER;
+    else
+      expected = (expected & ~1) | low;
+  endtask
+
   always @(negedge ring_clk) begin
     int entry;
     int expected;
     ring_late_check(0, ring_in_ready, "ring_in_ready");
     ring_late_check(1, ring_out_valid, "ring_out_valid");
+    case (core_seen())
+      0: reply_lost = 1;
+      EITHER_BIT: if (reply_lost == 0) reply_lost = EITHER_BIT;
+      default: ;
+    endcase
 
     // byte in
     ring_in_valid = 1'b0;
@@ -638,7 +758,11 @@
       if (ring_quiet_due())
         fail("ring byte taken while the ring is in reset");
       if (entry[8])
-        commit_time[int'(entry[23:16])] = $realtime;
+        commit_taken(int'(entry[23:16]));
+      if (entry & READ_HEADER) begin
+        reply_bits.push_back(reply_lost);
+        reply_taken.push_back(ring_cycle);
+      end
       if (entry[9])
         marker_cycle = cycle;
       if (mark_of(entry) != 0)
@@ -666,9 +790,12 @@
                        ring_out_data, ring_cycle));
       else begin
         expected = ring_out_expected.pop_front();
-        if (!expected[8] && ring_out_data !== expected[7:0])
-          fail($sformatf("ring sent %h downstream in ring cycle %0d, expected %h (%s), byte %0d out",
-                         ring_out_data, ring_cycle, expected[7:0], ring_out_what[0], ring_bytes_out));
+        if (expected & READ_HEADER)
+          resolve_reply(expected);
+        if (!expected[8] && (expected[12] ? ring_out_data[7:1] !== expected[7:1] : ring_out_data !== expected[7:0]))
+          fail($sformatf("ring sent %h downstream in ring cycle %0d, expected %h%s (%s), byte %0d out",
+                         ring_out_data, ring_cycle, expected[7:0], expected[12] ? " with either low bit" : "",
+                         ring_out_what[0], ring_bytes_out));
         if (mark_of(expected) != 0) begin
           out_mark[mark_of(expected)] = ring_cycle;
           out_value[mark_of(expected)] = ring_out_data;
@@ -741,9 +868,9 @@
       1: begin
         if ($urandom_range(0, 1) == 0) begin
           body = $urandom_range(10, 255);
-          ring_byte(8'h80);
+          ring_byte(8'h80, READ_HEADER);
           ring_byte(body);
-          expect_out(8'hC0, $sformatf("reply header, read of unmapped %h", 8'(body)));
+          expect_out(READ_HEADER | 8'hC0, $sformatf("reply header, read of unmapped %h", 8'(body)));
           expect_out(8'h00, $sformatf("reply data, read of unmapped %h", 8'(body)));
         end else begin
           body = $urandom_range(0, 255);
@@ -999,13 +1126,21 @@
 
   // A read of this block's register. With a mark m, the header's take is
   // recorded under m and the address byte's under m + 1, and downstream the
-  // reply header under m and the data byte under m + 1.
-  task automatic ring_read(input int address, input int value, input string what, input int mark = 0);
+  // reply header under m and the data byte under m + 1. The reply header's
+  // low bit comes from reply_lost unless header gives it (0xC0 or 0xC1, with
+  // HEADER_EITHER for either).
+  localparam int MODEL_HEADER = -1;
+
+  task automatic ring_read(input int address, input int value, input string what, input int mark = 0,
+                           input int header = MODEL_HEADER);
     int tag;
+    int expected;
     tag = mark << 24;
-    ring_byte(8'h80, tag);
+    expected = header == MODEL_HEADER ? 8'hC0 : header | HEADER_SET;
+    ring_byte(8'h80, tag | READ_HEADER);
     ring_byte(address, mark == 0 ? 0 : tag + (1 << 24));
-    expect_out(8'hC0 | tag, $sformatf("reply header, read of %s (%h) in %s", register_name(address), 8'(address), what));
+    expect_out(expected | READ_HEADER | tag,
+               $sformatf("reply header, read of %s (%h) in %s", register_name(address), 8'(address), what));
     expect_out(value | (mark == 0 ? 0 : tag + (1 << 24)),
                $sformatf("reply data, read of %s (%h) in %s", register_name(address), 8'(address), what));
   endtask
@@ -1072,6 +1207,51 @@
     wait_idle();
   endtask
 
+  // Commits after a core reset
+
+  // The sequencer's rule: commit, read a register back, and commit again
+  // while the reply says 0xC1. A read behind a commit that was taken waits
+  // for the copy, so the layer's flagged window must be queued. After 0xC1
+  // the data byte can still fall in the window after rst_n rises, where any
+  // value is allowed.
+  task automatic commit_kept(input int layer, input int mark);
+    bit seen;
+    int expected;
+    for (int tries = 0; tries < 3; tries++) begin
+      out_mark.delete(mark);
+      out_mark.delete(mark + 1);
+      ring_commit(layer);
+      ring_read(0, ANY_BYTE, $sformatf("layer %0d, read back after its commit", layer), mark,
+                8'hC0 | HEADER_EITHER);
+      wait_out_mark(mark + 1, seen, 4000);
+      if (!seen) begin
+        fail($sformatf("no reply to the read behind the commit of layer %0d", layer));
+        return;
+      end
+      $display("%s: commit of layer %0d, try %0d, read back as %h %h", test, layer, tries + 1,
+               out_value[mark], out_value[mark + 1]);
+      if (out_value[mark] == 8'hC0) begin
+        expected = read_value(layer_registers(layer), 0);
+        if (out_value[mark + 1] !== 8'(expected))
+          fail($sformatf("layer %0d read back as %h after 0xC0, its in_width_m1 is %h",
+                         layer, out_value[mark + 1], 8'(expected)));
+        return;
+      end
+      commit_time.delete(layer);
+    end
+    fail($sformatf("layer %0d still reads back 0xC1 after three commits", layer));
+  endtask
+
+  // After a commit dropped in a core reset: a read answers 0xC1 with the
+  // defaults, and after a fresh commit three registers read back under 0xC0
+  task automatic recommit(input int layer, input int address, input string what);
+    ring_read(address, 8'h00, $sformatf("the defaults, %s", what), 0, 8'hC1);
+    ring_commit(layer);
+    for (int k = 0; k < 3; k++)
+      ring_read((address + 4 * k) % CONFIG_REGS, read_value(layer_registers(layer), (address + 4 * k) % CONFIG_REGS),
+                $sformatf("layer %0d, %s", layer, what), 0, 8'hC0);
+  endtask
+
   // Resets
 
   task automatic start_up();
@@ -1142,6 +1322,8 @@
     ring_q.delete();
     ring_out_expected.delete();
     ring_out_what.delete();
+    reply_bits.delete();
+    reply_taken.delete();
   endtask
 
   task automatic ring_reset_release(input int length);
@@ -1304,6 +1486,8 @@
     // reset with a window half sent and every source still offering; layer 1
     // is layer 0 again, brought back by a commit alone. psum_ready stays low
     // from here on, so the window cannot finish before the reset reaches it.
+    // The commit goes in as soon as desc_ready rises, which can be before the
+    // ring sees the core ready, so it is read back and sent again on 0xC1.
     psum_rate = 0;
     core_reset_assert();
     send_layer(1);
@@ -1316,46 +1500,43 @@
     if (desc_valid !== 1'b1)
       fail("no descriptor offered in the first ready cycle");
     psum_rate = 70;
-    ring_commit(1);
+    commit_kept(1, 2);
     wait_idle();
     if (windows_cut == 0)
       fail("the reset did not cut a window");
 
     // Second reset, idle and long. The next layer's writes flow during it,
-    // its commit is held with ring_in_ready low, and a packet for another
-    // node queued behind the commit waits until the core has left reset.
+    // its commit is dropped, and a packet for another node behind the commit
+    // passes during the reset. Afterwards a read answers 0xC1, and the layer
+    // is committed again.
     core_reset_assert();
     send_layer(2);
     ring_config(2, 1'b1);
-    foreign_bytes = ring_q.size();
     ring_foreign(32'h200);
-    foreign_bytes = ring_q.size() - foreign_bytes;
     marker_cycle = 0;
     waited = 0;
-    while (ring_q.size() > foreign_bytes && waited < 400) begin
+    while ((ring_q.size() > 0 || ring_out_expected.size() > 0) && waited < 400) begin
       @(negedge clk);
       waited++;
     end
     wait_cycles(60);
-    if (ring_q.size() > foreign_bytes)
-      fail($sformatf("%0d ring bytes up to the commit still wait %0d cycles into a core reset",
-                     ring_q.size() - foreign_bytes, waited + 66));
-    if (marker_cycle != 0)
-      fail($sformatf("the ring took the byte behind a held commit in cycle %0d, during a core reset",
-                     marker_cycle));
+    if (ring_q.size() > 0 || ring_out_expected.size() > 0)
+      fail($sformatf("%0d ring bytes still wait to be taken and %0d to come out %0d cycles into a core reset",
+                     ring_q.size(), ring_out_expected.size(), waited + 66));
+    if (marker_cycle == 0)
+      fail("the packet behind a commit was not taken during a core reset");
     core_reset_release(36, first_computing(layer_first(2)));
-    released = cycle;
-    $display("core_reset: second reset held %0d cycles", waited + 96);
+    $display("core_reset: second reset held %0d cycles, %0d commits dropped", waited + 96, commits_dropped);
+    wait_core_seen();
+    recommit(2, 3, "after a commit dropped in a core reset");
     wait_ring_idle();
     wait_idle();
-    if (marker_cycle <= released)
-      fail($sformatf("the byte behind the held commit was taken in cycle %0d, the core left reset in cycle %0d",
-                     marker_cycle, released));
   endtask
 
   // Writes during a core reset after an odd number of commits. The core's
   // acknowledge is held at 0 in reset while the ring's request is 1, and the
-  // writes must flow all the same.
+  // writes must flow all the same. The commit behind them is dropped, so the
+  // layer is committed again after the reset.
 
   task automatic test_reset_writes();
     int waited;
@@ -1371,11 +1552,13 @@
       @(negedge clk);
       waited++;
     end
-    if (ring_q.size() > 1)
+    if (ring_q.size() > 0)
       fail($sformatf("%0d of 31 ring bytes of writes and a commit still wait %0d cycles into a core reset after one commit",
                      ring_q.size(), waited + 46));
     core_reset_release(36, first_computing(layer_first(1)));
     send_layer(1);
+    wait_core_seen();
+    recommit(1, 7, "after a commit dropped in a core reset");
     wait_ring_idle();
     wait_idle();
   endtask
@@ -2148,13 +2331,14 @@
 
   // Core reset in the middle of a reply. Its data byte can be anything, and
   // the reply must still be exactly two bytes. Reads sent during the reset
-  // and in the first ring cycle after it return the defaults, and a bare
-  // commit afterwards brings back the layer from before the reset.
+  // and in the first ring cycle after it are answered at once with 0xC1.
+  // Their data bytes fall in the undefined window up to 8 ring cycles after
+  // rst_n rises and must be the defaults after it. A bare commit afterwards
+  // brings back the layer from before the reset.
 
   task automatic test_read_core_reset();
     int layer;
     int again;
-    int unsigned high_cycles;
     bit seen;
     scratch_running = 1'b1;
     ring_out_rate = 80;
@@ -2184,34 +2368,29 @@
         $display("read_core_reset: round %0d, data byte %h across the reset, %h before it",
                  round, out_value[3], 8'(read_value(layer_registers(layer), 2 + round)));
 
-      // a read sent well inside the reset is held there
+      // reads sent well inside the reset are answered there
       repeat (10) @(negedge ring_clk);
-      ring_read(0, 8'h00, "the defaults, read during a core reset", 4);
+      ring_read(0, ANY_BYTE, "a core reset", 4, 8'hC1);
       for (int a = 1; a < CONFIG_REGS; a++)
-        ring_read(a, 8'h00, "the defaults, read during a core reset");
+        ring_read(a, ANY_BYTE, "a core reset", 0, 8'hC1);
       wait_in_mark(4, seen, 100);
       if (!seen)
         fail("a read header was not taken during a core reset");
-      high_cycles = 0;
-      repeat (40) begin
-        @(negedge ring_clk);
-        if (ring_in_ready !== 1'b0)
-          high_cycles++;
-      end
-      if (high_cycles != 0)
-        fail($sformatf("ring_in_ready high in %0d of 40 ring cycles with a read held during a core reset", high_cycles));
-      if (out_mark.exists(5))
-        fail("a read sent during a core reset was answered before the reset ended");
+      repeat (60) @(negedge ring_clk);
+      if (ring_out_expected.size() != 0)
+        fail($sformatf("%0d reply bytes of reads sent during a core reset still to come out 60 ring cycles later",
+                       ring_out_expected.size()));
       core_reset_release(40, 0);
       wait_ring_drained();
       in_mark.delete();
       out_mark.delete();
 
-      // a bare commit restores the layer, whose shadow registers survived
+      // a bare commit restores the layer, whose shadow registers survived,
+      // once the ring sees the core ready
       again = new_layer(layer_registers(layer));
-      ring_commit(again);
-      read_layer(again);
       send_scratch_layer(again, 2);
+      wait_core_seen();
+      recommit(again, round, "a bare commit after a core reset");
       wait_ring_drained();
       wait_idle();
     end
@@ -2222,7 +2401,8 @@
     @(posedge ring_clk);
     #(RING_HALF - 0.1ns);
     core_reset_end(0);
-    read_all('0, "the defaults, read as the core reset ends");
+    for (int a = 0; a < CONFIG_REGS; a++)
+      ring_read(a, a < 5 ? ANY_BYTE : 8'h00, "the defaults, read as the core reset ends", 0, 8'hC1);
     wait_ring_drained();
     again = new_layer(layer_registers(layer));
     ring_commit(again);
@@ -2232,6 +2412,346 @@
     wait_idle();
   endtask
 
+  // Release 1.4: reads and commits for a core that is not ready
+
+  // A read of another node with its header marked, so that both its take
+  // and its way out are timed
+  task automatic ring_read_foreign_marked(input int mark);
+    int hop;
+    int address;
+    hop = $urandom_range(1, 63);
+    address = $urandom_range(0, 255);
+    ring_byte(8'h80 | hop, mark << 24);
+    ring_byte(address);
+    expect_out((8'h80 | (hop - 1)) | (mark << 24), $sformatf("header of a read for hop %0d", hop));
+    expect_out(address, $sformatf("address %h of a read for hop %0d", 8'(address), hop));
+  endtask
+
+  // a commit whose take is recorded under mark
+  task automatic ring_commit_marked(input int layer, input int mark);
+    ring_byte(8'h40, 32'h100 | (layer << 16) | (mark << 24));
+  endtask
+
+  // A copy would start the flagged window's bank requests within a few
+  // dozen cycles, long before a deep window sends its first beat.
+  task automatic expect_no_run(input int done_before, input string what);
+    int requested;
+    requested = 0;
+    repeat (150) begin
+      @(negedge clk);
+      if (bank_req_valid !== '0)
+        requested++;
+    end
+    if (requested != 0 || windows_done != done_before || (open_window >= 0 && !expect_first))
+      fail($sformatf("a flagged window ran %s, bank requests in %0d of 150 cycles", what, requested));
+  endtask
+
+  // A read and a commit for this block while its core is held in reset, in
+  // the middle of traffic. The read is answered at once with 0xC1, its data
+  // byte in the undefined window, the commit is dropped, and the packets for
+  // other nodes behind them keep their pace. ring_out_ready is always high in round 0, and
+  // drops at random in rounds 1 and 2.
+  localparam int PACE_SLACK = 3;
+
+  task automatic test_core_reset_ring();
+    int layer;
+    int again;
+    int rates [3] = '{100, 50, 25};
+    int unsigned ahead;
+    int unsigned through;
+    int waited;
+    bit seen;
+    scratch_running = 1'b1;
+    layer = new_layer(random_registers());
+    settle_layer(layer);
+    for (int round = 0; round < 3; round++) begin
+      in_mark.delete();
+      out_mark.delete();
+      ring_out_rate = rates[round];
+      psum_rate = 40;
+      for (int n = 0; n < 6; n++)
+        send_scratch(layer, random_desc(layer, 1'b0));
+      repeat (4) ring_foreign();
+      wait_windows(windows_done + 2);
+      while (!(open_window >= 0 && open_beat >= 1))
+        @(negedge clk);
+      psum_rate = 0;
+      core_reset_assert();
+      repeat (SEEN_MARGIN) @(negedge ring_clk);
+      wait_ring_drained(400);
+
+      // read first, then commit first
+      again = new_layer(layer_registers(layer));
+      ring_foreign();
+      ring_read(round, ANY_BYTE, "a core reset", 10, 8'hC1);
+      ring_commit_marked(again, 12);
+      ring_read_foreign_marked(13);
+      ring_commit(again);
+      ring_read(3 + round, ANY_BYTE, "a core reset", 14, 8'hC1);
+      ring_read_foreign_marked(16);
+      repeat (3) ring_foreign();
+      waited = 0;
+      while (ring_out_expected.size() > 0 && waited < 400) begin
+        @(negedge ring_clk);
+        waited++;
+      end
+      if (ring_out_expected.size() > 0)
+        fail($sformatf("round %0d: %0d ring bytes still to come out %0d ring cycles into a core reset",
+                       round, ring_out_expected.size(), waited));
+      else if (!in_mark.exists(10) || !in_mark.exists(13) || !out_mark.exists(13) || !out_mark.exists(16))
+        fail($sformatf("round %0d: a marked byte was not seen", round));
+      else begin
+        ahead = in_mark[13] - in_mark[10];
+        through = out_mark[13] - in_mark[13];
+        $display("core_reset_ring: round %0d, packet behind a read and a commit taken %0d ring cycles after the read, out %0d later, all out in %0d ring cycles",
+                 round, ahead, through, waited);
+        if (round == 0 && (ahead > 3 + PACE_SLACK || through > PACE_SLACK || out_mark[16] - in_mark[16] > PACE_SLACK))
+          fail($sformatf("packets behind a read and a commit in a core reset lost their pace: taken %0d ring cycles after the read, out %0d ring cycles after their take",
+                         ahead, through));
+      end
+      if (rst_n !== 1'b0)
+        fail("the core reset ended before the ring traffic was checked");
+      core_reset_release(40, 0);
+
+      // the commits were dropped: the flagged window waits for a fresh one
+      send_scratch_layer(again, 1);
+      wait_core_seen();
+      expect_no_run(windows_done, "on a commit dropped in a core reset");
+      psum_rate = 100;
+      recommit(again, 2 + round, "after a commit dropped in a core reset");
+      wait_ring_drained();
+      wait_idle();
+      layer = again;
+    end
+  endtask
+
+  // A commit dropped in a core reset. The layer's writes and commit go in
+  // during the reset. After it a read answers 0xC1, the flagged window does
+  // not run, and a second commit brings the layer in, which then reads back
+  // under 0xC0. In round 1 every register is at its default, so only the
+  // header tells the two apart. ring_out_ready drops at random in rounds 1
+  // and 2.
+  task automatic test_commit_lost();
+    int layer;
+    int done_before;
+    scratch_running = 1'b1;
+    layer = new_layer(random_registers());
+    settle_layer(layer);
+    for (int round = 0; round < 3; round++) begin
+      ring_out_rate = round == 0 ? 100 : 40;
+      core_reset_assert();
+      repeat (SEEN_MARGIN) @(negedge ring_clk);
+      layer = new_layer(round == 1 ? '0 : registers_unlike('0));
+      ring_config(layer, 1'b1);
+      wait_ring_drained(400);
+      if (rst_n !== 1'b0)
+        fail("the core reset ended before the commit was taken");
+      send_scratch_layer(layer, 1);
+      core_reset_release(40, 0);
+      wait_core_seen();
+      done_before = windows_done;
+      ring_read(round, 8'h00, "the defaults, after a commit dropped in a core reset", 0, 8'hC1);
+      wait_ring_drained();
+      expect_no_run(done_before, "on a commit dropped in a core reset");
+      ring_commit(layer);
+      for (int a = 0; a < CONFIG_REGS; a++)
+        ring_read(a, read_value(layer_registers(layer), a), $sformatf("layer %0d, committed again", layer), 0, 8'hC0);
+      wait_ring_drained();
+      wait_idle();
+    end
+  endtask
+
+  // A read held behind a pending commit, with ring_out_ready low, while a
+  // core reset starts and ends. The reset discards the commit and releases
+  // the read, which answers 0xC1, and the flagged window
+  // then waits for a fresh commit. The reply leaves during the reset in
+  // round 0, where its data byte can be anything, after it in round 1, and
+  // in round 2 its header leaves during the reset and its data byte, the
+  // default, after.
+  task automatic test_held_read_core_reset();
+    int layer;
+    int pending;
+    int unsigned high_cycles;
+    bit seen;
+    scratch_running = 1'b1;
+    ring_out_rate = 100;
+    layer = new_layer(random_registers());
+    settle_layer(layer);
+    for (int round = 0; round < 3; round++) begin
+      in_mark.delete();
+      out_mark.delete();
+      pending = new_layer(registers_unlike(layer_registers(layer)));
+      ring_config(pending, 1'b1);
+      ring_read(round, round == 0 ? ANY_BYTE : 8'h00, "the defaults, held behind a commit across a core reset", 2, 8'hC1);
+      ring_foreign();
+      wait_in_mark(2, seen, 2000);
+      if (!seen) begin
+        fail("the header of the read behind the commit was never taken");
+        return;
+      end
+      high_cycles = 0;
+      repeat (20) begin
+        @(negedge ring_clk);
+        if (ring_in_ready !== 1'b0)
+          high_cycles++;
+      end
+      if (high_cycles != 0 || out_mark.exists(2))
+        fail($sformatf("the read behind the pending commit was not held: ring_in_ready high in %0d of 20 ring cycles, reply header %s",
+                       high_cycles, out_mark.exists(2) ? "sent" : "not sent"));
+
+      ring_out_hold = 1'b1;
+      ring_out_credit = 0;
+      core_reset_assert();
+      repeat (SEEN_MARGIN + 4) @(negedge ring_clk);
+      if (ring_out_valid !== 1'b1 || ring_out_data !== 8'hC1)
+        fail($sformatf("round %0d: no 0xC1 reply offered for the held read in a core reset (valid %b, data %h)",
+                       round, ring_out_valid, ring_out_data));
+      if (round == 0)
+        ring_out_hold = 1'b0;
+      if (round == 2)
+        ring_out_credit = 1;
+      repeat (20) @(negedge ring_clk);
+      if (round == 0 && ring_out_expected.size() != 0)
+        fail("the released read's reply and the packet behind it did not leave during the core reset");
+      core_reset_release(40, 0);
+      commit_time.delete(pending);
+      send_scratch_layer(pending, 1);
+      wait_core_seen();
+      repeat (10) @(negedge ring_clk);
+      ring_out_hold = 1'b0;
+      wait_ring_drained();
+      expect_no_run(windows_done, "on a commit that a core reset discarded");
+      recommit(pending, 5 + round, "after a core reset released a held read");
+      wait_ring_drained();
+      wait_idle();
+      layer = pending;
+    end
+    in_mark.delete();
+    out_mark.delete();
+  endtask
+
+  // A commit offered in the first ring cycles after rst_n rises and past the
+  // point where the ring must see the core ready, with a read behind it.
+  // Each layer differs from the one before in in_width_m1 alone, so one
+  // write during the reset sets it up. On the first two ring edges the commit must be dropped and
+  // from SEEN_MARGIN edges on it must be kept. Between them either is
+  // allowed, but the header and the flagged window must agree: after 0xC1
+  // the window waits, after 0xC0 the read has waited for the copy and
+  // returns the layer.
+  task automatic test_core_release_edges();
+    int layer;
+    int done_before;
+    int unsigned taken_edge;
+    int unsigned data_edge;
+    int offsets [8] = '{1, 2, 3, 4, 5, 6, 8, SEEN_MARGIN + 1};
+    logic [79:0] registers;
+    bit seen;
+    bit kept;
+    scratch_running = 1'b1;
+    layer = new_layer(random_registers());
+    settle_layer(layer);
+    foreach (offsets[n]) begin
+      int offset;
+      offset = offsets[n];
+      in_mark.delete();
+      out_mark.delete();
+      ring_out_rate = n % 3 == 2 ? 60 : 100;
+      core_reset_assert();
+      registers = layer_registers(layer);
+      registers[7:0] = 8'(registers[7:0] + $urandom_range(1, 254));
+      if (registers[7:0] == 8'h00)
+        registers[7:0] = 8'h01;
+      layer = new_layer(registers);
+      ring_write(0, int'(registers[7:0]));
+      wait_ring_drained(400);
+      send_scratch_layer(layer, 1);
+      repeat (SEEN_MARGIN) @(negedge ring_clk);
+      done_before = windows_done;
+
+      // rst_n rises just before a falling ring edge. The commit is queued
+      // after offset falling edges, and the checks below use the ring edge
+      // on which it was taken.
+      @(posedge ring_clk);
+      #(RING_HALF - 0.1ns);
+      core_reset_end(0);
+      repeat (offset) @(negedge ring_clk);
+      ring_commit_marked(layer, 4);
+      ring_read(0, ANY_BYTE, $sformatf("layer %0d or the defaults", layer), 2, 8'hC0 | HEADER_EITHER);
+      wait_out_mark(3, seen, 4000);
+      if (!seen || !in_mark.exists(4) || !in_mark.exists(3)) begin
+        fail($sformatf("offset %0d: no reply to the read behind the commit", offset));
+        return;
+      end
+      taken_edge = in_mark[4] + 1 - core_rise_ring;
+      data_edge = in_mark[3] + 1 - core_rise_ring;
+      kept = out_value[2] == 8'hC0;
+      $display("core_release_edges: commit offered %0d ring cycles after rst_n rose, taken on ring edge %0d, %s, reply %h %h",
+               offset, taken_edge, kept ? "kept" : "dropped", out_value[2], out_value[3]);
+      if (taken_edge <= 2 && kept)
+        fail($sformatf("a commit taken on ring edge %0d after rst_n rose was kept", taken_edge));
+      if (taken_edge > SEEN_MARGIN && !kept)
+        fail($sformatf("a commit taken on ring edge %0d after rst_n rose was dropped", taken_edge));
+      if (kept) begin
+        if (out_value[3] !== 8'(read_value(layer_registers(layer), 0)))
+          fail($sformatf("read back %h under 0xC0, the committed in_width_m1 is %h", out_value[3],
+                         8'(read_value(layer_registers(layer), 0))));
+      end else begin
+        if (data_edge > 8 && out_value[3] !== 8'h00)
+          fail($sformatf("read back %h under 0xC1, address taken on ring edge %0d after rst_n rose, expected the default 00",
+                         out_value[3], data_edge));
+        commit_time.delete(layer);
+        expect_no_run(done_before, "on a commit dropped as the core left reset");
+        ring_read(1, 8'h00, "the defaults, after a commit dropped as the core left reset", 0, 8'hC1);
+        ring_commit(layer);
+        ring_read(0, read_value(registers, 0), $sformatf("layer %0d, committed again", layer), 0, 8'hC0);
+      end
+      wait_ring_drained();
+      wait_idle();
+    end
+  endtask
+
+  // A ring reset alone, with windows running. The core keeps its layer and
+  // the ring's view of the core starts again, so reads answer 0xC1 with the
+  // active layer until a commit is taken. The reads go in from the first ring
+  // cycle after the reset, and in round 1 ring_out_ready drops at random. A
+  // commit of a layer written after the reset reads back under 0xC0.
+  task automatic test_ring_reset_lost();
+    int layer;
+    int next;
+    scratch_running = 1'b1;
+    layer = new_layer(random_registers());
+    settle_layer(layer);
+    for (int round = 0; round < 2; round++) begin
+      ring_out_rate = 100;
+      psum_rate = 50;
+      for (int n = 0; n < 4; n++)
+        send_scratch(layer, random_desc(layer, 1'b0));
+      wait_cycles(100);
+      ring_reset_assert();
+      ring_reset_release_wait(12);
+      @(posedge ring_clk);
+      #(RING_HALF - 0.1ns);
+      ring_rst_n = 1'b1;
+      ring_in_reset = 1'b0;
+      if (round == 1)
+        ring_out_rate = 40;
+      for (int a = round; a < CONFIG_REGS; a += 2)
+        ring_read(a, read_value(layer_registers(layer), a),
+                  $sformatf("layer %0d, after a ring reset", layer), 0, 8'hC1);
+      wait_ring_drained();
+      next = new_layer(registers_unlike(layer_registers(layer)));
+      ring_config(next, 1'b1);
+      for (int a = 1 - round; a < CONFIG_REGS; a += 2)
+        ring_read(a, read_value(layer_registers(next), a),
+                  $sformatf("layer %0d, committed after a ring reset", next), 0, 8'hC0);
+      psum_rate = 100;
+      send_scratch_layer(next, 1);
+      wait_ring_drained();
+      wait_idle();
+      layer = next;
+    end
+  endtask
+
   // Latency from bank_rdata to the tile's operand register, taken at the
   // operand register itself. The probe reaches inside the design, which
   // netlist runs and sign-off's bench rules do not allow, so it is compiled
@@ -2327,6 +2847,8 @@
       "read_registers", "read_stream", "read_pass", "reply_pass": max_cycles = 60000;
       "read_unmapped", "read_commit", "read_backpressure": max_cycles = 60000;
       "read_ring_reset", "read_core_reset": max_cycles = 60000;
+      "core_reset_ring", "commit_lost", "held_read_core_reset", "core_release_edges",
+      "ring_reset_lost": max_cycles = 60000;
       default:        max_cycles = 6000;
     endcase
     case (test)
@@ -2351,6 +2873,11 @@
       "read_backpressure": test_read_backpressure();
       "read_ring_reset":   test_read_ring_reset();
       "read_core_reset":   test_read_core_reset();
+      "core_reset_ring":   test_core_reset_ring();
+      "commit_lost":       test_commit_lost();
+      "held_read_core_reset": test_held_read_core_reset();
+      "core_release_edges": test_core_release_edges();
+      "ring_reset_lost":   test_ring_reset_lost();
       "operand_latency":   test_operand_latency();
       default: begin
         $display("BENCH FAIL unknown test %s", test);
@@ -2433,6 +2960,10 @@
     out_value.delete();
     ring_out_hold = 1'b0;
     ring_out_credit = 0;
+    reply_lost = 1;
+    reply_bits.delete();
+    reply_taken.delete();
+    commits_dropped = 0;
 
     scratch_registers.delete();
     scratch_desc.delete();
