// Starved rule of hop_scheduler for channel 0, bound into it
// The dwell ends at T + dwell of the entry that started it, taken from the head registers in the cycle of the
// hop strobe, where they still hold the entry that fired. A dwell of an active channel counts once, in the
// cycle after the first pair at which it has ended, unless the next entry is eligible in that pair. The last two
// assertions tie armed_q and dwell_end_q to the check's own registers, so that the proof is inductive.
// PORT_RULE_ONLY leaves them out, so that a bounded run on a patched copy stops at a wrong count rather than at
// the register that causes it.
module hop_scheduler_starved_check (
  input logic        clk,
  input logic        rst_n,
  input logic        fire,
  input logic        eligible,
  input logic        next_due,
  input logic [47:0] head_time,
  input logic [31:0] head_dwell,
  input logic [47:0] epoch,
  input logic        active,
  input logic        hop_fire,
  input logic        starved_pulse,
  input logic        armed,
  input logic [47:0] dwell_end
);

  // end of the dwell
  logic [47:0] end_q;
  logic [47:0] left;
  logic        ended;

  always_ff @(posedge clk) begin
    if (hop_fire) begin
      end_q <= head_time + 48'(head_dwell);
    end
  end

  // E + 1 >= end, by the signed compare
  assign left = end_q + ~epoch;
  assign ended = left[47] | (left == 48'd0);

  // expected count, from the second pair after the hop
  logic counting_q;
  logic expected_q;
  logic early_due_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q <= 1'b0;
      expected_q <= 1'b0;
      early_due_q <= 1'b0;
    end else begin
      counting_q <= hop_fire ? active : (counting_q & ~fire & ~ended);
      expected_q <= counting_q & ended & ~eligible;
      if (hop_fire) begin
        early_due_q <= 1'b0;
      end else if (counting_q & ~ended & next_due & ~fire) begin
        early_due_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (starved_pulse == expected_q);
`ifndef PORT_RULE_ONLY
      assert (armed == counting_q);
      assert (!counting_q || (dwell_end == end_q));
`endif
    end
    cover (rst_n && starved_pulse);
    cover (rst_n && starved_pulse && early_due_q);
  end

endmodule

bind hop_scheduler hop_scheduler_starved_check u_starved_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .fire          (fire[0]),
  .eligible      (g_channel[0].eligible),
  .next_due      (g_channel[0].hop_due),
  .head_time     (g_channel[0].head_time_q),
  .head_dwell    (g_channel[0].head_dwell_q),
  .epoch         (epoch[0]),
  .active        (channel_active[0]),
  .hop_fire      (hop_fire[0]),
  .starved_pulse (starved_count_pulse[0]),
  .armed         (g_channel[0].armed_q),
  .dwell_end     (g_channel[0].dwell_end_q)
);
