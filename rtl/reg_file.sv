module reg_file #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // accesses from the register port
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,

  // settings
  output logic [CHANNELS-1:0]       channel_enable,
  output logic [CHANNELS-1:0][31:0] ctx_stream_id,
  output logic [CHANNELS-1:0][31:0] pkt_stream_id,
  output logic [7:0]                fe_latency,
  output logic [31:0]               gain_high,
  output logic [31:0]               min_power,
  output logic [CHANNELS-1:0]       trim_enable,
  output logic [CHANNELS-1:0]       register_trim_valid,
  output logic [CHANNELS-1:0][31:0] register_trim_value,

  // hop table debug read
  output logic                      debug_read,
  output logic [7:0]                debug_row,
  input  logic                      debug_grant,
  input  logic [63:0]               debug_data,

  // status
  input  logic [CHANNELS-1:0][47:0] epoch,
  input  logic [CHANNELS-1:0]       channel_active,
  input  logic [CHANNELS-1:0]       next_loaded,
  input  logic [CHANNELS-1:0][7:0]  list_used,
  input  logic [CHANNELS-1:0][7:0]  list_free,
  input  logic [2:0]                gain_step,
  input  logic [CHANNELS-1:0][15:0] last_trim,
  input  logic [CHANNELS-1:0][2:0]  gain_request,

  // counter pulses
  input  logic [CHANNELS-1:0]       hop_count_pulse,
  input  logic [CHANNELS-1:0]       late_count_pulse,
  input  logic [CHANNELS-1:0]       overrun_count_pulse,
  input  logic [CHANNELS-1:0]       starved_count_pulse,
  input  logic [CHANNELS-1:0]       packet_count_pulse,
  input  logic                      ctx_accept_count_pulse,
  input  logic                      ctx_drop_count_pulse
);
endmodule
