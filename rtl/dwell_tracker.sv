// Edge detector and dwell timing of one channel.
// The block sums of edge_detector_mixer run through two 4-block boxcars, a
// 31-tap triangle across the edge, and the power of the result is compared
// with the largest power of the old dwell, frozen at the hop. We look for the
// first two low blocks around the hop sample, interpolate the crossing to a
// quarter block, and the estimate, trim and gain request follow 46 cycles
// after hop_fire.
module dwell_tracker #(
  // set where other channels also change the front end's gain
  parameter bit SHARED_GAIN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // channel NCO in stage A and the pair's samples in stage B
  input  logic [15:0]      stage_phase0,
  input  logic [5:0]       stage_phase1,
  input  logic [15:0]      stage_word,
  input  logic             stage_mark,
  input  logic             stage_lane,
  input  logic [23:0]      stage_sample,

  // pair number of sample_pair, bit 0
  input  logic             pair_odd,

  input  logic             hop_fire,
  input  logic             hop_active,

  // attenuation of the pair in stage B
  input  logic [2:0]       gain_lane0,
  input  logic [2:0]       gain_lane1,

  input  logic [31:0]      min_power,
  input  logic [31:0]      gain_high,
  input  logic             trim_enable,

  output logic             estimate_valid,
  output logic [15:0]      trim_value,
  output logic [2:0]       gain_request,
  output logic [15:0]      last_trim,
  output logic [31:0]      last_estimate
);

  // Hop timing
  // edge_count runs from 45 at the pair after a hop, in stage A, so each step
  // of the estimate falls on a fixed count: the power stage sees the hop at 40
  // and the end of the own NCO at 8, stage B sees it end at 13.
  localparam logic [5:0] OWN_START = 6'd45;
  localparam logic [5:0] OWN_LAST = 6'd15;
  localparam logic [5:0] OWN_END = 6'd14;
  localparam logic [5:0] SHIFT_LOAD = 6'd13;
  localparam logic [5:0] POWER_MARK = 6'd40;
  localparam logic [5:0] POWER_OWN_END = 6'd8;
  localparam logic [5:0] MINIMUM_CHECK = 6'd38;
  localparam logic [5:0] REQUEST_FIRST = 6'd37;
  localparam logic [5:0] REQUEST_LAST = 6'd31;
  localparam logic [5:0] MIXED_CHECK = 6'd18;

  logic [5:0] edge_count;
  logic       own_pair;
  logic       cut;
  logic       block_phase;
  logic       second_cycle;

  assign own_pair = stage_mark || (edge_count >= OWN_LAST);
  assign cut = stage_mark && (edge_count >= OWN_LAST);

  // The block phase is loaded from the scheduler's pair count, which runs on
  // the ungated clock, so a closed channel gate cannot shift the block grid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
      block_phase <= 1'b0;
    end else begin
      if (stage_mark) begin
        edge_count <= OWN_START;
      end else if (edge_count != '0) begin
        edge_count <= edge_count - 6'd1;
      end
      block_phase <= !pair_odd;
    end
  end

  // block_phase is set in the cycle that holds the second pair of a block in
  // stage B, so the sum stage holds one in the cycles between. The power of
  // block k is held in second_cycle and the cycle before.
  assign second_cycle = block_phase;

  // Mixer and block sums
  logic signed [15:0] block_sum;
  logic [2:0]         reference_shift;

  edge_detector_mixer u_mixer (
    .clk             (clk),
    .stage_phase0    (stage_phase0),
    .stage_phase1    (stage_phase1),
    .stage_word      (stage_word),
    .own_pair        (own_pair),
    .stage_sample    (stage_sample),
    .gain_lane0      (gain_lane0),
    .gain_lane1      (gain_lane1),
    .shift_load      (edge_count == SHIFT_LOAD),
    .second_pair     (!block_phase),
    .block_sum       (block_sum),
    .reference_shift (reference_shift)
  );

  // Triangle filter
  // Two boxcars of 4 blocks in transposed form. I and Q of a block follow each
  // other, so each tap delays by two cycles.
  logic signed [15:0] first_tap3 [2];
  logic signed [16:0] first_tap2 [2];
  logic signed [17:0] first_tap1 [2];
  logic signed [17:0] boxcar;
  logic signed [17:0] second_tap3 [2];
  logic signed [18:0] second_tap2 [2];
  logic signed [19:0] second_tap1 [2];
  logic signed [19:0] triangle;
  logic signed [19:0] rounded;
  logic signed [15:0] scaled;

  assign boxcar = 18'(block_sum) + first_tap1[1];
  assign triangle = 20'(boxcar) + second_tap1[1];

  // The triangle weighs 256 values of 12 bits, so -256 * 2048 <= triangle <=
  // 256 * 2047, and the rounded sum fits 20 bits.
  assign rounded = triangle + 20'sd8;

  always_ff @(posedge clk) begin
    first_tap3[0] <= block_sum;
    first_tap3[1] <= first_tap3[0];
    first_tap2[0] <= 17'(block_sum) + 17'(first_tap3[1]);
    first_tap2[1] <= first_tap2[0];
    first_tap1[0] <= 18'(block_sum) + 18'(first_tap2[1]);
    first_tap1[1] <= first_tap1[0];
    second_tap3[0] <= boxcar;
    second_tap3[1] <= second_tap3[0];
    second_tap2[0] <= 19'(boxcar) + 19'(second_tap3[1]);
    second_tap2[1] <= second_tap2[0];
    second_tap1[0] <= 20'(boxcar) + 20'(second_tap2[1]);
    second_tap1[1] <= second_tap1[0];
    scaled <= rounded[19:4];
  end

  // Power
  // I^2 waits a cycle in square_first, and the power of a block is held for
  // its two cycles together with its fall from the block before,
  // P(k - 1) - P(k).
  logic signed [31:0] square;
  logic [31:0]        square_first;
  logic [31:0]        power;
  logic [31:0]        fall;

  assign square = scaled * scaled;

  always_ff @(posedge clk) begin
    square_first <= square;
  end

`ifdef YAPOK_GRADE_FAST
  // The 160 MHz grade keeps power - square_first in a register of its own,
  // so only one subtraction follows the square in the fall. It is loaded at
  // every edge with the value that the difference takes at that edge, which
  // in a second cycle is the old square_first, so it stays exact however the
  // channel gate stops and restarts the clock.
  logic [31:0] fall_first;

  always_ff @(posedge clk) begin
    fall_first <= second_cycle ? square_first : power - square;
  end
`endif

  // Power, fall and fractions, loaded in the second cycle of a block
  logic power_load;
  logic power_clk;

  assign power_load = second_cycle;

  clock_gate u_power_gate (
    .clk       (clk),
    .enable    (power_load),
    .test_mode (test_mode),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (second_cycle) begin
      power <= square_first + square;
`ifdef YAPOK_GRADE_FAST
      fall <= fall_first - square;
`else
      fall <= power - square_first - square;
`endif
    end
  end

  // Reference
  // The reference is the largest power of the dwell from 8 blocks after the
  // own NCO ends. At the hop it freezes, and the number of blocks it has seen
  // decides whether the edge gets an estimate.
  logic        frozen;
  logic [3:0]  skip_count;
  logic [3:0]  reference_blocks;
  logic [31:0] reference;
  logic        power_mark;
  logic        power_own_end;
  logic        counted;

  assign power_mark = edge_count == POWER_MARK;
  assign power_own_end = edge_count == POWER_OWN_END;
  assign counted = !second_cycle && !frozen && !power_mark && (skip_count == '0);

  // Reference and low blocks, loaded in the first cycle of a block and at
  // the two marks
  logic reference_load;
  logic reference_clk;

  assign reference_load = !second_cycle || power_own_end || power_mark;

  clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_load),
    .test_mode (test_mode),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b1;
      skip_count <= '0;
      reference_blocks <= '0;
    end else if (power_own_end) begin
      frozen <= 1'b0;
      skip_count <= 4'd8;
      reference_blocks <= '0;
    end else if (power_mark) begin
      frozen <= 1'b1;
      reference_blocks <= '0;
    end else if (!second_cycle) begin
      if (skip_count != '0) begin
        skip_count <= skip_count - 4'd1;
      end
      if (counted && reference_blocks != 4'd8) begin
        reference_blocks <= reference_blocks + 4'd1;
      end
    end
  end

  always_ff @(posedge reference_clk) begin
    if (power_own_end) begin
      reference <= '0;
    end else if (counted && power > reference) begin
      reference <= power;
    end
  end

  // Low blocks and crossing fractions
  // A block is low when 4 P < R. Between the block before (A) and this one
  // (B) the crossing lies at quarter step n when n D >= H, for n = 1, 3, 5, 7,
  // with D = A - B (fall) and H = 2 R - 8 B; the fraction counts those n. We test
  // 3 D and 7 D in the first cycle, then D or 5 D. The fraction is only used
  // for a low block after one that was not low, where D and H are positive.
  logic signed [35:0] twice_gap;
  logic [33:0]        fall_multiple;
  logic [33:0]        fall_seven;
  logic               low_now;
  logic               within_three;
  logic               within_seven;
  logic               reaches;
  logic [2:0]         fraction;

  always_comb begin
    twice_gap = $signed({3'd0, reference, 1'b0}) - $signed({1'b0, power, 3'd0});
    if (!second_cycle) begin
      fall_multiple = {2'd0, fall} + {1'd0, fall, 1'b0};
    end else if (within_three) begin
      fall_multiple = {2'd0, fall};
    end else begin
      fall_multiple = {2'd0, fall} + {fall, 2'b00};
    end
    fall_seven = 34'({fall, 3'b000} - {3'd0, fall});
    low_now = !twice_gap[35] && (twice_gap != '0);
    reaches = fall_multiple >= twice_gap[33:0];
    if (within_three) begin
      fraction = reaches ? 3'd4 : 3'd3;
    end else begin
      fraction = reaches ? 3'd2 : {2'd0, within_seven};
    end
  end

  always_ff @(posedge reference_clk) begin
    if (!second_cycle) begin
      within_three <= reaches;
      within_seven <= fall_seven >= twice_gap[33:0];
    end
  end

  // histories: lows of blocks k - 1 to k - 6 and fractions of k - 1 to k - 5
  // when block k arrives
  logic [5:0]      low_history;
  logic [4:0][2:0] fraction_history;

  always_ff @(posedge reference_clk) begin
    if (!second_cycle) begin
      low_history <= {low_history[4:0], low_now};
    end
  end

  always_ff @(posedge power_clk) begin
    if (second_cycle) begin
      fraction_history <= {fraction_history[3:0], fraction};
    end
  end

  // Search
  // On the first block after the hop we look at the candidates from 5 blocks
  // before the hop block, then at one more candidate with each of the next 13
  // blocks. Candidate k is found when k and k + 1 are low, and the estimate is
  // 4 (k - 1 - hop block) + fraction - (hop sample mod 4) - 11, limited to 32
  // either way.
  logic [3:0]         delivery_count;
  logic               delivering;
  logic               search_start;
  logic               hop_lane;
  logic [1:0]         hop_offset;
  logic [1:0]         offset_now;
  logic [3:0]         search_count;
  logic               found;
  logic [4:0]         early_low;
  logic [4:0]         late_low;
  logic [4:0]         candidate;
  logic               early_found;
  logic               edge_early;
  logic signed [4:0]  position;
  logic [2:0]         position_fraction;
  logic signed [6:0]  offset;
  logic signed [6:0]  estimate;
  logic signed [6:0]  delta;

  assign delivering = delivery_count != '0;
  assign search_start = !second_cycle && !delivering
                        && (edge_count == POWER_MARK || edge_count == POWER_MARK - 6'd1);

  // Search, request and estimate registers, loaded from a hop until its
  // estimate is delivered
  logic edge_load;
  logic edge_clk;

  assign edge_load = hop_fire || stage_mark || (edge_count != '0) || (search_count != '0) || delivering;

  clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (edge_load),
    .test_mode (test_mode),
    .gated_clk (edge_clk)
  );

  assign offset_now = search_start ? {edge_count == POWER_MARK, hop_lane} : hop_offset;

  always_comb begin
    early_low = low_history[4:0];
    late_low = {low_history[3:0], low_now};
    for (int step = 0; step < 5; step++) begin
      candidate[step] = early_low[4 - step] && late_low[4 - step];
    end
    early_found = |candidate;
    edge_early = candidate[0] && low_history[5];
    position = 5'sd0;
    position_fraction = fraction_history[0];
    if (search_start) begin
      for (int step = 4; step >= 0; step--) begin
        if (candidate[step]) begin
          position = 5'(step - 5);
          position_fraction = fraction_history[4 - step];
        end
      end
    end else begin
      position = 5'(13 - search_count);
    end
    offset = (7'(position) <<< 2) - 7'sd15 + $signed({4'd0, position_fraction}) - $signed({5'd0, offset_now});
    if (search_start && edge_early) begin
      estimate = -7'sd32;
    end else if (offset < -7'sd32) begin
      estimate = -7'sd32;
    end else if (offset > 7'sd32) begin
      estimate = 7'sd32;
    end else begin
      estimate = offset;
    end
  end

  always_ff @(posedge edge_clk) begin
    if (stage_mark) begin
      hop_lane <= stage_lane;
    end
    if (search_start) begin
      hop_offset <= offset_now;
      delta <= early_found ? estimate : 7'sd32;
    end else if (!second_cycle && search_count != '0 && !found && low_history[0] && low_now) begin
      delta <= estimate;
    end
  end

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= '0;
      found <= 1'b0;
    end else if (search_start) begin
      search_count <= 4'd13;
      found <= early_found;
    end else if (!second_cycle && search_count != '0) begin
      search_count <= search_count - 4'd1;
      if (low_history[0] && low_now) begin
        found <= 1'b1;
      end
    end
  end

  // Gain request and MIN_POWER
  // Both take the frozen reference at zero attenuation, R0 = min(R 4^s,
  // 2^32 - 1) with s the reference attenuation. One comparator walks it in
  // eight cycles from count 38: R0 >= MIN_POWER first, then R0 <= GAIN_HIGH 4^a
  // for a = 0 to 6. The request is the first a that fits, else 7. GAIN_HIGH is
  // taken once, at count 38 with MIN_POWER, and shifted two bits a step, so a
  // write during the walk cannot mix two values in one request.
  logic        check_minimum;
  logic        check_request;
  logic [2:0]  exponent;
  logic [45:0] reference_scaled;
  logic [31:0] reference_zero;
  logic [31:0] compare_right;
  logic        compare_carry;
  logic [32:0] compare_sum;
  logic [31:0] gain_limit;
  logic        gain_limit_over;
  logic        minimum_ok;
  logic        request_found;
  logic [2:0]  request;

  always_comb begin
    check_minimum = (edge_count == MINIMUM_CHECK) && !delivering;
    check_request = (edge_count <= REQUEST_FIRST) && (edge_count >= REQUEST_LAST) && !delivering;
    exponent = 3'(REQUEST_FIRST - edge_count);
    reference_scaled = {14'd0, reference} << {reference_shift, 1'b0};
    reference_zero = (reference_scaled[45:32] != '0) ? 32'hffff_ffff : reference_scaled[31:0];
    compare_right = check_minimum ? min_power : gain_limit;
    compare_carry = check_minimum;
    compare_sum = {1'b0, reference_zero} + {1'b0, ~compare_right} + 33'(compare_carry);
  end

  always_ff @(posedge edge_clk) begin
    if (check_minimum) begin
      minimum_ok <= compare_sum[32];
      request <= 3'd7;
      request_found <= 1'b0;
    end else if (check_request && !request_found && (gain_limit_over || !compare_sum[32])) begin
      request <= exponent;
      request_found <= 1'b1;
    end
  end

  // GAIN_HIGH 4^a, with a flag once it passes 2^32 - 1
  // It follows the count alone, so that it stays in step with the exponent.
  always_ff @(posedge edge_clk) begin
    if (edge_count == MINIMUM_CHECK) begin
      gain_limit <= gain_high;
      gain_limit_over <= 1'b0;
    end else if ((edge_count <= REQUEST_FIRST) && (edge_count >= REQUEST_LAST)) begin
      gain_limit <= {gain_limit[29:0], 2'b00};
      gain_limit_over <= gain_limit_over || (gain_limit[31:30] != 2'b00);
    end
  end

  // Mixed blocks
  // Another channel's hop can change the attenuation inside one of this
  // channel's blocks, and the detector cannot normalize such a block. With a
  // shared gain we count the blocks since the last one that saw a change, and
  // an edge with a change in blocks k_h - 13 to k_h + 13 gives no estimate.
  logic mixed_ok;

  if (SHARED_GAIN) begin : g_mixed
    logic [2:0] gain_before;
    logic       pair_change;
    logic       first_change;
    logic       block_change;
    logic [4:0] quiet_blocks;
    logic [4:0] quiet_next;
    logic       check;

    assign pair_change = (gain_lane0 != gain_before) || (gain_lane1 != gain_lane0);
    assign block_change = first_change || pair_change;
    assign quiet_next = block_change ? 5'd0 : (quiet_blocks == 5'd31) ? 5'd31 : quiet_blocks + 5'd1;
    // Stage B holds the second pair of block k_h + 13 at count 18 or 19.
    assign check = block_phase && (edge_count == MIXED_CHECK || edge_count == MIXED_CHECK + 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_before <= '0;
        first_change <= 1'b0;
        quiet_blocks <= '0;
        mixed_ok <= 1'b0;
      end else begin
        gain_before <= gain_lane1;
        if (!block_phase) begin
          first_change <= pair_change;
        end else begin
          quiet_blocks <= quiet_next;
        end
        if (check) begin
          mixed_ok <= quiet_next >= 5'd27;
        end
      end
    end
  end else begin : g_unmixed
    assign mixed_ok = 1'b1;
  end

  // Estimate
  // An edge gets an estimate when the dwell before it was active, no hop came
  // within the own NCO's 32 pairs, the reference had 8 blocks, no block near
  // the edge was mixed and the reference reached MIN_POWER. The result lands
  // 46 cycles after hop_fire, 13 cycles after the own NCO ends.
  logic        last_active;
  logic        armed;
  logic        pending;
  logic        trim_on;
  logic [6:0]  last_delta;
  logic [15:0] estimate_count;
  logic [6:0]  trim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= (delivery_count == 4'd1) && minimum_ok && mixed_ok;
    end
  end

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_active <= 1'b0;
      armed <= 1'b0;
      pending <= 1'b0;
      delivery_count <= '0;
      gain_request <= '0;
      trim_on <= 1'b0;
      last_delta <= '0;
      estimate_count <= '0;
    end else begin
      if (hop_fire) begin
        armed <= last_active;
        last_active <= hop_active;
      end
      if (cut || edge_count == OWN_END) begin
        pending <= 1'b0;
      end else if (power_mark) begin
        pending <= armed && (reference_blocks == 4'd8);
      end
      if (edge_count == OWN_END && pending) begin
        delivery_count <= 4'd12;
      end else if (delivering) begin
        delivery_count <= delivery_count - 4'd1;
      end
      if ((delivery_count == 4'd1) && minimum_ok && mixed_ok) begin
        gain_request <= request;
        trim_on <= trim_enable;
        last_delta <= delta;
        estimate_count <= estimate_count + 16'd1;
      end
    end
  end

  assign trim = trim_on ? -last_delta : 7'd0;
  assign trim_value = 16'($signed(trim));
  assign last_trim = trim_value;
  assign last_estimate = {estimate_count, 16'($signed(last_delta))};

endmodule
