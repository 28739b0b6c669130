// dwell_tracker with pair_odd from the scheduler's phase counter, the other inputs free after a reset
module dwell_tracker_phase #(
  parameter bit SHARED_GAIN = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] stage_phase0,
  input logic [5:0]  stage_phase1,
  input logic [15:0] stage_word,
  input logic        stage_mark,
  input logic        stage_lane,
  input logic [23:0] stage_sample,
  input logic        free_pair_odd,
  input logic        hop_fire,
  input logic        hop_active,
  input logic [2:0]  gain_lane0,
  input logic [2:0]  gain_lane1,
  input logic [31:0] min_power,
  input logic [31:0] gain_high,
  input logic        trim_enable
);

  // Scheduler's output phase
  // As output_phase_q in hop_scheduler: reset to 6 by the same core reset,
  // then counting in every cycle on the ungated clock.
  logic [2:0] output_phase;
  logic       pair_odd;
  logic       unused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase <= 3'd6;
    end else begin
      output_phase <= output_phase + 3'd1;
    end
  end

  // FREE_PAIR leaves pair_odd free, so the block phase need not alternate.
`ifdef FREE_PAIR
  assign pair_odd = free_pair_odd;
  assign unused = output_phase[0];
`else
  assign pair_odd = output_phase[0];
  assign unused = free_pair_odd;
`endif

  dwell_tracker_free #(
    .SHARED_GAIN (SHARED_GAIN)
  ) u_free (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage_phase0 (stage_phase0),
    .stage_phase1 (stage_phase1),
    .stage_word   (stage_word),
    .stage_mark   (stage_mark),
    .stage_lane   (stage_lane),
    .stage_sample (stage_sample),
    .pair_odd     (pair_odd),
    .hop_fire     (hop_fire),
    .hop_active   (hop_active),
    .gain_lane0   (gain_lane0),
    .gain_lane1   (gain_lane1),
    .min_power    (min_power),
    .gain_high    (gain_high),
    .trim_enable  (trim_enable)
  );

endmodule
