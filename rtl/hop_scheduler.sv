module hop_scheduler #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // lists
  output logic [CHANNELS-1:0][7:0]  list_tail,
  output logic [CHANNELS-1:0][7:0]  list_free,
  output logic [CHANNELS-1:0][7:0]  list_used,
  input  logic                      publish_valid,
  input  logic [1:0]                publish_channel,
  input  logic [7:0]                publish_count,

  // hop table, highest priority, data one cycle after the request
  output logic                      table_read,
  output logic [7:0]                table_read_row,
  input  logic [63:0]               table_read_data,

  // channels
  output logic [CHANNELS-1:0]       hop_fire,
  output logic [CHANNELS-1:0]       hop_lane,
  output logic [CHANNELS-1:0][31:0] hop_freq,
  output logic [CHANNELS-1:0][15:0] hop_phase,
  output logic [CHANNELS-1:0][47:0] hop_epoch,
  output logic [CHANNELS-1:0]       hop_active,
  output logic [CHANNELS-1:0]       gate_enable,
  output logic                      gain_change,
  output logic [2:0]                gain_step,
  output logic [2:0]                output_phase,
  input  logic [CHANNELS-1:0]       estimate_valid,
  input  logic [CHANNELS-1:0][15:0] trim_value,
  input  logic [CHANNELS-1:0][2:0]  gain_request,

  // registers
  input  logic [CHANNELS-1:0]       channel_enable,
  input  logic [CHANNELS-1:0]       register_trim_valid,
  input  logic [CHANNELS-1:0][31:0] register_trim_value,
  output logic [CHANNELS-1:0][47:0] epoch,
  output logic [CHANNELS-1:0]       channel_active,
  output logic [CHANNELS-1:0]       next_loaded,
  output logic [CHANNELS-1:0]       hop_count_pulse,
  output logic [CHANNELS-1:0]       late_count_pulse,
  output logic [CHANNELS-1:0]       starved_count_pulse
);
endmodule
