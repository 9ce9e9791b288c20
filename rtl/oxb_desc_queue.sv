// Descriptor queue
//
// Holds up to DESC_DEPTH window descriptors and hands the head to the address
// generators. A descriptor that starts a new configuration stops at the head
// until a commit is pending and no window is in flight, then commit_take
// pulses and the descriptor leaves once the new values have reached the
// generators. After a core reset we accept and drop descriptors until one with
// new_config arrives, and only then is the weight port opened (armed).

module oxb_desc_queue
  import oxb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,

  input  logic                 commit_pending,
  input  logic                 pipe_empty,
  output logic                 commit_take,

  output logic                 head_valid,
  output logic [3:0]           head_count_m1,
  output logic [7:0]           head_out_x,
  output logic [7:0]           head_out_y,
  input  logic                 head_pop,

  output logic                 armed
);

  // bits 63:21 are reserved and never stored
  localparam int KEEP_BITS = DESC_OUT_Y_LSB + 8;
  localparam int COUNT_BITS = $clog2(DESC_DEPTH + 1);

  // entry 0 is the head, and a pop shifts the rest down
  logic [KEEP_BITS-1:0]  entry_q [DESC_DEPTH];
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  ready_q;
  logic                  armed_q;
  logic                  take_q;
  logic                  settle_q;
  logic                  committed_q;

  logic                  accept;
  logic                  push;
  logic [COUNT_BITS-1:0] push_slot;
  logic                  head_present;
  logic                  head_new_config;
  logic                  commit_go;

  // port side
  assign accept = desc_valid & ready_q;
  assign push = accept & (armed_q | desc_data[DESC_NEW_CONFIG]);

  assign count_next = count_q + COUNT_BITS'(push) - COUNT_BITS'(head_pop);
  assign push_slot = count_q - COUNT_BITS'(head_pop);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= count_next < COUNT_BITS'(DESC_DEPTH);
    end
  end

  // entries
  for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic                 fill;
    logic [KEEP_BITS-1:0] next_entry;

    assign fill = push && push_slot == COUNT_BITS'(k);

    // The shift select leaves desc_valid out, so that the port reaches the entries only through
    // the clock gate. A slot at push_slot with no push is empty after the pop, so it may take the
    // port's bits instead of its (equally empty) neighbour's.
    if (k < DESC_DEPTH - 1) begin : g_shift
      assign next_entry = head_pop && push_slot != COUNT_BITS'(k) ? entry_q[k+1] : desc_data[KEEP_BITS-1:0];
    end else begin : g_last
      assign next_entry = desc_data[KEEP_BITS-1:0];
    end

    logic [KEEP_BITS-1:0] value_q;

    oxb_clock_gate u_gate (
      .clk(clk),
      .enable(head_pop | fill),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= next_entry;
    end

    assign entry_q[k] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      armed_q <= 1'b0;
    end else begin
      count_q <= count_next;
      armed_q <= armed_q | (accept & desc_data[DESC_NEW_CONFIG]);
    end
  end

  // head and commit hold
  assign head_present = count_q != '0;
  assign head_new_config = entry_q[0][DESC_NEW_CONFIG];

  assign commit_go = head_present & head_new_config & commit_pending & pipe_empty & ~take_q & ~settle_q & ~committed_q;

  // The configuration block copies at the end of the take cycle and the
  // generators register cfg once more, so the descriptor may leave two
  // cycles after the take. committed_q then holds until it leaves, so a
  // lingering commit_pending is not taken twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      settle_q <= 1'b0;
      committed_q <= 1'b0;
    end else begin
      take_q <= commit_go;
      settle_q <= take_q;
      committed_q <= settle_q | (committed_q & ~head_pop);
    end
  end

  assign head_valid = head_present & (~head_new_config | committed_q);
  assign head_count_m1 = entry_q[0][DESC_COUNT_LSB +: 4];
  assign head_out_x = entry_q[0][DESC_OUT_X_LSB +: 8];
  assign head_out_y = entry_q[0][DESC_OUT_Y_LSB +: 8];

  assign desc_ready = ready_q;
  assign commit_take = take_q;
  assign armed = armed_q;

endmodule
