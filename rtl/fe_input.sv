module fe_input #(
  parameter int CHANNELS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // pins
  input  logic [23:0]              fe_sample,
  output logic [CHANNELS-1:0]      fe_hop_strobe,
  output logic [2:0]               fe_gain_step,

  // pair p is in sample_q after the edge that captures it, and in channel_sample one edge later
  output logic [CHANNELS-1:0][23:0] channel_sample,

  // scheduler decision registers, one edge ahead of the pins
  input  logic [CHANNELS-1:0]      hop_fire,
  input  logic [2:0]               gain_step
);
endmodule
