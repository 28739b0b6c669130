// Shadow of u_core_running_sync with its first stage never reset, bound into reg_port
// core_running is read only by acknowledge_taken, so the shadow may replace it wherever both give the same
// acknowledge_taken at every reg_clk edge. They differ for one reg_clk cycle after each core reset.
module reg_port_shadow_check (
  input logic reg_clk,
  input logic test_mode,
  input logic core_rst_n,
  input logic reg_reset_n,
  input logic request_level,
  input logic acknowledge_seen,
  input logic core_running,
  input logic acknowledge_taken
);

  logic shadow_meta_q;
  logic shadow_sync_q;
  logic shadow_running;
  logic shadow_taken;

  always_ff @(posedge reg_clk) begin
    shadow_meta_q <= 1'b1;
  end

  always_ff @(posedge reg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_sync_q <= 1'b0;
    end else begin
      shadow_sync_q <= shadow_meta_q;
    end
  end

  assign shadow_running = test_mode ? core_rst_n : shadow_sync_q;
  assign shadow_taken = request_level && acknowledge_seen && shadow_running;

  always @(posedge reg_clk) begin
    if (reg_reset_n) begin
      assert (shadow_taken == acknowledge_taken);
    end
    cover (reg_reset_n && acknowledge_taken);
    cover (reg_reset_n && shadow_running != core_running);
  end

endmodule

bind reg_port reg_port_shadow_check u_shadow_check (
  .reg_clk           (reg_clk),
  .test_mode         (test_mode),
  .core_rst_n        (core_rst_n),
  .reg_reset_n       (reg_reset_n),
  .request_level     (request_level),
  .acknowledge_seen  (acknowledge_seen),
  .core_running      (core_running),
  .acknowledge_taken (acknowledge_taken)
);
