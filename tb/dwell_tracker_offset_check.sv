// Shadow of hop_offset with bit 1 inverted at its output, bound into dwell_tracker
// The inverted bit also feeds the shadow's own hold path, so the stored bit turns over in every cycle. The
// estimate reads hop_offset only in the first cycle of a block, an even number of cycles after search_start
// loads it, and there the shadow must give the same value.
module dwell_tracker_offset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       search_start,
  input logic       second_cycle,
  input logic [3:0] search_count,
  input logic [1:0] offset_now,
  input logic [1:0] hop_offset
);

  logic [1:0] shadow_offset;
  logic [1:0] shadow_seen;
  logic       reading;

  assign shadow_seen = {~shadow_offset[1], shadow_offset[0]};
  assign reading = rst_n && !search_start && !second_cycle && (search_count != '0);

  always_ff @(posedge clk) begin
    shadow_offset <= search_start ? offset_now : shadow_seen;
  end

  always @(posedge clk) begin
    if (reading) begin
      assert (shadow_seen == hop_offset);
    end
    cover (reading);
    cover (rst_n && second_cycle && (search_count != '0) && (shadow_seen != hop_offset));
  end

endmodule

bind dwell_tracker dwell_tracker_offset_check u_offset_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .search_start (search_start),
  .second_cycle (second_cycle),
  .search_count (search_count),
  .offset_now   (offset_now),
  .hop_offset   (hop_offset)
);
