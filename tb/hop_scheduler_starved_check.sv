// Starved rule of hop_scheduler for channel 0, bound into it
// The dwell ends at T + dwell of the entry that started it, taken from the head registers, which still hold that
// entry in the cycles of the hop decision and of the hop strobe. That end is compared with the epoch of every pair
// from the hop pair on. A dwell of an active channel counts once: in the cycle after the second pair after the hop
// if it had ended at one of the first three pairs, and otherwise in the cycle after the first pair at which it has
// ended, unless the next entry is eligible in that pair. The trims are free, so the epoch can move either way on
// any pair, the pair after a late hop included. The last two assertions tie armed_q and dwell_end_q to the
// check's own registers, so that the proof is inductive. PORT_RULE_ONLY leaves them out, so that a bounded run on
// a patched copy stops at a wrong count rather than at the register that causes it.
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
  input logic        late_pulse,
  input logic        starved_pulse,
  input logic        register_trim_valid,
  input logic [31:0] register_trim_value,
  input logic        estimate_valid,
  input logic        armed,
  input logic [47:0] dwell_end
);

  // end of the dwell
  logic [47:0] fire_end;
  logic [47:0] end_q;
  logic [47:0] end_now;

  assign fire_end = head_time + 48'(head_dwell);
  assign end_now = hop_fire ? fire_end : end_q;

  always_ff @(posedge clk) begin
    if (hop_fire) begin
      end_q <= fire_end;
    end
  end

  // E + 1 >= end, by the signed compare, at the hop pair and after it
  logic [47:0] fire_left;
  logic        fire_ended;
  logic [47:0] left;
  logic        ended;

  assign fire_left = fire_end + ~epoch;
  assign fire_ended = fire_left[47] | (fire_left == 48'd0);
  assign left = end_now + ~epoch;
  assign ended = left[47] | (left == 48'd0);

  // expected count
  logic ended_since_q;
  logic over;
  logic counting_q;
  logic expected_q;
  logic early_due_q;

  assign over = ended | ended_since_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_since_q <= 1'b0;
      counting_q <= 1'b0;
      expected_q <= 1'b0;
      early_due_q <= 1'b0;
    end else begin
      ended_since_q <= fire ? fire_ended : over;
      counting_q <= hop_fire ? active : (counting_q & ~fire & ~over);
      expected_q <= counting_q & over & ~eligible;
      if (hop_fire) begin
        early_due_q <= 1'b0;
      end else if (counting_q & ~over & next_due & ~fire) begin
        early_due_q <= 1'b1;
      end
    end
  end

  // Eligibility that ends without a hop
  // The free publications can announce more entries than a list holds, which wraps its counts and can end an
  // entry's eligibility without a hop. The parser publishes only into free slots, so the claims leave out the
  // rest of such a dwell.
  logic eligible_q;
  logic dropped;
  logic dropped_q;
  logic hopped_q;

  assign dropped = eligible_q & ~eligible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_q <= 1'b0;
      dropped_q <= 1'b0;
      hopped_q <= 1'b0;
    end else begin
      eligible_q <= eligible & ~fire;
      dropped_q <= ~hop_fire & (dropped_q | dropped);
      hopped_q <= hopped_q | hop_fire;
    end
  end

  // First pairs of the last dwell, for the covers
  // A trim in the cycle of the hop decision moves the epoch of the pair after the hop.
  logic [2:1] since_hop_q;
  logic       ended_hop_q;
  logic       ended_next_q;
  logic       ended_second_q;
  logic       late_q;
  logic       register_back_q;
  logic       detector_back_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_hop_q <= '0;
    end else begin
      since_hop_q <= {since_hop_q[1], hop_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ended_hop_q <= fire_ended;
      register_back_q <= register_trim_valid & (register_trim_value == 32'h8000_0000) & ~estimate_valid;
      detector_back_q <= estimate_valid & ~register_trim_valid;
    end
    if (hop_fire) begin
      ended_next_q <= ended;
      late_q <= late_pulse;
    end
    if (since_hop_q[1]) begin
      ended_second_q <= ended;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (dropped_q || (starved_pulse == expected_q));
`ifndef PORT_RULE_ONLY
      assert (armed == counting_q || eligible || dropped || dropped_q);
      assert (!hopped_q || (dwell_end == end_q));
`endif
    end
    cover (rst_n && starved_pulse);
    cover (rst_n && starved_pulse && early_due_q);
    cover (rst_n && starved_pulse && since_hop_q[2] && late_q && ended_hop_q && !ended_next_q && !ended_second_q
           && register_back_q);
    cover (rst_n && starved_pulse && since_hop_q[2] && late_q && ended_hop_q && !ended_next_q && !ended_second_q
           && detector_back_q);
    cover (rst_n && starved_pulse && since_hop_q[2] && !ended_hop_q && ended_next_q && !ended_second_q);
  end

endmodule

bind hop_scheduler hop_scheduler_starved_check u_starved_check (
  .clk                 (clk),
  .rst_n               (rst_n),
  .fire                (fire[0]),
  .eligible            (g_channel[0].eligible),
  .next_due            (g_channel[0].hop_due),
  .head_time           (g_channel[0].head_time_q),
  .head_dwell          (g_channel[0].head_dwell_q),
  .epoch               (epoch[0]),
  .active              (channel_active[0]),
  .hop_fire            (hop_fire[0]),
  .late_pulse          (late_count_pulse[0]),
  .starved_pulse       (starved_count_pulse[0]),
  .register_trim_valid (register_trim_valid[0]),
  .register_trim_value (register_trim_value[0]),
  .estimate_valid      (estimate_valid[0]),
  .armed               (g_channel[0].armed_q),
  .dwell_end           (g_channel[0].dwell_end_q)
);
