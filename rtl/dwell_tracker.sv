// Energy detector and dwell timing of one channel.
// The mixer output is summed in blocks of 4 samples aligned to the hop sample,
// and each block's power is normalized to zero attenuation and pushed into a
// history of the last 16 blocks. As the first 16 blocks after a hop push the
// 16 before it out, the references and the low-block counts of both sides are
// gathered, and the trim and gain request follow 46 cycles after hop_fire.
module dwell_tracker #(
  // set where other channels also change the front end's gain
  parameter bit SHARED_GAIN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  // mixer output, four cycles after the pair was in sample_pair
  input  logic [1:0][17:0] mix_i,
  input  logic [1:0][17:0] mix_q,
  input  logic             mix_mark,
  input  logic             mix_lane,

  input  logic             hop_fire,
  input  logic             hop_active,

  // attenuation of the pair at the mixer output
  input  logic [2:0]       gain_lane0,
  input  logic [2:0]       gain_lane1,

  input  logic [31:0]      min_power,
  input  logic [31:0]      gain_high,
  input  logic             trim_enable,

  output logic             estimate_valid,
  output logic [15:0]      trim_value,
  output logic [2:0]       gain_request,
  output logic [15:0]      last_trim
);

  // blocks of 4 samples from the hop sample on; on a lane-1 hop every block
  // runs from lane 1 of one pair to lane 0 of the pair after next
  logic              block_offset;
  logic              block_ends;
  logic [1:0][19:0]  block_partial;
  logic [2:0]        block_gain;
  logic              first_pending;
  logic              dwell_active;
  logic              pending_active;
  logic              emit;
  logic              add_partial;
  logic              add_lane1;
  logic              keep_lane1;
  logic              start_lane0;
  logic              start_lane1;
  logic [1:0][19:0]  block_total;

  always_comb begin
    if (mix_mark) begin
      emit = mix_lane && block_offset && block_ends;
      add_partial = mix_lane;
      add_lane1 = !mix_lane;
      keep_lane1 = mix_lane;
      start_lane0 = !mix_lane;
      start_lane1 = mix_lane;
    end else begin
      emit = block_ends;
      add_partial = block_offset || block_ends;
      add_lane1 = !(block_offset && block_ends);
      keep_lane1 = block_offset && block_ends;
      start_lane0 = !block_offset && !block_ends;
      start_lane1 = block_offset && block_ends;
    end
    block_total[0] = (add_partial ? block_partial[0] : '0) + 20'($signed(mix_i[0])) + (add_lane1 ? 20'($signed(mix_i[1])) : '0);
    block_total[1] = (add_partial ? block_partial[1] : '0) + 20'($signed(mix_q[0])) + (add_lane1 ? 20'($signed(mix_q[1])) : '0);
  end

  always_ff @(posedge clk) begin
    if (keep_lane1) begin
      block_partial[0] <= 20'($signed(mix_i[1]));
      block_partial[1] <= 20'($signed(mix_q[1]));
    end else begin
      block_partial <= block_total;
    end
    if (start_lane0) begin
      block_gain <= gain_lane0;
    end else if (start_lane1) begin
      block_gain <= gain_lane1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_offset <= 1'b0;
      block_ends <= 1'b0;
      first_pending <= 1'b0;
      dwell_active <= 1'b0;
      pending_active <= 1'b0;
    end else begin
      if (hop_fire) begin
        pending_active <= hop_active;
      end
      if (mix_mark) begin
        block_offset <= mix_lane;
        block_ends <= !mix_lane;
        first_pending <= 1'b1;
        dwell_active <= pending_active;
      end else begin
        block_ends <= !block_ends;
        if (emit) begin
          first_pending <= 1'b0;
        end
      end
    end
  end

  // emitted block: sums and what goes with them
  logic             block_valid;
  logic [1:0][19:0] block_sum;
  logic [2:0]       block_sum_gain;
  logic             block_first;
  logic             block_active;
  logic             block_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      block_sum <= block_total;
      block_sum_gain <= block_gain;
      block_first <= first_pending;
      block_active <= dwell_active;
      block_lane <= block_offset;
    end
  end

  // power: b = sum >>> 4, I squared then Q squared on one squarer
  logic              square_second;
  logic [15:0]       square_operand;
  logic [14:0]       high_square;
  logic [15:0]       cross_product;
  logic [15:0]       low_square;
  logic              stage_second;
  logic [31:0]       power;
  logic              power_valid;
  logic [2:0]        meta_gain;
  logic              meta_first;
  logic              meta_active;
  logic              meta_lane;
  logic [2:0]        power_gain;
  logic              power_first;
  logic              power_active;
  logic              power_lane;

  assign square_operand = square_second ? block_sum[1][19:4] : block_sum[0][19:4];

  // b^2 = bh^2 * 2^16 + 2 * bh * bl * 2^8 + bl^2, with b = bh * 2^8 + bl
  always_ff @(posedge clk) begin
    high_square <= 15'($signed(square_operand[15:8]) * $signed(square_operand[15:8]));
    cross_product <= 16'($signed(square_operand[15:8]) * $signed({1'b0, square_operand[7:0]}));
    low_square <= square_operand[7:0] * square_operand[7:0];
    power <= (stage_second ? power : 32'd0) + {1'b0, high_square, 16'd0} + 32'($signed({cross_product, 9'd0})) + {16'd0, low_square};
  end

  always_ff @(posedge clk) begin
    if (square_second) begin
      meta_gain <= block_sum_gain;
      meta_first <= block_first;
      meta_active <= block_active;
      meta_lane <= block_lane;
    end
    if (stage_second) begin
      power_gain <= meta_gain;
      power_first <= meta_first;
      power_active <= meta_active;
      power_lane <= meta_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_second <= 1'b0;
      stage_second <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      square_second <= block_valid;
      stage_second <= square_second;
      power_valid <= stage_second;
    end
  end

  // normalize to zero attenuation: min(P * 4^a, 2^32 - 1)
  logic [45:0] power_scaled;
  logic [31:0] normalized;

  always_comb begin
    power_scaled = {14'd0, power} << {power_gain, 1'b0};
    normalized = (power_scaled[45:32] != 14'd0) ? 32'hffff_ffff : power_scaled[31:0];
  end

  // history of the last 16 blocks, newest in 0
  logic [15:0][31:0] history;
  logic [31:0]       leaving;

  assign leaving = history[15];

  always_ff @(posedge clk) begin
    if (power_valid) begin
      history <= {history[14:0], normalized};
    end
  end

  // edge analysis, stepped by the index of each block in its dwell
  logic [4:0]  block_count;
  logic [3:0]  block_index;
  logic        last_active;
  logic        analysis_on;
  logic        analysis_lane;
  logic [31:0] pre_reference;
  logic [31:0] post_reference;
  logic [3:0]  low_run;
  logic [3:0]  low_run_next;
  logic        leaving_above;
  logic        leaving_low;
  logic        entering_above;
  logic        finish;

  assign block_index = block_count[3:0];
  assign leaving_above = leaving > pre_reference;
  assign leaving_low = (leaving[31:30] == 2'd0) && ({leaving[29:0], 2'b00} < pre_reference);
  assign entering_above = normalized > post_reference;
  assign low_run_next = !leaving_low ? 4'd0 : (block_index == 4'd8) ? 4'd1 : low_run + 4'd1;
  assign finish = power_valid && !power_first && analysis_on && (block_count == 5'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      last_active <= 1'b0;
      analysis_on <= 1'b0;
    end else if (power_valid) begin
      last_active <= power_active;
      if (power_first) begin
        block_count <= 5'd1;
        analysis_on <= (block_count == 5'd16) && last_active;
      end else if (block_count != 5'd16) begin
        block_count <= block_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && power_first) begin
      analysis_lane <= power_lane;
      pre_reference <= leaving;
    end else if (power_valid && !block_count[4]) begin
      if (!block_index[3]) begin
        if (leaving_above) begin
          pre_reference <= leaving;
        end
      end else begin
        low_run <= low_run_next;
        if ((block_index == 4'd8) || entering_above) begin
          post_reference <= normalized;
        end
      end
    end
  end

  // Mixed blocks
  // Another channel's hop can change the attenuation inside one of this
  // channel's blocks, and such a block is scaled by the gain of its first
  // sample only. With a shared gain each block carries a flag when any of its
  // samples saw another attenuation than its first, and an edge whose window
  // holds a flagged block gives no estimate.
  logic window_mixed;

  if (SHARED_GAIN) begin : g_mixed
    logic        partial_mixed;
    logic [2:0]  first_gain;
    logic        total_mixed;
    logic        sum_mixed;
    logic        meta_mixed;
    logic        power_mixed;
    logic [15:0] mixed_history;
    logic        pre_mixed;

    assign first_gain = add_partial ? block_gain : gain_lane0;
    assign total_mixed = (add_partial && partial_mixed) || (gain_lane0 != first_gain)
                         || (add_lane1 && (gain_lane1 != first_gain));

    always_ff @(posedge clk) begin
      partial_mixed <= !keep_lane1 && total_mixed;
      if (emit) begin
        sum_mixed <= total_mixed;
      end
      if (square_second) begin
        meta_mixed <= sum_mixed;
      end
      if (stage_second) begin
        power_mixed <= meta_mixed;
      end
      if (power_valid) begin
        mixed_history <= {mixed_history[14:0], power_mixed};
      end
      if (power_valid && power_first) begin
        pre_mixed <= mixed_history[15];
      end else if (power_valid && !block_count[4]) begin
        pre_mixed <= pre_mixed || mixed_history[15];
      end
    end

    assign window_mixed = pre_mixed || (|mixed_history);
  end else begin : g_unmixed
    assign window_mixed = 1'b0;
  end

  // finish: l, the power checks, the trim and the gain request, one cycle
  // after the last post-edge block entered the history
  logic [7:0]       post_low;
  logic [3:0]       post_count;
  logic [6:0]       request_fits;
  logic [2:0]       request;
  logic             powers_ok;
  logic [6:0]       trim_next;
  logic             finishing;
  logic [2:0]       wait_count;
  logic             result_ok;
  logic [6:0]       result_trim;
  logic [2:0]       result_request;
  logic [6:0]       trim_held;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      post_low[index] = (history[15 - index][31:30] == 2'd0) && ({history[15 - index][29:0], 2'b00} < post_reference);
    end
    post_count = 4'd8;
    for (int index = 7; index >= 0; index--) begin
      if (!post_low[index]) begin
        post_count = 4'(index);
      end
    end
    for (int step = 0; step < 7; step++) begin
      request_fits[step] = {14'd0, post_reference} <= ({14'd0, gain_high} << (2 * step));
    end
    request = 3'd7;
    for (int step = 6; step >= 0; step--) begin
      if (request_fits[step]) begin
        request = 3'(step);
      end
    end
    powers_ok = (pre_reference >= min_power) && (post_reference >= min_power);
    // trim = -delta = 4 * (e - l); low_run holds e by now
    trim_next = trim_enable ? ({1'b0, low_run, 2'b00} - {1'b0, post_count, 2'b00}) : 7'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      wait_count <= '0;
      result_ok <= 1'b0;
      estimate_valid <= 1'b0;
      trim_held <= '0;
      gain_request <= '0;
    end else begin
      finishing <= finish;
      // The pulse lands 46 cycles after hop_fire: 7 cycles after the last
      // block of a lane-0 hop reaches the history, 6 after that of a lane-1 hop.
      if (finish) begin
        wait_count <= analysis_lane ? 3'd5 : 3'd6;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (finishing) begin
        result_ok <= powers_ok && !window_mixed;
      end
      estimate_valid <= result_ok && (wait_count == 3'd1);
      if (result_ok && (wait_count == 3'd1)) begin
        trim_held <= result_trim;
        gain_request <= result_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      result_trim <= trim_next;
      result_request <= request;
    end
  end

  assign last_trim = {{9{trim_held[6]}}, trim_held};
  assign trim_value = last_trim;

endmodule
