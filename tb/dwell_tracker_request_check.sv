// Gain request of each walk against the plan's rule, bound into dwell_tracker
// At every cycle of a walk (count 38 to 31) we work out the plan's request
// for the GAIN_HIGH value of that cycle and collect it in allowed. When the
// walk has ended, request must be one of them, so a constant GAIN_HIGH leaves
// exactly one answer and a write during the walk leaves the old or the new.
module dwell_tracker_request_check (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  edge_count,
  input logic [3:0]  delivery_count,
  input logic [31:0] reference,
  input logic [2:0]  reference_shift,
  input logic [31:0] gain_high,
  input logic [2:0]  request
);

  localparam logic [5:0] WALK_FIRST = 6'd38;
  localparam logic [5:0] WALK_LAST = 6'd31;

  logic [47:0] reference_scaled;
  logic [31:0] reference_zero;
  logic [2:0]  wanted;
  logic        walk_start;
  logic        walk_step;
  logic        walk_end;
  logic        whole;
  logic        steady;
  logic [31:0] first_high;
  logic [2:0]  first_wanted;
  logic [7:0]  allowed;

  // R0 and the smallest a with R0 <= GAIN_HIGH 4^a, 7 if none
  always_comb begin
    reference_scaled = {16'd0, reference} << {reference_shift, 1'b0};
    reference_zero = (reference_scaled[47:32] != '0) ? 32'hffff_ffff : reference_scaled[31:0];
    wanted = 3'd7;
    for (int step = 6; step >= 0; step--) begin
      if ({16'd0, reference_zero} <= ({16'd0, gain_high} << (2 * step))) begin
        wanted = 3'(step);
      end
    end
  end

  // A walk counts only when no delivery overlaps it, as the RTL skips its
  // steps then. A mark or a reset restarts the count, so the end at count
  // 30 always follows a start at 38.
  assign walk_start = edge_count == WALK_FIRST;
  assign walk_step = (edge_count < WALK_FIRST) && (edge_count >= WALK_LAST);
  assign walk_end = rst_n && (edge_count == WALK_LAST - 6'd1) && whole;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      whole <= delivery_count == '0;
      steady <= 1'b1;
      first_high <= gain_high;
      first_wanted <= wanted;
      allowed <= 8'd1 << wanted;
    end else if (walk_step) begin
      whole <= whole && (delivery_count == '0);
      steady <= steady && (gain_high == first_high);
      allowed <= allowed | (8'd1 << wanted);
    end
  end

  always @(posedge clk) begin
    if (walk_end) begin
      assert (allowed[request]);
    end
    cover (walk_end && !steady && (request == first_wanted) && (allowed != (8'd1 << first_wanted)));
  end

endmodule

bind dwell_tracker dwell_tracker_request_check u_request_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .edge_count      (edge_count),
  .delivery_count  (delivery_count),
  .reference       (reference),
  .reference_shift (reference_shift),
  .gain_high       (gain_high),
  .request         (request)
);
