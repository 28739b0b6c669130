module yapok_fht #(
  parameter int CHANNELS = 2
) (
  // front end, west edge
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [23:0]         fe_sample,
  output logic [CHANNELS-1:0] fe_hop_strobe,
  output logic [2:0]          fe_gain_step,

  // context stream, east edge
  input  logic [63:0]         ctx_data,
  input  logic                ctx_valid,
  input  logic                ctx_last,
  output logic                ctx_ready,

  // packet stream, east edge
  output logic [63:0]         pkt_data,
  output logic                pkt_valid,
  output logic                pkt_last,
  input  logic                pkt_ready,

  // register port, north edge
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // test, south edge
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

endmodule
