// Active configuration and the core side of the commit handshake

// The request toggle and the ring's running indication are synchronized in.
// A commit is pending while the request differs from the acknowledge, which
// doubles as the seen-request value, and commit_take copies the shadow
// registers and flips the acknowledge. While the ring is seen in reset the
// acknowledge is held at the request's reset value, and once both sides are
// up it first takes the request's current value, then reports ready.
module oxb_config
  import oxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_toggle,
  input  logic ring_running,
  input  cfg_t shadow,

  input  logic commit_take,
  output logic commit_pending,
  output cfg_t cfg,
  output logic ack_toggle,
  output logic core_ready
);

  // crossings from the ring
  // Both synchronizers restart with the core, so they hold real values
  // from the third cycle on. Until then the ring reads as in reset, which
  // keeps the acknowledge from being aligned to a stale request.
  logic req_seen;
  logic ring_live;

  oxb_sync u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(req_toggle),
    .sync_out(req_seen)
  );

  oxb_sync u_running_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(ring_running),
    .sync_out(ring_live)
  );

  // handshake
  logic ack_q;
  logic ready_q;
  logic pending_q;
  logic ack_next;

  assign ack_next = ack_q ^ commit_take;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_live) begin
      ack_q <= 1'b0;
      ready_q <= 1'b0;
      pending_q <= 1'b0;
    end else if (!ready_q) begin
      ack_q <= req_seen;
      ready_q <= 1'b1;
      pending_q <= 1'b0;
    end else begin
      ack_q <= ack_next;
      pending_q <= req_seen ^ ack_next;
    end
  end

  // active configuration
  // The shadow bits are a qualified crossing: the ring holds back every
  // local write from the request flip until it sees the acknowledge.
  logic cfg_clk;
  cfg_t cfg_q;

  oxb_clock_gate u_cfg_gate (
    .clk        (clk),
    .enable     (commit_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_q <= rst_n ? shadow : '0;
  end

  assign commit_pending = pending_q;
  assign cfg = cfg_q;
  assign ack_toggle = ack_q;
  assign core_ready = ready_q;

  // The take is decided on the cycle before it, so a ring reset seen in between may already have
  // cleared pending_q. The shadow is still whole then, since it clears a ring cycle later.
  take_when_pending: assert property (@(posedge clk) disable iff (!rst_n) commit_take |-> $past(pending_q));

endmodule
