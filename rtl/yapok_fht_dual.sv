// Two-carrier derivative: the tracker with two channels and seven SRAMs
module yapok_fht_dual (
  // front end, west edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] fe_sample,
  output logic [1:0]  fe_hop_strobe,
  output logic [2:0]  fe_gain_step,

  // context stream, east edge
  input  logic [63:0] ctx_data,
  input  logic        ctx_valid,
  input  logic        ctx_last,
  output logic        ctx_ready,

  // packet stream, east edge
  output logic [63:0] pkt_data,
  output logic        pkt_valid,
  output logic        pkt_last,
  input  logic        pkt_ready,

  // register port, north edge
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test, south edge
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  yapok_fht #(
    .CHANNELS (2),
    .STEPPING (1)
  ) u_core (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_sample     (fe_sample),
    .fe_hop_strobe (fe_hop_strobe),
    .fe_gain_step  (fe_gain_step),
    .ctx_data      (ctx_data),
    .ctx_valid     (ctx_valid),
    .ctx_last      (ctx_last),
    .ctx_ready     (ctx_ready),
    .pkt_data      (pkt_data),
    .pkt_valid     (pkt_valid),
    .pkt_last      (pkt_last),
    .pkt_ready     (pkt_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
