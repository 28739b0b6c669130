// Front-end attenuation in effect at each lane of the pair in the detector's stage B.
// A new gain step reaches the ADC FE_LATENCY samples after the pair of its
// strobe, so each change waits in a short queue until the pair counter reaches
// its due pair. This runs on the ungated clock, so that a change made while the
// channel gate is closed is still seen in time.
module gain_tracker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       gain_change,
  input  logic [2:0] gain_step,
  input  logic [7:0] fe_latency,

  // attenuation of the pair that was in sample_pair two cycles earlier
  output logic [2:0] gain_lane0,
  output logic [2:0] gain_lane1
);

  // Gain changes come only with hop strobes, so with two channels that hop at
  // most every 8 pairs four entries cover FE_LATENCY up to 27 samples. When
  // the queue is full the newest entry is overwritten, so the final value is
  // still right.
  localparam int DEPTH = 4;

  logic [7:0]            pair_count;
  logic [2:0]            newest_step;
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0][2:0] entry_step;
  logic [DEPTH-1:0][7:0] entry_due;
  logic [DEPTH-1:0]      entry_odd;
  logic [DEPTH-1:0]      next_valid;
  logic [DEPTH-1:0][2:0] next_step;
  logic [DEPTH-1:0][7:0] next_due;
  logic [DEPTH-1:0]      next_odd;
  logic [6:0]            half_latency;
  logic                  push;
  logic                  pop;
  logic [7:0]            overdue;
  logic [2:0]            lane1_step;
  int                    slot;

  // Lane 1 of pair p sees a change of pair s from p = s + floor(L/2) on, and
  // lane 0 one pair later when L is odd. The pair in stage B in the cycle
  // after this one was in sample_pair one cycle ago, hence the 1. Each entry
  // keeps the whole latency that it was queued with, so a FE_LATENCY write
  // while it waits gives the old point or, for later changes, the new one.
  // A lower latency can make an entry due before the one ahead of it, so the
  // head is taken once its due pair has come, not only on it. Due pairs lie
  // at most 128 pairs ahead, which the sign of the distance covers.
  assign half_latency = fe_latency[7:1];
  assign push = gain_change && (gain_step != newest_step);
  assign overdue = pair_count - entry_due[0];
  assign pop = entry_valid[0] && !overdue[7];
  assign lane1_step = pop ? entry_step[0] : gain_lane1;

  // queue update
  always_comb begin
    next_valid = entry_valid;
    next_step = entry_step;
    next_due = entry_due;
    next_odd = entry_odd;
    if (pop) begin
      next_valid = {1'b0, entry_valid[DEPTH-1:1]};
      next_step = {3'd0, entry_step[DEPTH-1:1]};
      next_due = {8'd0, entry_due[DEPTH-1:1]};
      next_odd = {1'b0, entry_odd[DEPTH-1:1]};
    end
    slot = DEPTH - 1;
    for (int index = DEPTH - 1; index >= 0; index--) begin
      if (!next_valid[index]) begin
        slot = index;
      end
    end
    if (push) begin
      next_valid[slot] = 1'b1;
      next_step[slot] = gain_step;
      next_due[slot] = pair_count + {1'b0, half_latency} + 8'd1;
      next_odd[slot] = fe_latency[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      newest_step <= '0;
      entry_valid <= '0;
      entry_step <= '0;
      entry_due <= '0;
      entry_odd <= '0;
      gain_lane0 <= '0;
      gain_lane1 <= '0;
    end else begin
      pair_count <= pair_count + 8'd1;
      if (gain_change) begin
        newest_step <= gain_step;
      end
      entry_valid <= next_valid;
      entry_step <= next_step;
      entry_due <= next_due;
      entry_odd <= next_odd;
      gain_lane1 <= lane1_step;
      gain_lane0 <= (pop && entry_odd[0]) ? gain_lane1 : lane1_step;
    end
  end

endmodule
