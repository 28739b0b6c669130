// CIC and halfband decimator by 16 of one channel, bit-exact to the plan.
// The order-4 CIC by 8 runs as three binomial filters (1 + z^-1)^4, each
// decimating by 2: the first on the two lanes, the second at the pair rate and
// the third at half that, where I and Q take turns on one adder. The hop mark
// travels with the samples, and each filter clears its history when the first
// value of the new dwell reaches it. Output k leaves 10 cycles after its last
// pair was in sample_pair, and the halfband serves I and Q in turn as well.
module decimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // pair number of sample_pair, mod 8
  input  logic [2:0]       output_phase,

  input  logic [1:0][17:0] mix_i,
  input  logic [1:0][17:0] mix_q,
  input  logic             mix_mark,
  input  logic             mix_lane,

  input  logic             hop_fire,
  input  logic [47:0]      hop_epoch,
  input  logic             hop_active,

  output logic             out_valid,
  output logic [31:0]      out_sample,
  output logic             edge_valid,
  output logic [47:0]      edge_epoch,
  output logic             edge_active
);

  localparam int COMPONENTS = 2;

  // The phase is registered here one count ahead, so that the scheduler's
  // register drives one flop per channel across the floorplan and not the
  // selects of every filter.
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= output_phase + 3'd1;
    end
  end

  logic [COMPONENTS-1:0][1:0][17:0] mixed;

  assign mixed[0] = mix_i;
  assign mixed[1] = mix_q;

  // first filter: odd samples, one value per pair (u)
  logic [COMPONENTS-1:0][17:0] newest;
  logic [COMPONENTS-1:0][17:0] history_lane1;
  logic [COMPONENTS-1:0][17:0] history_lane0;
  logic [COMPONENTS-1:0][17:0] history_oldest;
  logic [COMPONENTS-1:0][17:0] masked_lane0;
  logic [COMPONENTS-1:0][17:0] older_lane1;
  logic [COMPONENTS-1:0][17:0] older_lane0;
  logic [COMPONENTS-1:0][17:0] oldest;
  logic [COMPONENTS-1:0][21:0] pair_filter;
  logic [COMPONENTS-1:0][21:0] pair_value;
  logic                        pair_mark;

  for (genvar component = 0; component < COMPONENTS; component++) begin : g_pair_filter
    // On a lane-1 hop the lane-0 sample of the hop pair is still the old dwell.
    assign masked_lane0[component] = (mix_mark && mix_lane) ? '0 : mixed[component][0];
    assign newest[component] = mixed[component][1];
    assign older_lane1[component] = mix_mark ? '0 : history_lane1[component];
    assign older_lane0[component] = mix_mark ? '0 : history_lane0[component];
    assign oldest[component] = mix_mark ? '0 : history_oldest[component];

    always_comb begin
      pair_filter[component] = 22'($signed(newest[component]))
                             + 22'($signed({masked_lane0[component], 2'b00}))
                             + 22'($signed({older_lane1[component], 2'b00}))
                             + 22'($signed({older_lane1[component], 1'b0}))
                             + 22'($signed({older_lane0[component], 2'b00}))
                             + 22'($signed(oldest[component]));
    end

    always_ff @(posedge clk) begin
      history_lane1[component] <= newest[component];
      history_lane0[component] <= masked_lane0[component];
      history_oldest[component] <= older_lane1[component];
      pair_value[component] <= pair_filter[component];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_mark <= 1'b0;
    end else begin
      pair_mark <= mix_mark;
    end
  end

  // second filter: odd pairs (v), I when the pair in pair_value is odd and Q
  // one cycle later
  logic                          second_on_i;
  logic [3:0][21:0]              pair_history_i;
  logic [4:0][21:0]              pair_history_q;
  logic [4:0][21:0]              second_taps;
  logic [25:0]                   second_filter;
  logic [25:0]                   half_value;
  logic                          half_first;
  logic                          mark_delayed;
  logic                          first_now;

  assign second_on_i = !phase[0];
  assign first_now = second_on_i && (pair_mark || mark_delayed);

  always_comb begin
    if (second_on_i) begin
      second_taps[0] = pair_value[0];
      for (int tap = 1; tap < 5; tap++) begin
        second_taps[tap] = pair_mark ? '0 : pair_history_i[tap - 1];
      end
    end else begin
      second_taps = pair_history_q;
    end
    second_filter = 26'($signed(second_taps[0]))
                  + 26'($signed({second_taps[1], 2'b00}))
                  + 26'($signed({second_taps[2], 2'b00}))
                  + 26'($signed({second_taps[2], 1'b0}))
                  + 26'($signed({second_taps[3], 2'b00}))
                  + 26'($signed(second_taps[4]));
  end

  always_ff @(posedge clk) begin
    if (pair_mark) begin
      pair_history_i <= {66'd0, pair_value[0]};
      pair_history_q <= {88'd0, pair_value[1]};
    end else begin
      pair_history_i <= {pair_history_i[2:0], pair_value[0]};
      pair_history_q <= {pair_history_q[3:0], pair_value[1]};
    end
    half_value <= second_filter;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_delayed <= 1'b0;
      half_first <= 1'b0;
    end else begin
      mark_delayed <= pair_mark;
      half_first <= first_now;
    end
  end

  // third filter: I and Q alternate in one line, so the taps of one
  // component lie two cycles apart; c(j) of I leaves when v(4j + 3) of I is in
  // half_value, with the rounding constant of the CIC output
  logic [8:1][25:0] half_line;
  logic [29:0]      third_filter;
  logic [17:0]      cic_value;

  always_ff @(posedge clk) begin
    if (first_now) begin
      half_line <= '0;
    end else begin
      half_line <= {half_line[7:1], half_value};
    end
  end

  always_comb begin
    third_filter = 30'($signed(half_value))
                 + 30'($signed({half_line[2], 2'b00}))
                 + 30'($signed({half_line[4], 2'b00}))
                 + 30'($signed({half_line[4], 1'b0}))
                 + 30'($signed({half_line[6], 2'b00}))
                 + 30'($signed(half_line[8]))
                 + 30'd2048;
  end

  always_ff @(posedge clk) begin
    cic_value <= 18'($signed(third_filter) >>> 12);
  end

  // halfband history; phase 2 and 3 bring c(2k) of I and Q, 6 and 7
  // bring c(2k + 1). The history is cleared just before the first CIC output
  // of a dwell arrives, after the last output of the old dwell has read it.
  logic             first_pending;
  logic             clear_history;
  logic [9:0][17:0] odd_line;
  logic [5:0][17:0] even_line;

  assign clear_history = (phase[1:0] == 2'd1) && (first_pending || half_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (phase[1:0] == 2'd1) begin
      first_pending <= 1'b0;
    end else if (half_first) begin
      first_pending <= 1'b1;
    end
  end

  // Odd line, loaded at phases 6 and 7 or cleared
  logic odd_line_load;
  logic odd_line_clk;

  assign odd_line_load = (phase[2:1] == 2'b11) || clear_history;

  clock_gate u_odd_line_gate (
    .clk       (clk),
    .enable    (odd_line_load),
    .test_mode (test_mode),
    .gated_clk (odd_line_clk)
  );

  // Even line, loaded at phases 2 and 3 or cleared
  logic even_line_load;
  logic even_line_clk;

  assign even_line_load = (phase[2:1] == 2'b01) || clear_history;

  clock_gate u_even_line_gate (
    .clk       (clk),
    .enable    (even_line_load),
    .test_mode (test_mode),
    .gated_clk (even_line_clk)
  );

  // I and Q alternate in both lines. The odd line moves after I is read at
  // phase 6, so Q finds its taps in the same places at 7.
  always_ff @(posedge odd_line_clk) begin
    if (clear_history) begin
      odd_line <= '0;
    end else if (phase[2:1] == 2'b11) begin
      odd_line <= {odd_line[8:0], cic_value};
    end
  end

  always_ff @(posedge even_line_clk) begin
    if (clear_history) begin
      even_line <= '0;
    end else if (phase[2:1] == 2'b01) begin
      even_line <= {even_line[4:0], cic_value};
    end
  end

  // Halfband, I at phase 6 and Q at 7. The taps 150 and -25 share the factor
  // 25, so y = 25 * (6 * (c(2k-3) + c(2k-5)) - c(2k-1) - c(2k-7))
  //          + 3 * (c(2k+1) + c(2k-9)) + 256 * c(2k-4) + 1024.
  logic [5:1][17:0] odd_taps;
  logic [17:0]      centre_tap;
  logic [21:0]      inner;
  logic [26:0]      outer;
  logic [21:0]      inner_q;
  logic [26:0]      outer_q;
  logic [27:0]      halfband_sum;
  logic [16:0]      halfband_shifted;
  logic [15:0]      halfband_value;
  logic [15:0]      i_value;

  for (genvar tap = 1; tap <= 5; tap++) begin : g_odd_tap
    assign odd_taps[tap] = odd_line[2 * tap - 1];
  end

  assign centre_tap = phase[0] ? even_line[4] : even_line[5];

  always_comb begin
    inner = 22'($signed({odd_taps[2], 2'b00})) + 22'($signed({odd_taps[3], 2'b00}))
          + 22'($signed({odd_taps[2], 1'b0})) + 22'($signed({odd_taps[3], 1'b0}))
          - 22'($signed(odd_taps[1])) - 22'($signed(odd_taps[4]));
    outer = 27'($signed({cic_value, 1'b0})) + 27'($signed(cic_value))
          + 27'($signed({odd_taps[5], 1'b0})) + 27'($signed(odd_taps[5]))
          + 27'($signed({centre_tap, 8'd0})) + 27'd1024;
    halfband_sum = 28'($signed({inner_q, 4'd0})) + 28'($signed({inner_q, 3'd0})) + 28'($signed(inner_q))
                 + 28'($signed(outer_q));
    halfband_shifted = 17'($signed(halfband_sum) >>> 11);
    if (halfband_shifted[16] && !halfband_shifted[15]) begin
      halfband_value = 16'h8000;
    end else if (!halfband_shifted[16] && halfband_shifted[15]) begin
      halfband_value = 16'h7fff;
    end else begin
      halfband_value = halfband_shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    inner_q <= inner;
    outer_q <= outer;
  end

  // Output sample, loaded at phases 7 and 0
  logic output_load;
  logic output_clk;

  assign output_load = (phase == 3'd7) || (phase == 3'd0);

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (phase == 3'd7) begin
      i_value <= halfband_value;
    end
    if (phase == 3'd0) begin
      out_sample <= {i_value, halfband_value};
    end
  end

  // hop edges: the group of 8 pairs that holds the hop is emitted between the
  // last output of the old dwell and the first of the new one. The epoch is
  // set up one cycle ahead of the pulse, when the next group may already
  // bring a hop.
  logic        current_valid;
  logic [47:0] current_epoch;
  logic        current_active;
  logic        previous_valid;
  logic        dwell_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      edge_valid <= 1'b0;
      edge_active <= 1'b0;
      dwell_active <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (hop_fire) begin
        current_valid <= 1'b1;
      end else if (phase == 3'd0) begin
        current_valid <= 1'b0;
      end
      if (phase == 3'd0) begin
        previous_valid <= current_valid;
      end
      edge_valid <= (phase == 3'd1) && previous_valid;
      if ((phase == 3'd1) && previous_valid) begin
        dwell_active <= edge_active;
      end
      if ((phase == 3'd0) && current_valid) begin
        edge_active <= current_active;
      end
      out_valid <= (phase == 3'd0) && dwell_active;
    end
  end

  // Edge epoch, loaded at a hop and when its group is emitted
  logic epoch_load;
  logic epoch_clk;

  assign epoch_load = hop_fire || ((phase == 3'd0) && current_valid);

  clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (epoch_load),
    .test_mode (test_mode),
    .gated_clk (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (hop_fire) begin
      current_epoch <= hop_epoch;
      current_active <= hop_active;
    end
    if ((phase == 3'd0) && current_valid) begin
      edge_epoch <= current_epoch;
    end
  end

endmodule
