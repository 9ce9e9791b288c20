// Four-state reset check of oxb_top and oxb_tile, from an all-X start
`timescale 1ns/1ps

`ifndef OXB_OC
`define OXB_OC 4
`endif

// oxb_top: every control output is known once its reset has acted, and idle after it
module reset_check_top;

  // The interface's shortest reset is 8 ring_clk cycles (40 ns). The check
  // holds 20 ns unless +reset_ns says otherwise, with no input offered. An
  // output may take up to 8 cycles of its clock after the reset is asserted
  // to settle, so it is judged from the later of that and the release.
  real reset_ns = 20.0;
  real check_ns = 300.0;
  real period_ns = 0.667;
  localparam int SETTLE_CYCLES = 8;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;
  logic [15:0]   bank_req_valid;
  logic [127:0]  bank_req_addr;
  logic [1023:0] bank_rdata = 'x;
  logic          wgt_valid = 1'b0;
  logic          wgt_ready;
  logic [255:0]  wgt_data = 'x;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [63:0]   desc_data = 'x;
  logic          psum_valid;
  logic          psum_ready = 1'b0;
  logic          psum_first;
  logic          psum_last;
  logic [255:0]  psum_data;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data = 'x;
  logic          ring_out_valid;
  logic          ring_out_ready = 1'b0;
  logic [7:0]    ring_out_data;

  oxb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr (bank_req_addr),
    .bank_rdata    (bank_rdata),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .psum_valid    (psum_valid),
    .psum_ready    (psum_ready),
    .psum_first    (psum_first),
    .psum_last     (psum_last),
    .psum_data     (psum_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(2.5) ring_clk = 1'b1;
      #(2.5) ring_clk = 1'b0;
    end
  end

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // judging
  int errors = 0;
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int unsigned core_from = 0;
  int unsigned ring_from = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %.3f ns: %s", $realtime, message);
  endtask

  // scan_out is left out: after stitching it carries the last flop of each
  // chain, a data flop with no reset.
  always @(negedge clk)
    if (core_judged && cycle >= core_from) begin
      if ($isunknown(desc_ready))
        fail("desc_ready is unknown");
      if ($isunknown(wgt_ready))
        fail("wgt_ready is unknown");
      if ($isunknown(psum_valid))
        fail("psum_valid is unknown");
      if ($isunknown(psum_first))
        fail("psum_first is unknown");
      if ($isunknown(psum_last))
        fail("psum_last is unknown");
      if ($isunknown(bank_req_valid))
        fail($sformatf("bank_req_valid is %b", bank_req_valid));
    end

  always @(negedge ring_clk)
    if (ring_judged && ring_cycle >= ring_from) begin
      if ($isunknown(ring_in_ready))
        fail("ring_in_ready is unknown");
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
    end

  // With every source idle, these are the values after any reset.
  task automatic expect_idle(input string phase);
    if ({desc_ready, ring_in_ready} !== 2'b11)
      fail($sformatf("%s: desc_ready %b and ring_in_ready %b, both must be high", phase,
                     desc_ready, ring_in_ready));
    if ({wgt_ready, psum_valid, psum_first, psum_last, ring_out_valid} !== '0
        || bank_req_valid !== '0)
      fail($sformatf("%s: wgt_ready %b psum_valid %b psum_first %b psum_last %b ring_out_valid %b bank_req_valid %h, all must be low",
                     phase, wgt_ready, psum_valid, psum_first, psum_last, ring_out_valid,
                     bank_req_valid));
  endtask

  task automatic core_reset();
    int unsigned asserted;
    @(negedge clk);
    rst_n = 1'b0;
    asserted = cycle;
    #(reset_ns);
    @(negedge clk);
    rst_n = 1'b1;
    core_from = cycle > asserted + SETTLE_CYCLES ? cycle : asserted + SETTLE_CYCLES;
    core_judged = 1'b1;
  endtask

  task automatic ring_reset();
    int unsigned asserted;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    asserted = ring_cycle;
    #(reset_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_from = ring_cycle > asserted + SETTLE_CYCLES ? ring_cycle : asserted + SETTLE_CYCLES;
    ring_judged = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    $display("reset check of oxb_top: resets held %.1f ns, clk %.3f ns, ring_clk 5 ns", reset_ns,
             period_ns);

    // power-up: both resets from time 0, released each at its own clock
    fork
      begin
        #(reset_ns);
        @(negedge clk);
        rst_n = 1'b1;
        core_from = cycle > SETTLE_CYCLES ? cycle : SETTLE_CYCLES;
        core_judged = 1'b1;
      end
      begin
        #(reset_ns);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_from = ring_cycle > SETTLE_CYCLES ? ring_cycle : SETTLE_CYCLES;
        ring_judged = 1'b1;
      end
    join
    #(check_ns);
    expect_idle("after power-up");

    // each reset alone, the other domain judged throughout
    core_reset();
    #(check_ns);
    expect_idle("after the core reset");

    ring_reset();
    #(check_ns);
    expect_idle("after the ring reset");

    if (errors == 0)
      $display("RESET CHECK PASS oxb_top");
    else begin
      $display("RESET CHECK FAIL oxb_top, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

// oxb_tile: unknown step controls at a reset never reach the drain
module reset_check_tile;

  localparam int OC = `OXB_OC;
  localparam int WGT_BITS = 64 * OC;
  localparam int DRAIN_BITS = 32 * OC;

  // In the top the tile's reset lasts as long as the core reset (20 ns, or
  // 27 cycles), and the step controls come from registers without reset,
  // which are unknown at power-up until one cycle into the tile's reset.
  int reset_cycles = 27;
  int check_cycles = 100;
  real period_ns = 0.667;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'bx;
  logic                  scan_en = 1'b0;
  logic [3:0]            scan_in = '0;
  logic [3:0]            scan_out;
  logic [255:0]          egress_data = 'x;
  logic                  opnd_load = 1'bx;
  logic                  opnd_zero = 1'bx;
  logic [1:0]            opnd_lane = 'x;
  logic                  wgt_load = 1'bx;
  logic [WGT_BITS-1:0]   wgt_data = 'x;
  logic                  step = 1'bx;
  logic                  step_first = 1'bx;
  logic                  step_last = 1'bx;
  logic [DRAIN_BITS-1:0] drain_data;

  oxb_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .egress_data(egress_data),
    .opnd_load  (opnd_load),
    .opnd_zero  (opnd_zero),
    .opnd_lane  (opnd_lane),
    .wgt_load   (wgt_load),
    .wgt_data   (wgt_data),
    .step       (step),
    .step_first (step_first),
    .step_last  (step_last),
    .drain_data (drain_data)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %.3f ns: %s", $realtime, message);
  endtask

  task automatic idle_controls();
    opnd_load = 1'b0;
    opnd_zero = 1'b0;
    opnd_lane = 2'd0;
    wgt_load = 1'b0;
    step = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
    egress_data = 'x;
    wgt_data = 'x;
  endtask

  // One-step window: operand bytes all `value`, weight byte 8o+i = o+1, so
  // channel o sums to 8 x value x (o+1). Other lanes stay unknown.
  task automatic one_step_window(input int value, output logic [DRAIN_BITS-1:0] expected);
    @(negedge clk);
    idle_controls();
    opnd_load = 1'b1;
    opnd_lane = 2'd2;
    egress_data[128 +: 64] = {8{8'(value)}};
    wgt_load = 1'b1;
    for (int o = 0; o < OC; o++) begin
      wgt_data[64*o +: 64] = {8{8'(o + 1)}};
      expected[32*o +: 32] = 32'(8 * value * (o + 1));
    end
    @(negedge clk);
    idle_controls();
    step = 1'b1;
    step_first = 1'b1;
    step_last = 1'b1;
    @(negedge clk);
    idle_controls();
  endtask

  // the drain must show `expected` in every one of `count` cycles
  task automatic hold_check(input logic [DRAIN_BITS-1:0] expected, input int count,
                            input string phase);
    repeat (count) begin
      @(negedge clk);
      if (drain_data !== expected) begin
        fail($sformatf("%s: drain_data %h, expected %h", phase, drain_data, expected));
      end
    end
  endtask

  logic [DRAIN_BITS-1:0] first_sums;
  logic [DRAIN_BITS-1:0] second_sums;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset check of oxb_tile: reset held %0d cycles, clk %.3f ns", reset_cycles,
             period_ns);

    // power-up: reset unknown for 4 cycles, as behind the top's reset tree
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    idle_controls();
    repeat (reset_cycles - 1) @(negedge clk);
    rst_n = 1'b1;

    // a known window lands in s+4 and then holds
    one_step_window(1, first_sums);
    repeat (2) @(negedge clk);
    hold_check(first_sums, check_cycles, "after power-up");

    // Unknown step controls in the two cycles before the reset and in its
    // first cycle are dropped, so the drain keeps its value through the
    // reset and after it.
    @(negedge clk);
    step = 1'bx;
    step_first = 1'bx;
    step_last = 1'bx;
    @(negedge clk);
    if (drain_data !== first_sums)
      fail("drain_data changed before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    hold_check(first_sums, 1, "first reset cycle");
    idle_controls();
    hold_check(first_sums, reset_cycles - 1, "during the reset");
    rst_n = 1'b1;
    hold_check(first_sums, check_cycles, "after the reset");

    // the column still works
    one_step_window(2, second_sums);
    repeat (2) @(negedge clk);
    hold_check(second_sums, check_cycles, "second window");

    if (errors == 0)
      $display("RESET CHECK PASS oxb_tile");
    else begin
      $display("RESET CHECK FAIL oxb_tile, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
