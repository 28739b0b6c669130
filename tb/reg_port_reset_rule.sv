// Register port behind the core reset synchronizer as at the top, under the plan's clock and reset rules
module reg_port_reset_rule (
  input logic        core_clk,
  input logic        reg_clk,
  input logic        core_rst_pin,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        access_done,
  input logic [31:0] access_rdata
);

  (* gclk *) logic global_clock;

  logic        core_reset_n;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // Edges and reset lengths, counted in steps of the global clock
  logic       started = 1'b0;
  logic       core_clk_q;
  logic       reg_clk_q;
  logic       core_pin_q;
  logic       reg_pin_q;
  logic [2:0] core_since_reg;
  logic [2:0] core_low_edges;
  logic [2:0] reg_low_edges;
  logic       core_rise;
  logic       reg_rise;

  assign core_rise = started && core_clk && !core_clk_q;
  assign reg_rise = started && reg_clk && !reg_clk_q;

  always @(posedge global_clock) begin
    started <= 1'b1;
    core_clk_q <= core_clk;
    reg_clk_q <= reg_clk;
    core_pin_q <= core_rst_pin;
    reg_pin_q <= reg_rst_n;
    if (reg_rise)
      core_since_reg <= 3'd0;
    else if (core_rise && core_since_reg != 3'd7)
      core_since_reg <= core_since_reg + 3'd1;
    if (core_rst_pin)
      core_low_edges <= 3'd0;
    else if (core_rise && core_low_edges != 3'd7)
      core_low_edges <= core_low_edges + 3'd1;
    if (reg_rst_n)
      reg_low_edges <= 3'd0;
    else if (reg_rise && reg_low_edges != 3'd7)
      reg_low_edges <= reg_low_edges + 3'd1;
  end

  always @(*) begin
    // both resets low at power-up
    if (!started) begin
      assume (!core_rst_pin);
      assume (!reg_rst_n);
      assume (core_since_reg == 3'd0);
      assume (core_low_edges == 3'd0);
      assume (reg_low_edges == 3'd0);
    end

    // 25 ns against 7.143 ns (6.868 ns after the clock rise): at most 4 core_clk rising edges
    // between two reg_clk rising edges. At 160 MHz exactly 4 periods fit in 25 ns, so a core_clk
    // a little fast of its nominal gives 5.
`ifdef YAPOK_GRADE_FAST
    assume (core_since_reg <= 3'd5);
`else
    assume (core_since_reg <= 3'd4);
`endif

    // minimum lengths: 4 sampling edges of the pin's own clock
    if (started && core_rst_pin && !core_pin_q)
      assume (core_low_edges >= 3'd4);
    if (started && reg_rst_n && !reg_pin_q)
      assume (reg_low_edges >= 3'd4);

    // a pin does not change on an edge of its own clock
    if (started && core_rst_pin != core_pin_q)
      assume (!core_rise);
    if (started && reg_rst_n != reg_pin_q)
      assume (!reg_rise);
  end

endmodule
