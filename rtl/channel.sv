module channel (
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
  output logic [15:0] last_trim
);
endmodule
