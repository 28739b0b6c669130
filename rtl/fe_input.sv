// Front-end input and output registers at the west pins.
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

  logic [23:0] sample_q;

  always_ff @(posedge clk) begin
    sample_q <= fe_sample;
  end

  // One copy per channel is placed beside that channel's mixer. The copies
  // hold the same value, so they are kept apart from each other in synthesis.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_copy
    (* keep *) logic [23:0] copy_q;

    always_ff @(posedge clk) begin
      copy_q <= sample_q;
    end

    assign channel_sample[ch] = copy_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_hop_strobe <= '0;
      fe_gain_step <= '0;
    end else begin
      fe_hop_strobe <= hop_fire;
      fe_gain_step <= gain_step;
    end
  end

endmodule
