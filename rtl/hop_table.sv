// Hop table: the 256x64 single-port macro, one access per cycle.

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
  output logic        debug_grant,
  output logic        debug_waiting
);

  logic       memory_enable;
  logic       memory_write;
  logic       memory_read;
  logic [7:0] memory_address;

  // fixed priority
  assign parser_grant = parser_write & ~schedule_read;
  assign debug_grant = debug_read & ~schedule_read & ~parser_write;

  // A refused debug read holds the context stream back, so that the parser's
  // rows drain and the read gets a cycle between scheduler reads.
  assign debug_waiting = debug_read & ~debug_grant;

  assign memory_write = parser_grant;
  assign memory_read = schedule_read | debug_grant;
  assign memory_enable = memory_write | memory_read;

  always_comb begin
    memory_address = debug_row;
    if (parser_write) begin
      memory_address = parser_row;
    end
    if (schedule_read) begin
      memory_address = schedule_row;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (memory_write),
    .A_REN       (memory_read),
    .A_ADDR      (memory_address),
    .A_DIN       (parser_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
