// Visaginas-OXB control top

module oxb_top
  import oxb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  output logic [BANKS-1:0]              bank_req_valid,
  output logic [BANKS*ADDR_BITS-1:0]    bank_req_addr,
  input  logic [BANKS*WORD_BITS-1:0]    bank_rdata,

  input  logic                          wgt_valid,
  output logic                          wgt_ready,
  input  logic [WGT_PORT_BITS-1:0]      wgt_data,

  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [DESC_BITS-1:0]          desc_data,

  output logic                          psum_valid,
  input  logic                          psum_ready,
  output logic                          psum_first,
  output logic                          psum_last,
  output logic [PSUM_PORT_BITS-1:0]     psum_data,

  input  logic                          ring_in_valid,
  output logic                          ring_in_ready,
  input  logic [7:0]                    ring_in_data,
  output logic                          ring_out_valid,
  input  logic                          ring_out_ready,
  output logic [7:0]                    ring_out_data
);

  // resets
  logic               core_rst_n;
  logic               core_port_rst_n;
  logic               collector_rst_n;
  logic               collector_port_rst_n;
  logic [COLUMNS-1:0] tile_rst_n;
  logic               ring_logic_rst_n;
  logic               ring_port_rst_n;
  logic               ring_running;

  oxb_reset u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .core_rst_n          (core_rst_n),
    .core_port_rst_n     (core_port_rst_n),
    .collector_rst_n     (collector_rst_n),
    .collector_port_rst_n(collector_port_rst_n),
    .tile_rst_n          (tile_rst_n),
    .ring_logic_rst_n    (ring_logic_rst_n),
    .ring_port_rst_n     (ring_port_rst_n),
    .ring_running        (ring_running)
  );

  // configuration ring and commit handshake
  cfg_t shadow;
  cfg_t cfg;
  logic req_toggle;
  logic ack_toggle;
  logic core_ready;
  logic commit_pending;
  logic commit_take;

  oxb_ring u_ring (
    .ring_clk      (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .port_rst_n    (ring_port_rst_n),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .shadow        (shadow),
    .req_toggle    (req_toggle),
    .ack_toggle    (ack_toggle),
    .core_ready    (core_ready),
    .active        (cfg)
  );

  oxb_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req_toggle    (req_toggle),
    .ring_running  (ring_running),
    .shadow        (shadow),
    .commit_take   (commit_take),
    .commit_pending(commit_pending),
    .cfg           (cfg),
    .ack_toggle    (ack_toggle),
    .core_ready    (core_ready)
  );

  // operand feed
  logic [GROUPS-1:0][EGRESS_BITS-1:0] group_egress;
  logic [GROUPS-1:0]                  group_wgt_load;
  logic [GROUPS-1:0][WGT_BITS-1:0]    group_wgt_data;
  logic [GROUPS-1:0]                  group_step;
  logic [GROUPS-1:0]                  group_step_first;
  logic [GROUPS-1:0]                  group_step_last;
  logic [COLUMNS-1:0]                 tile_opnd_load;
  logic [COLUMNS-1:0]                 tile_opnd_zero;
  logic [COLUMNS-1:0][1:0]            tile_opnd_lane;
  logic                               drain_valid;
  logic [3:0]                         drain_pixels_m1;
  logic                               drain_credit;

  oxb_feed u_feed (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .wgt_valid       (wgt_valid),
    .wgt_ready       (wgt_ready),
    .wgt_data        (wgt_data),
    .bank_req_valid  (bank_req_valid),
    .bank_req_addr   (bank_req_addr),
    .bank_rdata      (bank_rdata),
    .cfg             (cfg),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .group_egress    (group_egress),
    .group_wgt_load  (group_wgt_load),
    .group_wgt_data  (group_wgt_data),
    .group_step      (group_step),
    .group_step_first(group_step_first),
    .group_step_last (group_step_last),
    .tile_opnd_load  (tile_opnd_load),
    .tile_opnd_zero  (tile_opnd_zero),
    .tile_opnd_lane  (tile_opnd_lane),
    .drain_valid     (drain_valid),
    .drain_pixels_m1 (drain_pixels_m1),
    .drain_credit    (drain_credit)
  );

  // partial-sum collector
  logic [COLUMNS-1:0][DRAIN_BITS-1:0] drain_data;

  oxb_collector u_collector (
    .clk            (clk),
    .rst_n          (collector_rst_n),
    .port_rst_n     (collector_port_rst_n),
    .scan_en        (scan_en),
    .drain_valid    (drain_valid),
    .drain_pixels_m1(drain_pixels_m1),
    .drain_data     (drain_data),
    .drain_credit   (drain_credit),
    .psum_valid     (psum_valid),
    .psum_ready     (psum_ready),
    .psum_first     (psum_first),
    .psum_last      (psum_last),
    .psum_data      (psum_data)
  );

  // scan chains
  // Core chain k runs through tile chains 6k to 6k+5, counted as
  // 4 x tile + chain. The top's own flops join after placement, and the
  // ring chain stays open until then.
  localparam int TILE_CHAIN_COUNT = COLUMNS * TILE_SCAN_CHAINS;
  localparam int LINKS = TILE_CHAIN_COUNT / CORE_SCAN_CHAINS;

  logic [COLUMNS-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [COLUMNS-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;
  logic [TILE_CHAIN_COUNT-1:0]              link_in;
  logic [TILE_CHAIN_COUNT-1:0]              link_out;

  assign tile_scan_in = link_in;
  assign link_out = tile_scan_out;

  for (genvar q = 0; q < TILE_CHAIN_COUNT; q++) begin : g_link
    if (q % LINKS == 0) begin : g_head
      assign link_in[q] = scan_in[q / LINKS];
    end else begin : g_next
      assign link_in[q] = link_out[q - 1];
    end
  end

  for (genvar k = 0; k < CORE_SCAN_CHAINS; k++) begin : g_chain
    assign scan_out[k] = link_out[k * LINKS + LINKS - 1];
  end

  assign scan_out[CORE_SCAN_CHAINS] = 1'b0;

  // tiles
  // Each tile is written out by hand, because synthesis turns instances
  // made in a loop into escaped names that the floorplan would have to match.

  oxb_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0]),
    .egress_data(group_egress[0]),
    .opnd_load  (tile_opnd_load[0]),
    .opnd_zero  (tile_opnd_zero[0]),
    .opnd_lane  (tile_opnd_lane[0]),
    .wgt_load   (group_wgt_load[0]),
    .wgt_data   (group_wgt_data[0]),
    .step       (group_step[0]),
    .step_first (group_step_first[0]),
    .step_last  (group_step_last[0]),
    .drain_data (drain_data[0])
  );

  oxb_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1]),
    .egress_data(group_egress[0]),
    .opnd_load  (tile_opnd_load[1]),
    .opnd_zero  (tile_opnd_zero[1]),
    .opnd_lane  (tile_opnd_lane[1]),
    .wgt_load   (group_wgt_load[0]),
    .wgt_data   (group_wgt_data[0]),
    .step       (group_step[0]),
    .step_first (group_step_first[0]),
    .step_last  (group_step_last[0]),
    .drain_data (drain_data[1])
  );

  oxb_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2]),
    .egress_data(group_egress[0]),
    .opnd_load  (tile_opnd_load[2]),
    .opnd_zero  (tile_opnd_zero[2]),
    .opnd_lane  (tile_opnd_lane[2]),
    .wgt_load   (group_wgt_load[0]),
    .wgt_data   (group_wgt_data[0]),
    .step       (group_step[0]),
    .step_first (group_step_first[0]),
    .step_last  (group_step_last[0]),
    .drain_data (drain_data[2])
  );

  oxb_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3]),
    .egress_data(group_egress[0]),
    .opnd_load  (tile_opnd_load[3]),
    .opnd_zero  (tile_opnd_zero[3]),
    .opnd_lane  (tile_opnd_lane[3]),
    .wgt_load   (group_wgt_load[0]),
    .wgt_data   (group_wgt_data[0]),
    .step       (group_step[0]),
    .step_first (group_step_first[0]),
    .step_last  (group_step_last[0]),
    .drain_data (drain_data[3])
  );

  oxb_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4]),
    .egress_data(group_egress[1]),
    .opnd_load  (tile_opnd_load[4]),
    .opnd_zero  (tile_opnd_zero[4]),
    .opnd_lane  (tile_opnd_lane[4]),
    .wgt_load   (group_wgt_load[1]),
    .wgt_data   (group_wgt_data[1]),
    .step       (group_step[1]),
    .step_first (group_step_first[1]),
    .step_last  (group_step_last[1]),
    .drain_data (drain_data[4])
  );

  oxb_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5]),
    .egress_data(group_egress[1]),
    .opnd_load  (tile_opnd_load[5]),
    .opnd_zero  (tile_opnd_zero[5]),
    .opnd_lane  (tile_opnd_lane[5]),
    .wgt_load   (group_wgt_load[1]),
    .wgt_data   (group_wgt_data[1]),
    .step       (group_step[1]),
    .step_first (group_step_first[1]),
    .step_last  (group_step_last[1]),
    .drain_data (drain_data[5])
  );

  oxb_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6]),
    .egress_data(group_egress[1]),
    .opnd_load  (tile_opnd_load[6]),
    .opnd_zero  (tile_opnd_zero[6]),
    .opnd_lane  (tile_opnd_lane[6]),
    .wgt_load   (group_wgt_load[1]),
    .wgt_data   (group_wgt_data[1]),
    .step       (group_step[1]),
    .step_first (group_step_first[1]),
    .step_last  (group_step_last[1]),
    .drain_data (drain_data[6])
  );

  oxb_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7]),
    .egress_data(group_egress[1]),
    .opnd_load  (tile_opnd_load[7]),
    .opnd_zero  (tile_opnd_zero[7]),
    .opnd_lane  (tile_opnd_lane[7]),
    .wgt_load   (group_wgt_load[1]),
    .wgt_data   (group_wgt_data[1]),
    .step       (group_step[1]),
    .step_first (group_step_first[1]),
    .step_last  (group_step_last[1]),
    .drain_data (drain_data[7])
  );

  oxb_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (tile_rst_n[8]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[8]),
    .scan_out   (tile_scan_out[8]),
    .egress_data(group_egress[2]),
    .opnd_load  (tile_opnd_load[8]),
    .opnd_zero  (tile_opnd_zero[8]),
    .opnd_lane  (tile_opnd_lane[8]),
    .wgt_load   (group_wgt_load[2]),
    .wgt_data   (group_wgt_data[2]),
    .step       (group_step[2]),
    .step_first (group_step_first[2]),
    .step_last  (group_step_last[2]),
    .drain_data (drain_data[8])
  );

  oxb_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (tile_rst_n[9]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[9]),
    .scan_out   (tile_scan_out[9]),
    .egress_data(group_egress[2]),
    .opnd_load  (tile_opnd_load[9]),
    .opnd_zero  (tile_opnd_zero[9]),
    .opnd_lane  (tile_opnd_lane[9]),
    .wgt_load   (group_wgt_load[2]),
    .wgt_data   (group_wgt_data[2]),
    .step       (group_step[2]),
    .step_first (group_step_first[2]),
    .step_last  (group_step_last[2]),
    .drain_data (drain_data[9])
  );

  oxb_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (tile_rst_n[10]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[10]),
    .scan_out   (tile_scan_out[10]),
    .egress_data(group_egress[2]),
    .opnd_load  (tile_opnd_load[10]),
    .opnd_zero  (tile_opnd_zero[10]),
    .opnd_lane  (tile_opnd_lane[10]),
    .wgt_load   (group_wgt_load[2]),
    .wgt_data   (group_wgt_data[2]),
    .step       (group_step[2]),
    .step_first (group_step_first[2]),
    .step_last  (group_step_last[2]),
    .drain_data (drain_data[10])
  );

  oxb_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (tile_rst_n[11]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[11]),
    .scan_out   (tile_scan_out[11]),
    .egress_data(group_egress[2]),
    .opnd_load  (tile_opnd_load[11]),
    .opnd_zero  (tile_opnd_zero[11]),
    .opnd_lane  (tile_opnd_lane[11]),
    .wgt_load   (group_wgt_load[2]),
    .wgt_data   (group_wgt_data[2]),
    .step       (group_step[2]),
    .step_first (group_step_first[2]),
    .step_last  (group_step_last[2]),
    .drain_data (drain_data[11])
  );

endmodule
