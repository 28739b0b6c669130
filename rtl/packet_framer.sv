module packet_framer #(
  parameter int CHANNELS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // captures
  input  logic [CHANNELS-1:0]       capture_valid,
  input  logic [CHANNELS-1:0]       capture_bank,
  input  logic [CHANNELS-1:0][8:0]  capture_count,
  input  logic [CHANNELS-1:0][7:0]  capture_start,
  input  logic [CHANNELS-1:0][47:0] capture_epoch,
  output logic [CHANNELS-1:0][1:0]  bank_busy,

  // bank reads
  output logic [CHANNELS-1:0]       read_enable,
  output logic [CHANNELS-1:0]       read_bank,
  output logic [CHANNELS-1:0][7:0]  read_address,
  input  logic [CHANNELS-1:0][31:0] read_data,

  input  logic [CHANNELS-1:0][31:0] pkt_stream_id,

  // pins
  output logic [63:0]               pkt_data,
  output logic                      pkt_valid,
  output logic                      pkt_last,
  input  logic                      pkt_ready,

  output logic [CHANNELS-1:0]       packet_count_pulse
);
endmodule
