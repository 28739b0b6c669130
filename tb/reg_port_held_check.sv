// Write data of an accepted request, as the core executes it, bound into reg_port
// The master holds reg_we, reg_addr and reg_wdata while its request waits for reg_ack, and may drive
// new values only once reg_rst_n is low. A reset that cuts a write after the core has seen the request
// still lets the core execute it, and the write must then carry the accepted data. The core takes the
// data at the fourth core_clk edge after the accept, so the rule of 3 or more core_clk edges in a
// reg_clk period lets that edge fall after the next reg_clk edge.
module reg_port_held_check (
  input logic        reg_clk,
  input logic        core_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_ack,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        accept,
  input logic        access_valid,
  input logic        access_write,
  input logic [31:0] access_wdata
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

  // Master hold rule, checked where reg_port samples the inputs
  logic        holding = 1'b0;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_data;

  always_ff @(posedge reg_clk) begin
    reg_seen <= 1'b1;
    core_at_reg <= core_count;
    holding <= reg_rst_n && reg_req && !reg_ack;
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_data <= reg_wdata;
  end

  always @(posedge reg_clk) begin
    if (reg_seen) begin
      assume (core_in_period >= 3'd3);
    end
    if (holding && reg_rst_n && !reg_ack) begin
      assume (reg_req);
      assume (reg_we == held_we);
      assume (reg_addr == held_addr);
      assume (reg_wdata == held_data);
    end
  end

  // Shadow of the accepted data
  logic [31:0] accepted_data;

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      accepted_data <= reg_wdata;
    end
  end

  always @(posedge core_clk) begin
    if (access_valid && access_write) begin
      assert (access_wdata == accepted_data);
    end
    cover (access_valid && access_write && !reg_rst_n);
  end

endmodule

bind reg_port reg_port_held_check u_held_check (
  .reg_clk      (reg_clk),
  .core_clk     (core_clk),
  .reg_rst_n    (reg_rst_n),
  .reg_req      (reg_req),
  .reg_ack      (reg_ack),
  .reg_we       (reg_we),
  .reg_addr     (reg_addr),
  .reg_wdata    (reg_wdata),
  .accept       (accept),
  .access_valid (access_valid),
  .access_write (access_write),
  .access_wdata (access_wdata)
);
