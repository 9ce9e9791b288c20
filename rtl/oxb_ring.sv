// Configuration ring node

// Bytes enter a two-entry buffer, so that ring_in_ready comes from a
// register, and are decoded at its head by their place in the packet. A
// header with a hop count goes out decremented, followed by the rest of its
// packet, and a local packet writes a shadow register, flips the commit
// request toggle or is answered by a reply in its place. Replies pass
// unchanged. Local writes, commits and reads wait at the head while a commit
// is unacknowledged. A read for a core that is not ready is answered at once
// and a commit for it is dropped, and the reply header's low bit tells the
// sequencer whether a commit has been accepted since the core was last seen
// not ready.
module oxb_ring
  import oxb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       port_rst_n,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic [7:0] ring_out_data,

  output cfg_t       shadow,
  output logic       req_toggle,
  input  logic       ack_toggle,
  input  logic       core_ready,
  input  cfg_t       active
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;
  localparam logic [7:0] REPLY_HEADER = {OP_REPLY, 6'd0};

  // crossings from the core
  logic ack_seen;
  logic core_ready_seen;

  oxb_sync u_ack_sync (
    .clk     (ring_clk),
    .rst_n   (rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_seen)
  );

  oxb_sync u_ready_sync (
    .clk     (ring_clk),
    .rst_n   (rst_n),
    .async_in(core_ready),
    .sync_out(core_ready_seen)
  );

  // input buffer state
  logic       in_ready_q;
  logic       head_valid_q;
  logic       spare_valid_q;
  logic [7:0] head_q;
  logic [7:0] spare_q;

  // packet state: bytes still to come (3 for the address of a local read),
  // and whether the packet is ours
  logic [1:0] body_q;
  logic       local_q;

  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic [7:0] address_q;
  logic       req_q;

  // head decode
  logic [1:0] head_op;
  logic [5:0] head_hop;
  logic       at_header;
  logic       to_local;
  logic       unacked;
  logic       out_free;
  logic       allowed;
  logic       forward;
  logic       answer;
  logic       pop;

  assign head_op = head_q[7:6];
  assign head_hop = head_q[5:0];
  assign at_header = body_q == 2'd0;
  assign to_local = at_header ? head_hop == 6'd0 && head_op != OP_REPLY : local_q;
  // A core in reset drops any pending commit and realigns its acknowledge
  // when it leaves reset, so writes are not held back meanwhile.
  assign unacked = (req_q ^ ack_seen) && core_ready_seen;
  assign out_free = !out_valid_q || ring_out_ready;

  assign allowed = !(at_header && to_local) || !unacked;

  // A local read leaves as its reply, byte for byte.
  assign forward = !to_local;
  assign answer = at_header ? to_local && head_op == OP_READ : body_q == 2'd3;
  assign pop = head_valid_q && allowed && (!(forward || answer) || out_free);

  // input buffer
  logic push;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic spare_valid_d;

  assign push = ring_in_valid && in_ready_q;
  assign head_free = !head_valid_q || pop;
  assign head_load = head_free && (spare_valid_q || push);
  assign spare_load = push && !head_free;
  assign spare_valid_d = !head_free && (spare_valid_q || push);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q && !pop) || spare_valid_q || push;
      spare_valid_q <= spare_valid_d;
    end
  end

  // Ready also falls behind the header of a packet that must wait, so that
  // no byte after that header is taken until the packet may go on.
  logic       head_stays;
  logic [7:0] head_next;
  logic       head_next_valid;
  logic       header_next;
  logic       held_next;

  assign head_stays = head_valid_q && !pop;
  assign head_next = head_stays ? head_q : (spare_valid_q ? spare_q : ring_in_data);
  assign head_next_valid = head_stays || spare_valid_q || push;
  assign header_next = head_stays ? at_header : (pop ? (at_header ? head_op == OP_COMMIT : body_q != 2'd2) : at_header);

  // A commit that goes on in this cycle counts as unacknowledged already, since the request
  // toggle flips only at the next edge and the header behind it must not let another byte in.
  // A commit that finds the core not ready is consumed without flipping the toggle.
  logic commit;
  logic pending;

  assign commit = pop && at_header && to_local && head_op == OP_COMMIT && core_ready_seen;
  assign pending = unacked || commit;

  assign held_next = head_next_valid && header_next && head_next[5:0] == 6'd0 &&
      head_next[7:6] != OP_REPLY && pending;

  always_ff @(posedge ring_clk) begin
    if (!port_rst_n) in_ready_q <= 1'b0;
    else in_ready_q <= !spare_valid_d && !held_next;
  end

  logic head_clk;
  logic spare_clk;

  oxb_clock_gate u_head_gate (
    .clk        (ring_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  oxb_clock_gate u_spare_gate (
    .clk        (ring_clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : ring_in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= ring_in_data;
  end

  // packet state
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      body_q <= 2'd0;
      local_q <= 1'b0;
    end else if (pop) begin
      if (at_header) begin
        case (head_op)
          OP_WRITE: body_q <= 2'd2;
          OP_COMMIT: body_q <= 2'd0;
          default: body_q <= answer ? 2'd3 : 2'd1;
        endcase
        local_q <= to_local;
      end else begin
        body_q <= {1'b0, body_q == 2'd2};
      end
    end
  end

  // Read data, the active register as the core uses it
  // The core holds it still from the acknowledge on, and a read waits for that, so the bits are
  // sampled straight into the output register. Only a core reset can change them meanwhile.
  logic [7:0] read_data;

  always_comb begin
    case (head_q)
      REG_IN_WIDTH: read_data = active.in_width_m1;
      REG_IN_HEIGHT: read_data = active.in_height_m1;
      REG_OUT_WIDTH: read_data = active.out_width_m1;
      REG_KERNEL: read_data = {2'b00, active.kernel_w_m1, active.kernel_h_m1};
      REG_STEP: read_data = {active.skew_half, 2'b00, active.dilation_m1, active.stride_m1};
      REG_PAD: read_data = {active.pad_left, active.pad_top};
      REG_GROUPS: read_data = {2'b00, active.groups_m1};
      REG_SKEW: read_data = {4'b0000, active.skew};
      REG_ROW_BASE: read_data = active.row_base;
      REG_ROW_PITCH: read_data = active.row_pitch;
      default: read_data = 8'h00;
    endcase
  end

  // Commit record for the reply header: set by a commit accepted with the core ready, cleared
  // while the ring sees the core not ready. Every ring reset clears the core-ready
  // synchronizer and so loads it, which is why it has no reset of its own. The header also
  // looks at the synchronizer itself, since the record clears only at the next edge.
  logic kept_load;
  logic kept_clk;
  logic commit_kept_q;

  assign kept_load = commit || !core_ready_seen;

  oxb_clock_gate u_kept_gate (
    .clk        (ring_clk),
    .enable     (kept_load),
    .test_enable(scan_en),
    .gated_clk  (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    commit_kept_q <= core_ready_seen;
  end

  // output register
  logic       out_load;
  logic [7:0] out_next;

  assign out_load = pop && (forward || answer);

  always_comb begin
    if (answer) out_next = at_header ? {REPLY_HEADER[7:1], !(commit_kept_q && core_ready_seen)} : read_data;
    else if (at_header && head_op != OP_REPLY) out_next = {head_op, head_hop - 6'd1};
    else out_next = head_q;
  end

  always_ff @(posedge ring_clk) begin
    if (!port_rst_n) out_valid_q <= 1'b0;
    else out_valid_q <= out_load || (out_valid_q && !ring_out_ready);
  end

  logic out_clk;

  oxb_clock_gate u_out_gate (
    .clk        (ring_clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= out_next;
  end

  // local write: address byte, then data byte
  logic address_take;
  logic write;

  assign address_take = pop && !at_header && local_q && body_q == 2'd2;
  assign write = pop && !at_header && local_q && body_q == 2'd1;

  logic address_clk;

  oxb_clock_gate u_address_gate (
    .clk        (ring_clk),
    .enable     (address_take),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= head_q;
  end

  // shadow registers, one clock gate per address
  logic [CONFIG_REGS-1:0] hit;
  logic [CONFIG_REGS-1:0] shadow_clk;
  logic [7:0]             value;

  assign value = rst_n ? head_q : 8'h00;

  for (genvar r = 0; r < CONFIG_REGS; r++) begin : g_shadow_gate
    assign hit[r] = write && address_q == 8'(r);

    oxb_clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (hit[r] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk[r])
    );
  end

  logic [7:0] in_width_q;
  logic [7:0] in_height_q;
  logic [7:0] out_width_q;
  logic [5:0] kernel_q;
  logic [5:0] step_q;
  logic [7:0] pad_q;
  logic [5:0] groups_q;
  logic [3:0] skew_q;
  logic [7:0] row_base_q;
  logic [7:0] row_pitch_q;

  always_ff @(posedge shadow_clk[int'(REG_IN_WIDTH)]) begin
    in_width_q <= value;
  end

  always_ff @(posedge shadow_clk[int'(REG_IN_HEIGHT)]) begin
    in_height_q <= value;
  end

  always_ff @(posedge shadow_clk[int'(REG_OUT_WIDTH)]) begin
    out_width_q <= value;
  end

  always_ff @(posedge shadow_clk[int'(REG_KERNEL)]) begin
    kernel_q <= value[5:0];
  end

  always_ff @(posedge shadow_clk[int'(REG_STEP)]) begin
    step_q <= {value[7], value[4:0]};
  end

  always_ff @(posedge shadow_clk[int'(REG_PAD)]) begin
    pad_q <= value;
  end

  always_ff @(posedge shadow_clk[int'(REG_GROUPS)]) begin
    groups_q <= value[5:0];
  end

  always_ff @(posedge shadow_clk[int'(REG_SKEW)]) begin
    skew_q <= value[3:0];
  end

  always_ff @(posedge shadow_clk[int'(REG_ROW_BASE)]) begin
    row_base_q <= value;
  end

  always_ff @(posedge shadow_clk[int'(REG_ROW_PITCH)]) begin
    row_pitch_q <= value;
  end

  // register fields as the core holds them
  assign shadow.in_width_m1 = in_width_q;
  assign shadow.in_height_m1 = in_height_q;
  assign shadow.out_width_m1 = out_width_q;
  assign shadow.kernel_h_m1 = kernel_q[2:0];
  assign shadow.kernel_w_m1 = kernel_q[5:3];
  assign shadow.stride_m1 = step_q[1:0];
  assign shadow.dilation_m1 = step_q[4:2];
  assign shadow.skew_half = step_q[5];
  assign shadow.pad_top = pad_q[3:0];
  assign shadow.pad_left = pad_q[7:4];
  assign shadow.groups_m1 = groups_q;
  assign shadow.skew = skew_q;
  assign shadow.row_base = row_base_q;
  assign shadow.row_pitch = row_pitch_q;

  // commit request toggle
  always_ff @(posedge ring_clk) begin
    if (!rst_n) req_q <= 1'b0;
    else req_q <= req_q ^ commit;
  end

  assign ring_in_ready = in_ready_q;
  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;
  assign req_toggle = req_q;

endmodule
