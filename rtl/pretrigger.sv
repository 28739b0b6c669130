module pretrigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // channel
  input  logic        out_valid,
  input  logic [31:0] out_sample,
  input  logic        edge_valid,
  input  logic [47:0] edge_epoch,
  input  logic        edge_active,

  // captures offered to the framer
  output logic        capture_valid,
  output logic        capture_bank,
  output logic [8:0]  capture_count,
  output logic [7:0]  capture_start,
  output logic [47:0] capture_epoch,
  input  logic [1:0]  bank_busy,

  // framer reads, data two cycles after read_enable
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  output logic        overrun_count_pulse
);
endmodule
