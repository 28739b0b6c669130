module context_parser #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // pins
  input  logic [63:0]               ctx_data,
  input  logic                      ctx_valid,
  input  logic                      ctx_last,
  output logic                      ctx_ready,

  // settings and list state
  input  logic [CHANNELS-1:0][31:0] ctx_stream_id,
  input  logic [CHANNELS-1:0][7:0]  list_tail,
  input  logic [CHANNELS-1:0][7:0]  list_free,

  // publication, one cycle after the edge that accepts ctx_last
  output logic                      publish_valid,
  output logic [1:0]                publish_channel,
  output logic [7:0]                publish_count,

  // hop table writes, granted when the scheduler does not read
  output logic                      table_write,
  output logic [7:0]                table_write_row,
  output logic [63:0]               table_write_data,
  input  logic                      table_write_grant,

  output logic                      accept_count_pulse,
  output logic                      drop_count_pulse
);
endmodule
