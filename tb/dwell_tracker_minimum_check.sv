// Shadow of minimum_ok with its output inverted, bound into dwell_tracker
// The inverted bit also feeds the shadow's own hold path, so the stored bit turns over at every edge of the
// edge gate. The estimate reads minimum_ok only at delivery count 1, 35 gated edges (an odd number) after the
// load at count 38, and there the shadow must give the same value. With HOLDING_SHADOW the shadow keeps its
// value instead, and the proof must fail.
module dwell_tracker_minimum_check (
  input logic       clk,
  input logic       rst_n,
  input logic       edge_load,
  input logic       check_minimum,
  input logic       minimum_next,
  input logic [3:0] delivery_count,
  input logic       minimum_ok
);

  logic shadow_stored;
  logic shadow_seen;
  logic reading;

  assign shadow_seen = !shadow_stored;
  assign reading = rst_n && (delivery_count == 4'd1);

  // The latch-based gate passes exactly the edges at which edge_load is high, so it is an enable here.
  always_ff @(posedge clk) begin
    if (edge_load) begin
`ifdef HOLDING_SHADOW
      shadow_stored <= check_minimum ? minimum_next : shadow_stored;
`else
      shadow_stored <= check_minimum ? minimum_next : shadow_seen;
`endif
    end
  end

  always @(posedge clk) begin
    if (reading) begin
      assert (shadow_seen == minimum_ok);
    end
    cover (reading && minimum_ok);
    cover (reading && !minimum_ok);
    cover (rst_n && (delivery_count > 4'd1) && (shadow_seen != minimum_ok));
  end

endmodule

bind dwell_tracker dwell_tracker_minimum_check u_minimum_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .edge_load      (edge_load),
  .check_minimum  (check_minimum),
  .minimum_next   (compare_sum[32]),
  .delivery_count (delivery_count),
  .minimum_ok     (minimum_ok)
);
