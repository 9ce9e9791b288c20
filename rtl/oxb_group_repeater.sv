// Egress bus registers and the weight load mark placed at one group of tiles

module oxb_group_repeater
  import oxb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [MIDDLES-1:0][WORD_BITS-1:0]  lane_data,
  input  logic [MIDDLES-1:0]                 lane_valid,
  output logic [EGRESS_BITS-1:0]             egress,

  input  logic                               beat_load,
  output logic                               wgt_load
);

  // egress lanes
  for (genvar m = 0; m < MIDDLES; m++) begin : g_lane
    logic                 lane_clk;
    logic [WORD_BITS-1:0] word_q;

    oxb_clock_gate u_gate (
      .clk(clk),
      .enable(lane_valid[m]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word_q <= lane_data[m];
    end

    assign egress[m*WORD_BITS +: WORD_BITS] = word_q;
  end

  // load mark of the last weight pipeline stage, whose data register the groups share
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_load <= 1'b0;
    end else begin
      wgt_load <= beat_load;
    end
  end

endmodule
