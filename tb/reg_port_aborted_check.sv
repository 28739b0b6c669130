// Core-side order of register accesses across a register port reset, bound into reg_port
// The register file raises access_done once for each access_valid, one or more core_clk cycles later,
// and a core reset drops an access that has not finished. A DEBUG_ADDR write waits for its table row
// for as long as the parser holds the table, so the wait here has no bound. The master is left free.
module reg_port_aborted_check (
  input logic        reg_clk,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_rst_n,
  input logic        access_valid,
  input logic        access_done,
  input logic        acknowledge_level,
  input logic [31:0] read_data,
  input logic        held_write,
  input logic [15:0] held_address,
  input logic [31:0] held_wdata
);

  // Core edges in each reg_clk period
  logic [2:0] core_count = 3'd0;
  logic [2:0] core_at_reg = 3'd0;
  logic [2:0] core_in_period;
  logic       reg_seen = 1'b0;

  assign core_in_period = core_count - core_at_reg;

  always_ff @(posedge core_clk) begin
    core_count <= core_count + 3'd1;
  end

  always_ff @(posedge reg_clk) begin
    reg_seen <= 1'b1;
    core_at_reg <= core_count;
  end

  always @(posedge reg_clk) begin
    if (reg_seen) begin
      assume (core_in_period >= 3'd3);
    end
  end

  // Accesses in the register file
  // The count saturates at 2, since a second access in flight already fails.
  logic [1:0] in_flight = 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= 2'd0;
    end else if (access_valid && !access_done && in_flight != 2'd2) begin
      in_flight <= in_flight + 2'd1;
    end else if (access_done && !access_valid) begin
      in_flight <= in_flight - 2'd1;
    end
  end

  always @(posedge core_clk) begin
    assume (!access_done || in_flight != 2'd0);
  end

  // Held request as the core executes it
  logic        executed_write;
  logic [15:0] executed_address;
  logic [31:0] executed_wdata;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      executed_write <= held_write;
      executed_address <= held_address;
      executed_wdata <= held_wdata;
    end
  end

  // Read data under the acknowledge level
  logic        acknowledge_q = 1'b0;
  logic [31:0] read_data_q;

  always_ff @(posedge core_clk) begin
    acknowledge_q <= acknowledge_level;
    read_data_q <= read_data;
  end

  // An access cut by reg_rst_n that finishes after the reset
  logic cut = 1'b0;
  logic cut_done = 1'b0;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      cut <= 1'b0;
      cut_done <= 1'b0;
    end else if (in_flight != 2'd0 && !reg_rst_n) begin
      cut <= 1'b1;
    end else if (cut && access_done && reg_rst_n) begin
      cut_done <= 1'b1;
    end
  end

  // The reach task must fail on its claim, so that we see an access follow
  // one that reg_rst_n cut and that finished after the reset. The trace is
  // over 100 steps long, and the proof engine finds it far sooner than a
  // cover run does.
  always @(posedge core_clk) begin
`ifdef ABORTED_REACH
    assert (!(cut_done && access_valid));
`else
    assert (!access_valid || in_flight == 2'd0);
    if (in_flight != 2'd0) begin
      assert (held_write == executed_write);
      assert (held_address == executed_address);
      assert (held_wdata == executed_wdata);
    end
    if (acknowledge_q && acknowledge_level) begin
      assert (read_data == read_data_q);
    end
`endif
  end

endmodule

bind reg_port reg_port_aborted_check u_aborted_check (
  .reg_clk           (reg_clk),
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .reg_rst_n         (reg_rst_n),
  .access_valid      (access_valid),
  .access_done       (access_done),
  .acknowledge_level (acknowledge_level),
  .read_data         (read_data),
  .held_write        (held_write),
  .held_address      (held_address),
  .held_wdata        (held_wdata)
);
