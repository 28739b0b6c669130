// Two-lane NCO and complex mixer of one channel.
// The accumulator holds the phases of both lanes of the pair in stage A and
// loads the hop's start phase and word in the cycle after hop_fire, when the
// hop pair reaches stage A too. Sine and cosine come from the quarter-wave
// table in stage B, and each product is split over stages C and D.
module nco_mixer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [23:0]      sample_pair,
  input  logic             hop_fire,
  input  logic             hop_lane,
  input  logic [31:0]      hop_freq,
  input  logic [15:0]      hop_phase,

  // mixer output, four cycles after the pair was in sample_pair
  output logic [1:0][17:0] mix_i,
  output logic [1:0][17:0] mix_q,
  output logic             mix_mark,
  output logic             mix_lane,

  // for the edge detector: the pair's phases, word and hop mark in stage A,
  // and its samples in stage B
  output logic [15:0]      stage_phase0,
  output logic [5:0]       stage_phase1,
  output logic [15:0]      stage_word,
  output logic             stage_mark,
  output logic             stage_lane,
  output logic [23:0]      stage_sample
);

  // stage A: phase accumulator
  logic [31:0] frequency;
  logic [31:0] phase_lane0;
  logic [31:0] phase_lane1;
  logic [31:0] start_phase;
  logic [31:0] start_next;
  logic [31:0] phase_step;
  logic [31:0] phase_double_step;

  always_comb begin
    start_phase = {hop_phase, 16'd0};
    start_next = start_phase + hop_freq;
    phase_step = phase_lane1 + frequency;
    phase_double_step = phase_lane1 + {frequency[30:0], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      phase_lane0 <= '0;
      phase_lane1 <= '0;
    end else if (hop_fire) begin
      frequency <= hop_freq;
      phase_lane0 <= hop_lane ? phase_step : start_phase;
      phase_lane1 <= hop_lane ? start_phase : start_next;
    end else begin
      phase_lane0 <= phase_step;
      phase_lane1 <= phase_double_step;
    end
  end

  logic [23:0] sample_a;
  logic        mark_a;
  logic        lane_a;

  always_ff @(posedge clk) begin
    sample_a <= sample_pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_a <= 1'b0;
      lane_a <= 1'b0;
    end else begin
      mark_a <= hop_fire;
      lane_a <= hop_lane;
    end
  end

  // stage B: sine and cosine
  logic [1:0][31:0]        phase_a;
  logic [1:0][7:0]         table_index;
  logic [1:0][14:0]        sine_magnitude;
  logic [1:0][14:0]        cosine_magnitude;
  logic [1:0][15:0]        cosine_value;
  logic [1:0][15:0]        negative_sine_value;
  logic [1:0][15:0]        cosine_b;
  logic [1:0][15:0]        negative_sine_b;
  logic [23:0]             sample_b;
  logic                    mark_b;
  logic                    lane_b;

  assign phase_a[0] = phase_lane0;
  assign phase_a[1] = phase_lane1;

  assign stage_phase0 = phase_lane0[31:16];
  assign stage_phase1 = phase_lane1[31:26];
  assign stage_word = frequency[31:16];
  assign stage_mark = mark_a;
  assign stage_lane = lane_a;
  assign stage_sample = sample_b;

  for (genvar lane = 0; lane < 2; lane++) begin : g_table
    // Quadrants 1 and 3 read the table backwards, and the cosine always reads
    // the mirrored entry of the sine.
    assign table_index[lane] = phase_a[lane][29:22] ^ {8{phase_a[lane][30]}};

    sine_rom u_sine (
      .address (table_index[lane]),
      .value   (sine_magnitude[lane])
    );

    sine_rom u_cosine (
      .address (~table_index[lane]),
      .value   (cosine_magnitude[lane])
    );

    always_comb begin
      if (phase_a[lane][31] ^ phase_a[lane][30]) begin
        cosine_value[lane] = -{1'b0, cosine_magnitude[lane]};
      end else begin
        cosine_value[lane] = {1'b0, cosine_magnitude[lane]};
      end
      if (phase_a[lane][31]) begin
        negative_sine_value[lane] = {1'b0, sine_magnitude[lane]};
      end else begin
        negative_sine_value[lane] = -{1'b0, sine_magnitude[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cosine_b <= cosine_value;
    negative_sine_b <= negative_sine_value;
    sample_b <= sample_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_b <= 1'b0;
      lane_b <= 1'b0;
    end else begin
      mark_b <= mark_a;
      lane_b <= lane_a;
    end
  end

  // stages C and D: x * cos and x * -sin, high and low coefficient bytes
  // apart, with the rounding constant in the low half
  logic [1:0][1:0][15:0]        coefficient;
  logic [1:0][1:0][19:0]        high_product;
  logic [1:0][1:0][19:0]        low_product;
  logic [1:0][1:0][19:0]        high_product_c;
  logic [1:0][1:0][19:0]        low_product_c;
  logic [1:0][1:0][27:0]        product_sum;
  logic [1:0][1:0][17:0]        mixed;
  logic [1:0][1:0][17:0]        mixed_d;
  logic                         mark_c;
  logic                         lane_c;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign coefficient[lane][0] = cosine_b[lane];
    assign coefficient[lane][1] = negative_sine_b[lane];

    for (genvar part = 0; part < 2; part++) begin : g_part
      always_comb begin
        high_product[lane][part] = $signed(sample_b[12*lane +: 12]) * $signed(coefficient[lane][part][15:8]);
        low_product[lane][part] = $signed(sample_b[12*lane +: 12]) * $signed({1'b0, coefficient[lane][part][7:0]}) + 20'sd256;
        product_sum[lane][part] = {high_product_c[lane][part], 8'd0} + {{8{low_product_c[lane][part][19]}}, low_product_c[lane][part]};
        mixed[lane][part] = product_sum[lane][part][26:9];
      end
    end

    assign mix_i[lane] = mixed_d[lane][0];
    assign mix_q[lane] = mixed_d[lane][1];
  end

  always_ff @(posedge clk) begin
    high_product_c <= high_product;
    low_product_c <= low_product;
    mixed_d <= mixed;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_c <= 1'b0;
      lane_c <= 1'b0;
      mix_mark <= 1'b0;
      mix_lane <= 1'b0;
    end else begin
      mark_c <= mark_b;
      lane_c <= lane_b;
      mix_mark <= mark_c;
      mix_lane <= lane_c;
    end
  end

endmodule
