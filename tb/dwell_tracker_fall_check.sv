// Shadow of the fall without the 160 MHz retiming, bound into dwell_tracker
// The shadow loads as fall does, in a second cycle, from the three-operand
// difference that the other levels compute. Both registers have no reset,
// so the check starts at the first load and then holds through any reset.
module dwell_tracker_fall_check (
  input logic        clk,
  input logic        second_cycle,
  input logic [31:0] power,
  input logic [31:0] square_first,
  input logic [31:0] square,
  input logic [31:0] fall
);

  logic [31:0] shadow;
  logic [31:0] shadow_next;
  logic        loaded = 1'b0;

  assign shadow_next = power - square_first - square;

  // The power gate is open in every second cycle, so it is an enable here.
  always_ff @(posedge clk) begin
    if (second_cycle) begin
      shadow <= shadow_next;
      loaded <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (loaded) begin
      assert (shadow == fall);
    end
    cover (loaded && second_cycle && (shadow_next != shadow));
    cover (loaded && second_cycle && (power != square_first + square));
  end

endmodule

bind dwell_tracker dwell_tracker_fall_check u_fall_check (
  .clk          (clk),
  .second_cycle (second_cycle),
  .power        (power),
  .square_first (square_first),
  .square       (square),
  .fall         (fall)
);
