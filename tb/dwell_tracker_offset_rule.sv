// dwell_tracker with every input free after a reset, on a clock that runs through each search
module dwell_tracker_offset_rule (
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

  dwell_tracker u_dwell_tracker (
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

  // Out of reset the scheduler's pair count steps in every cycle, and the
  // channel gate stays open from a hop until well after its estimate, so
  // pair_odd turns over at every edge that the unit sees during a search.
  logic started = 1'b0;
  logic running;
  logic pair_before;

  always @(posedge clk) begin
    started <= 1'b1;
    running <= rst_n;
    pair_before <= pair_odd;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && running && rst_n) begin
      assume (pair_odd != pair_before);
    end
  end

endmodule
