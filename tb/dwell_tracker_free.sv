// dwell_tracker with every input free after a reset
module dwell_tracker_free #(
  parameter bit SHARED_GAIN = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] stage_phase0,
  input logic [5:0]  stage_phase1,
  input logic [15:0] stage_word,
  input logic        stage_mark,
  input logic        stage_lane,
  input logic [23:0] stage_sample,
  input logic        pair_odd,
  input logic        hop_fire,
  input logic        hop_active,
  input logic [2:0]  gain_lane0,
  input logic [2:0]  gain_lane1,
  input logic [31:0] min_power,
  input logic [31:0] gain_high,
  input logic        trim_enable
);

  logic        estimate_valid;
  logic [15:0] trim_value;
  logic [2:0]  gain_request;
  logic [15:0] last_trim;
  logic [31:0] last_estimate;

  dwell_tracker #(
    .SHARED_GAIN (SHARED_GAIN)
  ) u_dwell_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .stage_phase0   (stage_phase0),
    .stage_phase1   (stage_phase1),
    .stage_word     (stage_word),
    .stage_mark     (stage_mark),
    .stage_lane     (stage_lane),
    .stage_sample   (stage_sample),
    .pair_odd       (pair_odd),
    .hop_fire       (hop_fire),
    .hop_active     (hop_active),
    .gain_lane0     (gain_lane0),
    .gain_lane1     (gain_lane1),
    .min_power      (min_power),
    .gain_high      (gain_high),
    .trim_enable    (trim_enable),
    .estimate_valid (estimate_valid),
    .trim_value     (trim_value),
    .gain_request   (gain_request),
    .last_trim      (last_trim),
    .last_estimate  (last_estimate)
  );

  // reset in the first step, free after it
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
