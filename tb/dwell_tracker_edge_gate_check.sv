// Edge gate rule of dwell_tracker, bound into it: from a reset the gate stays closed until the first hop or mark
module dwell_tracker_edge_gate_check (
  input logic clk,
  input logic rst_n,
  input logic hop_fire,
  input logic stage_mark,
  input logic edge_load
);

  logic marked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked_q <= 1'b0;
    end else if (hop_fire || stage_mark) begin
      marked_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !marked_q) begin
      assert (!edge_load || hop_fire || stage_mark);
    end
    cover (rst_n && marked_q && edge_load && !hop_fire && !stage_mark);
  end

endmodule

bind dwell_tracker dwell_tracker_edge_gate_check u_edge_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .hop_fire   (hop_fire),
  .stage_mark (stage_mark),
  .edge_load  (edge_load)
);
