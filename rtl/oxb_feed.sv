// Operand and weight feed of the tiles
//
// Descriptors become waves of twelve bank requests in the address
// generators, and oxb_wave grants them and times everything after the grant.
// Bank data then runs through fixed registers (R0 read data, R1 ingress
// switches, R2 middle switches, R3 group repeaters) to the tiles in G+7, and
// each wave's weight beat leaves the staging FIFO when the wave completes and
// reaches the tiles seven cycles later, read from its FIFO entry into one register that
// drives the weight ports of all twelve tiles.

module oxb_feed
  import oxb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic                                  scan_en,

  input  cfg_t                                  cfg,
  input  logic                                  commit_pending,
  output logic                                  commit_take,

  input  logic                                  desc_valid,
  output logic                                  desc_ready,
  input  logic [DESC_BITS-1:0]                  desc_data,

  input  logic                                  wgt_valid,
  output logic                                  wgt_ready,
  input  logic [WGT_PORT_BITS-1:0]              wgt_data,

  output logic [BANKS-1:0]                      bank_req_valid,
  output logic [BANKS*ADDR_BITS-1:0]            bank_req_addr,
  input  logic [BANKS*WORD_BITS-1:0]            bank_rdata,

  output logic [GROUPS-1:0][EGRESS_BITS-1:0]    group_egress,
  output logic [GROUPS-1:0]                     group_wgt_load,
  output logic [GROUPS-1:0][WGT_BITS-1:0]       group_wgt_data,
  output logic [GROUPS-1:0]                     group_step,
  output logic [GROUPS-1:0]                     group_step_first,
  output logic [GROUPS-1:0]                     group_step_last,
  output logic [COLUMNS-1:0]                    tile_opnd_load,
  output logic [COLUMNS-1:0]                    tile_opnd_zero,
  output logic [COLUMNS-1:0][1:0]               tile_opnd_lane,
  output logic                                  drain_valid,
  output logic [3:0]                            drain_pixels_m1,
  input  logic                                  drain_credit
);

  // descriptor queue
  logic       head_valid;
  logic [3:0] head_count_m1;
  logic [7:0] head_out_x;
  logic [7:0] head_out_y;
  logic       head_pop;
  logic       armed;
  logic       generators_empty;
  logic       wave_idle;
  logic       pipe_empty;

  assign pipe_empty = generators_empty & wave_idle;

  oxb_desc_queue u_desc_queue (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .commit_pending(commit_pending),
    .pipe_empty(pipe_empty),
    .commit_take(commit_take),
    .head_valid(head_valid),
    .head_count_m1(head_count_m1),
    .head_out_x(head_out_x),
    .head_out_y(head_out_y),
    .head_pop(head_pop),
    .armed(armed)
  );

  // address generators
  logic                              wave_valid;
  logic                              wave_ready;
  logic [COLUMNS-1:0]                wave_need;
  logic [COLUMNS-1:0][3:0]           wave_bank;
  logic [COLUMNS-1:0][ADDR_BITS-1:0] wave_word;
  logic                              wave_first;
  logic                              wave_last;
  logic [3:0]                        wave_pixels_m1;

  oxb_addr_gen u_addr_gen (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .head_valid(head_valid),
    .head_count_m1(head_count_m1),
    .head_out_x(head_out_x),
    .head_out_y(head_out_y),
    .head_pop(head_pop),
    .wave_valid(wave_valid),
    .wave_ready(wave_ready),
    .wave_need(wave_need),
    .wave_bank(wave_bank),
    .wave_word(wave_word),
    .wave_first(wave_first),
    .wave_last(wave_last),
    .wave_pixels_m1(wave_pixels_m1),
    .empty(generators_empty)
  );

  // request table and route stage
  logic                              wgt_staged;
  logic                              wgt_pop;
  logic [QUADS-1:0][MIDDLES-1:0][1:0] ingress_select;
  logic [QUADS-1:0][MIDDLES-1:0]     ingress_valid;
  logic [MIDDLES-1:0][GROUPS-1:0][1:0] middle_select;
  logic [MIDDLES-1:0][GROUPS-1:0]    middle_valid;

  oxb_wave u_wave (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .wave_valid(wave_valid),
    .wave_ready(wave_ready),
    .wave_need(wave_need),
    .wave_bank(wave_bank),
    .wave_word(wave_word),
    .wave_first(wave_first),
    .wave_last(wave_last),
    .wave_pixels_m1(wave_pixels_m1),
    .wgt_staged(wgt_staged),
    .wgt_pop(wgt_pop),
    .bank_req_valid(bank_req_valid),
    .bank_req_addr(bank_req_addr),
    .ingress_select(ingress_select),
    .ingress_valid(ingress_valid),
    .middle_select(middle_select),
    .middle_valid(middle_valid),
    .tile_opnd_load(tile_opnd_load),
    .tile_opnd_zero(tile_opnd_zero),
    .tile_opnd_lane(tile_opnd_lane),
    .group_step(group_step),
    .group_step_first(group_step_first),
    .group_step_last(group_step_last),
    .drain_valid(drain_valid),
    .drain_pixels_m1(drain_pixels_m1),
    .drain_credit(drain_credit),
    .idle(wave_idle)
  );

  // weight staging and pipeline
  logic                wave_take;
  logic                beat_load;
  logic [WGT_BITS-1:0] beat_data;

  assign wave_take = wave_valid & wave_ready;

  oxb_weight_fifo u_weight_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .armed(armed),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wave_take(wave_take),
    .wgt_staged(wgt_staged),
    .wgt_pop(wgt_pop),
    .beat_load(beat_load),
    .beat_data(beat_data)
  );

  oxb_weight_pipe u_weight_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .wgt_pop(wgt_pop),
    .beat_load(beat_load)
  );

  // last weight pipeline stage, one register for the three groups
  logic                beat_clk;
  logic [WGT_BITS-1:0] beat_q;

  oxb_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= beat_data;
  end

  // R0 read data
  logic [BANKS-1:0][WORD_BITS-1:0] read_data;

  oxb_read_data u_read_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bank_req_valid(bank_req_valid),
    .bank_rdata(bank_rdata),
    .read_data(read_data)
  );

  // R1 ingress switches, one per quad
  localparam int BANKS_PER_QUAD = BANKS / QUADS;

  logic [QUADS-1:0][MIDDLES-1:0][WORD_BITS-1:0] ingress_data;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    oxb_ingress_switch u_ingress (
      .clk(clk),
      .scan_en(scan_en),
      .bank_data(read_data[q*BANKS_PER_QUAD +: BANKS_PER_QUAD]),
      .select(ingress_select[q]),
      .valid(ingress_valid[q]),
      .out_data(ingress_data[q])
    );
  end

  // R2 middle switches
  logic [MIDDLES-1:0][GROUPS-1:0][WORD_BITS-1:0] middle_data;
  logic [MIDDLES-1:0][GROUPS-1:0]                middle_data_valid;

  for (genvar m = 0; m < MIDDLES; m++) begin : g_middle
    logic [QUADS-1:0][WORD_BITS-1:0] middle_in;

    for (genvar q = 0; q < QUADS; q++) begin : g_in
      assign middle_in[q] = ingress_data[q][m];
    end

    oxb_middle_switch u_middle (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ingress_data(middle_in),
      .select(middle_select[m]),
      .valid(middle_valid[m]),
      .out_data(middle_data[m]),
      .out_valid(middle_data_valid[m])
    );
  end

  // R3 group repeaters, egress lane m from middle switch m
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [MIDDLES-1:0][WORD_BITS-1:0] lane_data;
    logic [MIDDLES-1:0]                lane_valid;

    for (genvar m = 0; m < MIDDLES; m++) begin : g_lane
      assign lane_data[m] = middle_data[m][g];
      assign lane_valid[m] = middle_data_valid[m][g];
    end

    oxb_group_repeater u_repeater (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lane_data(lane_data),
      .lane_valid(lane_valid),
      .egress(group_egress[g]),
      .beat_load(beat_load),
      .wgt_load(group_wgt_load[g])
    );

    assign group_wgt_data[g] = beat_q;
  end

endmodule
