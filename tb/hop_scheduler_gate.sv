// hop_scheduler with free inputs from a reset, at either channel count
module hop_scheduler_gate #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       publish_valid,
  input logic [1:0]                 publish_channel,
  input logic [7:0]                 publish_count,
  input logic [63:0]                table_read_data,
  input logic [CHANNELS-1:0]        estimate_valid,
  input logic [CHANNELS-1:0][15:0]  trim_value,
  input logic [CHANNELS-1:0][2:0]   gain_request,
  input logic [CHANNELS-1:0]        channel_enable,
  input logic [CHANNELS-1:0]        register_trim_valid,
  input logic [CHANNELS-1:0][31:0]  register_trim_value
);

  logic [CHANNELS-1:0][7:0]  list_tail;
  logic [CHANNELS-1:0][7:0]  list_free;
  logic [CHANNELS-1:0][7:0]  list_used;
  logic                      table_read;
  logic [7:0]                table_read_row;
  logic [CHANNELS-1:0]       hop_fire;
  logic [CHANNELS-1:0]       hop_lane;
  logic [CHANNELS-1:0][31:0] hop_freq;
  logic [CHANNELS-1:0][15:0] hop_phase;
  logic [CHANNELS-1:0][47:0] hop_epoch;
  logic [CHANNELS-1:0]       hop_active;
  logic [CHANNELS-1:0]       gate_enable;
  logic                      gain_change;
  logic [2:0]                gain_step;
  logic [2:0]                output_phase;
  logic [CHANNELS-1:0][47:0] epoch;
  logic [CHANNELS-1:0]       channel_active;
  logic [CHANNELS-1:0]       next_loaded;
  logic [CHANNELS-1:0]       hop_count_pulse;
  logic [CHANNELS-1:0]       late_count_pulse;
  logic [CHANNELS-1:0]       starved_count_pulse;

  hop_scheduler #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) u_hop_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .list_tail           (list_tail),
    .list_free           (list_free),
    .list_used           (list_used),
    .publish_valid       (publish_valid),
    .publish_channel     (publish_channel),
    .publish_count       (publish_count),
    .table_read          (table_read),
    .table_read_row      (table_read_row),
    .table_read_data     (table_read_data),
    .hop_fire            (hop_fire),
    .hop_lane            (hop_lane),
    .hop_freq            (hop_freq),
    .hop_phase           (hop_phase),
    .hop_epoch           (hop_epoch),
    .hop_active          (hop_active),
    .gate_enable         (gate_enable),
    .gain_change         (gain_change),
    .gain_step           (gain_step),
    .output_phase        (output_phase),
    .estimate_valid      (estimate_valid),
    .trim_value          (trim_value),
    .gain_request        (gain_request),
    .channel_enable      (channel_enable),
    .register_trim_valid (register_trim_valid),
    .register_trim_value (register_trim_value),
    .epoch               (epoch),
    .channel_active      (channel_active),
    .next_loaded         (next_loaded),
    .hop_count_pulse     (hop_count_pulse),
    .late_count_pulse    (late_count_pulse),
    .starved_count_pulse (starved_count_pulse)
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
