module hop_table (
  input  logic        clk,

  // scheduler, always granted
  input  logic        schedule_read,
  input  logic [7:0]  schedule_row,
  output logic [63:0] read_data,

  // parser
  input  logic        parser_write,
  input  logic [7:0]  parser_row,
  input  logic [63:0] parser_data,
  output logic        parser_grant,

  // register debug read, data in read_data one cycle after the grant
  input  logic        debug_read,
  input  logic [7:0]  debug_row,
  output logic        debug_grant
);
endmodule
