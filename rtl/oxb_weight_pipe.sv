// Weight pipeline timing: the load of each popped beat at the group repeaters
//
// The staging FIFO keeps each beat in its entry until the group repeaters load it, so only the
// load marks travel here, WGT_PIPE_STAGES - 1 cycles after the pop. The last of the
// WGT_PIPE_STAGES registers sits in each group repeater.

module oxb_weight_pipe
  import oxb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic wgt_pop,
  output logic beat_load
);

  localparam int STAGES = WGT_PIPE_STAGES - 1;

  logic [STAGES-1:0] load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
    end else begin
      load_q <= {load_q[STAGES-2:0], wgt_pop};
    end
  end

  assign beat_load = load_q[STAGES-1];

endmodule
