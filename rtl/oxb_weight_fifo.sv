// Weight staging FIFO at the north edge, which also keeps each beat until the tiles take it
//
// The port and the waves see a FIFO of WGT_FIFO_DEPTH beats. A popped beat stays in its entry
// until the weight register loads it, WGT_PIPE_STAGES - 1 cycles after the pop, so a beat is
// written once and read once. Up to its pop a beat is followed by at most WGT_FIFO_DEPTH - 1
// pushes, and after it by one a cycle, so WGT_FIFO_DEPTH + WGT_PIPE_STAGES - 2 entries written
// in turn are enough: an entry is written again at the earliest on the edge that reads it.

module oxb_weight_fifo
  import oxb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic                     armed,
  input  logic                     wgt_valid,
  output logic                     wgt_ready,
  input  logic [WGT_PORT_BITS-1:0] wgt_data,

  input  logic                     wave_take,
  output logic                     wgt_staged,
  input  logic                     wgt_pop,

  input  logic                     beat_load,
  output logic [WGT_BITS-1:0]      beat_data
);

  localparam int PTR_BITS = $clog2(WGT_FIFO_DEPTH);
  localparam int STORE_DEPTH = WGT_FIFO_DEPTH + WGT_PIPE_STAGES - 2;
  localparam int STORE_BITS = $clog2(STORE_DEPTH);

  logic [WGT_BITS-1:0] entry_q [STORE_DEPTH];
  logic [STORE_BITS-1:0] write_ptr_q;
  logic [STORE_BITS-1:0] beat_ptr_q;
  logic [PTR_BITS:0]   count_q;
  logic [PTR_BITS:0]   count_next;
  logic [PTR_BITS:0]   unclaimed_q;
  logic [PTR_BITS:0]   unclaimed_next;
  logic                ready_q;
  logic                staged_q;

  logic                push;

  // port side, bits above 64 x OC are dropped
  assign push = wgt_valid & ready_q;
  assign count_next = count_q + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(wgt_pop);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= armed && count_next < (PTR_BITS+1)'(WGT_FIFO_DEPTH);
    end
  end

  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
    logic                entry_clk;
    logic [WGT_BITS-1:0] value_q;

    oxb_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr_q == STORE_BITS'(k)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= wgt_data[WGT_BITS-1:0];
    end

    assign entry_q[k] = value_q;
  end

  // A loaded wave claims the oldest unclaimed beat and pops it when it
  // completes. Beats beyond the claimed one stay staged for the next wave.
  // wave_take comes late from the grant loop, so both outcomes are formed
  // first and it only selects between them.
  logic [PTR_BITS:0] unclaimed_kept;
  logic              staged_kept;
  logic              staged_taken;

  assign unclaimed_kept = unclaimed_q + (PTR_BITS+1)'(push);
  assign staged_kept = unclaimed_kept != '0;
  assign staged_taken = unclaimed_kept > (PTR_BITS+1)'(1);
  assign unclaimed_next = unclaimed_kept - (PTR_BITS+1)'(wave_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      beat_ptr_q <= '0;
      count_q <= '0;
      unclaimed_q <= '0;
      staged_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q == STORE_BITS'(STORE_DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      end
      if (beat_load) begin
        beat_ptr_q <= beat_ptr_q == STORE_BITS'(STORE_DEPTH - 1) ? '0 : beat_ptr_q + 1'b1;
      end
      count_q <= count_next;
      unclaimed_q <= unclaimed_next;
      staged_q <= wave_take ? staged_taken : staged_kept;
    end
  end

  assign wgt_ready = ready_q;
  assign wgt_staged = staged_q;
  // The pointer's codes above the last entry read zero rather than an open value.
  always_comb begin
    beat_data = '0;
    for (int k = 0; k < STORE_DEPTH; k++) begin
      if (beat_ptr_q == STORE_BITS'(k)) begin
        beat_data = entry_q[k];
      end
    end
  end

  // No entry is written again before the weight register has loaded its beat: a live bit for each
  // entry, set by the write and cleared by the load, may be set again only on that load's edge.
  // The live bits are for simulation alone, and synthesis leaves them out.
`ifndef SYNTHESIS
  logic [STORE_DEPTH-1:0] live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      for (int k = 0; k < STORE_DEPTH; k++) begin
        if (push && write_ptr_q == STORE_BITS'(k)) begin
          live_q[k] <= 1'b1;
        end else if (beat_load && beat_ptr_q == STORE_BITS'(k)) begin
          live_q[k] <= 1'b0;
        end
      end
    end
  end

  store_no_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !live_q[write_ptr_q] || (beat_load && beat_ptr_q == write_ptr_q));
  beat_from_live_entry: assert property (@(posedge clk) disable iff (!rst_n)
    beat_load |-> live_q[beat_ptr_q]);
`endif

endmodule
