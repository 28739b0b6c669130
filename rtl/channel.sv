// One tracked channel: NCO and mixer, decimator and detector behind the
// channel clock gate, with the gain-step tracking on the ungated clock.
module channel #(
  parameter bit SHARED_GAIN = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_enable,

  input  logic [23:0] sample_pair,
  input  logic [2:0]  output_phase,

  // hop, valid in the cycle in which the hop pair is in sample_pair
  input  logic        hop_fire,
  input  logic        hop_lane,
  input  logic [31:0] hop_freq,
  input  logic [15:0] hop_phase,
  input  logic [47:0] hop_epoch,
  input  logic        hop_active,
  input  logic        gain_change,
  input  logic [2:0]  gain_step,

  // settings
  input  logic [7:0]  fe_latency,
  input  logic [31:0] min_power,
  input  logic [31:0] gain_high,
  input  logic        trim_enable,

  // output samples and hop edges, in output order
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic        edge_valid,
  output logic [47:0] edge_epoch,
  output logic        edge_active,

  // detector
  output logic        estimate_valid,
  output logic [15:0] trim_value,
  output logic [2:0]  gain_request,
  output logic [15:0] last_trim,
  output logic [31:0] last_estimate
);

  logic             gated_clk;
  logic [2:0]       gain_lane0;
  logic [2:0]       gain_lane1;
  logic [1:0][17:0] mix_i;
  logic [1:0][17:0] mix_q;
  logic             mix_mark;
  logic             mix_lane;
  logic [15:0]      stage_phase0;
  logic [5:0]       stage_phase1;
  logic [15:0]      stage_word;
  logic             stage_mark;
  logic             stage_lane;
  logic [23:0]      stage_sample;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  gain_tracker u_gain_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .gain_change (gain_change),
    .gain_step   (gain_step),
    .fe_latency  (fe_latency),
    .gain_lane0  (gain_lane0),
    .gain_lane1  (gain_lane1)
  );

  nco_mixer u_nco_mixer (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .sample_pair  (sample_pair),
    .hop_fire     (hop_fire),
    .hop_lane     (hop_lane),
    .hop_freq     (hop_freq),
    .hop_phase    (hop_phase),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .mix_mark     (mix_mark),
    .mix_lane     (mix_lane),
    .stage_phase0 (stage_phase0),
    .stage_phase1 (stage_phase1),
    .stage_word   (stage_word),
    .stage_mark   (stage_mark),
    .stage_lane   (stage_lane),
    .stage_sample (stage_sample)
  );

  decimator u_decimator (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .output_phase (output_phase),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .mix_mark     (mix_mark),
    .mix_lane     (mix_lane),
    .hop_fire     (hop_fire),
    .hop_epoch    (hop_epoch),
    .hop_active   (hop_active),
    .out_valid    (out_valid),
    .out_sample   (out_sample),
    .edge_valid   (edge_valid),
    .edge_epoch   (edge_epoch),
    .edge_active  (edge_active)
  );

  dwell_tracker #(
    .SHARED_GAIN (SHARED_GAIN)
  ) u_dwell_tracker (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .stage_phase0   (stage_phase0),
    .stage_phase1   (stage_phase1),
    .stage_word     (stage_word),
    .stage_mark     (stage_mark),
    .stage_lane     (stage_lane),
    .stage_sample   (stage_sample),
    .pair_odd       (output_phase[0]),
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

endmodule
