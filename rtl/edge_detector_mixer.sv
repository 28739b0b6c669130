// Mixer and block sums of the edge detector of one channel.
// A 16-bit copy of the channel NCO follows the channel's lane phases, and
// while own_pair is set it keeps turning at the word it last took, so the old
// carrier stays at baseband across a hop. Each IF sample, rounded to 10 bits,
// is mixed with a 64-entry wave, normalized to the reference attenuation and
// summed into one triangle-weighted sum per 4-sample block, which leaves as I
// and then Q.
module edge_detector_mixer (
  input  logic               clk,

  // channel NCO in stage A, and the same pair's samples in stage B
  input  logic [15:0]        stage_phase0,
  input  logic [5:0]         stage_phase1,
  input  logic [15:0]        stage_word,
  input  logic               own_pair,
  input  logic [23:0]        stage_sample,

  // attenuation of the pair in stage B, and whether it is the first pair
  // after the own NCO
  input  logic [2:0]         gain_lane0,
  input  logic [2:0]         gain_lane1,
  input  logic               shift_load,

  // second pair of a block in the sum stage
  input  logic               second_pair,

  // sum of block k: I in the cycle after its second pair, then Q
  output logic signed [15:0] block_sum,
  output logic [2:0]         reference_shift
);

  // Quarter wave of round(127 sin(2 pi (k + 0.5) / 64))
  function automatic logic [6:0] wave_magnitude(input logic [3:0] index);
    case (index)
      4'd0: wave_magnitude = 7'd6;
      4'd1: wave_magnitude = 7'd19;
      4'd2: wave_magnitude = 7'd31;
      4'd3: wave_magnitude = 7'd43;
      4'd4: wave_magnitude = 7'd54;
      4'd5: wave_magnitude = 7'd65;
      4'd6: wave_magnitude = 7'd76;
      4'd7: wave_magnitude = 7'd85;
      4'd8: wave_magnitude = 7'd94;
      4'd9: wave_magnitude = 7'd102;
      4'd10: wave_magnitude = 7'd109;
      4'd11: wave_magnitude = 7'd115;
      4'd12: wave_magnitude = 7'd120;
      4'd13: wave_magnitude = 7'd123;
      4'd14: wave_magnitude = 7'd126;
      default: wave_magnitude = 7'd127;
    endcase
  endfunction

  // 4 p shifted right by amount, rounded to nearest and saturated to 12 bits.
  // 8 p is shifted one place less, and the half is added there.
  function automatic logic signed [11:0] normalize(input logic signed [16:0] value, input logic [3:0] amount);
    logic signed [19:0] shifted;
    logic signed [19:0] rounded;
    shifted = $signed({value, 3'b000}) >>> amount;
    rounded = (shifted + 20'sd1) >>> 1;
    if (rounded > 20'sd2047) begin
      normalize = 12'sd2047;
    end else if (rounded < -20'sd2048) begin
      normalize = -12'sd2048;
    end else begin
      normalize = rounded[11:0];
    end
  endfunction

  // stage A: own NCO
  logic [15:0] own_phase;
  logic [15:0] own_word;
  logic [15:0] phase0;
  logic [15:0] own_phase1;
  logic [5:0]  phase1;
  logic [1:0][5:0] address_b;

  always_comb begin
    phase0 = own_pair ? own_phase + {own_word[14:0], 1'b0} : stage_phase0;
    own_phase1 = phase0 + own_word;
    phase1 = own_pair ? own_phase1[15:10] : stage_phase1;
  end

  always_ff @(posedge clk) begin
    own_phase <= phase0;
    if (!own_pair) begin
      own_word <= stage_word;
    end
    address_b[0] <= phase0[15:10];
    address_b[1] <= phase1;
  end

  // stage B: wave, I with the cosine and Q with minus the sine, which is the
  // wave a quarter and a half turn on
  logic [1:0][1:0][3:0]  index;
  logic [1:0][1:0]       negative;
  logic [1:0][1:0][7:0]  coefficient;
  logic [1:0][1:0][16:0] product_d;

  for (genvar lane = 0; lane < 2; lane++) begin : g_wave
    logic signed [12:0] sample_sum;
    logic signed [9:0]  sample_rounded;

    // The sample rounded to 10 bits, (x + 2) >>> 2, held at 511 at the top
    assign sample_sum = 13'($signed(stage_sample[12*lane +: 12])) + 13'sd2;
    assign sample_rounded = (sample_sum > 13'sd2047) ? 10'sd511 : sample_sum[11:2];

    assign index[lane][0] = address_b[lane][3:0] ^ {4{~address_b[lane][4]}};
    assign negative[lane][0] = address_b[lane][5] ^ address_b[lane][4];
    assign index[lane][1] = address_b[lane][3:0] ^ {4{address_b[lane][4]}};
    assign negative[lane][1] = ~address_b[lane][5];

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [7:0]         magnitude;
      logic signed [16:0] product;

      assign magnitude = {1'b0, wave_magnitude(index[lane][part])};
      assign coefficient[lane][part] = negative[lane][part] ? -magnitude : magnitude;

      // |x c| <= 512 * 127 fits 17 bits
      assign product = sample_rounded * $signed(coefficient[lane][part]);

      always_ff @(posedge clk) begin
        product_d[lane][part] <= product;
      end
    end
  end

  // stage B: shift amounts
  // A product p at attenuation step s over the reference is taken as
  // p 2^(s - 5). We store 7 - s, the right shift of 4 p, in 0 to 14, so that
  // the sum stage selects its shifter from flops.
  logic [2:0] shift_now;
  logic [3:0] shift_lane0;
  logic [3:0] shift_lane1;

  assign shift_now = shift_load ? gain_lane0 : reference_shift;

  always_ff @(posedge clk) begin
    reference_shift <= shift_now;
    shift_lane0 <= 4'd7 + 4'(shift_now) - 4'(gain_lane0);
    shift_lane1 <= 4'd7 + 4'(shift_now) - 4'(gain_lane1);
  end

  // sum stage: block sums
  // With v the normalized values, u(p) = v(2p - 1) + 2 v(2p) + v(2p + 1), and
  // block k is u(2k - 1) + 2 u(2k) + u(2k + 1), the 4-sample moving sum summed
  // over the block. Q waits a cycle in q_total so that I and Q share the filter.
  logic signed [11:0] value_lane0 [2];
  logic signed [11:0] value_lane1 [2];
  logic signed [11:0] last_lane1 [2];
  logic signed [13:0] pair_sum [2];
  logic signed [15:0] addend [2];
  logic signed [15:0] total [2];
  logic signed [15:0] partial [2];
  logic signed [15:0] q_total;

  for (genvar part = 0; part < 2; part++) begin : g_sum
    assign value_lane0[part] = normalize(product_d[0][part], shift_lane0);
    assign value_lane1[part] = normalize(product_d[1][part], shift_lane1);
    assign pair_sum[part] = 14'(last_lane1[part]) + (14'(value_lane0[part]) <<< 1) + 14'(value_lane1[part]);
    assign addend[part] = second_pair ? 16'(pair_sum[part]) : 16'(pair_sum[part]) <<< 1;
    assign total[part] = partial[part] + addend[part];

    always_ff @(posedge clk) begin
      last_lane1[part] <= value_lane1[part];
      partial[part] <= second_pair ? 16'(pair_sum[part]) : total[part];
    end
  end

  always_ff @(posedge clk) begin
    if (second_pair) begin
      q_total <= total[1];
    end
    block_sum <= second_pair ? total[0] : q_total;
  end

endmodule
