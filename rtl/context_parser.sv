// Context parser. Beats are registered at the pins and checked as they pass,
// the header and Stream ID in the first beat, the entry count in the second,
// and the place of ctx_last. Each later beat completes one table row, which
// goes through a four-row buffer into the free slots of the channel's list.
// The entries are published with ctx_last if every check held, else dropped.

module context_parser #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // pins
  input  logic [63:0]               ctx_data,
  input  logic                      ctx_valid,
  input  logic                      ctx_last,
  output logic                      ctx_ready,

  // settings and list state
  input  logic [CHANNELS-1:0][31:0] ctx_stream_id,
  input  logic [CHANNELS-1:0][7:0]  list_tail,
  input  logic [CHANNELS-1:0][7:0]  list_free,

  // publication, one cycle after the edge that accepts ctx_last
  output logic                      publish_valid,
  output logic [1:0]                publish_channel,
  output logic [7:0]                publish_count,

  // hop table writes, granted when the scheduler does not read
  output logic                      table_write,
  output logic [7:0]                table_write_row,
  output logic [63:0]               table_write_data,
  input  logic                      table_write_grant,
  input  logic                      debug_waiting,

  output logic                      accept_count_pulse,
  output logic                      drop_count_pulse
);

  // rows of one channel's list, a power of two
  localparam logic [7:0] ROW_MASK = 8'(2 * LIST_SIZE - 1);

  typedef enum logic [1:0] {
    HEADER,
    COUNT,
    ROWS,
    DISCARD
  } state_t;

  // pin registers
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [63:0] beat_data_q;
  logic        ready_q;
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ctx_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= ctx_last;
    beat_data_q <= ctx_data;
  end

  assign first_word = beat_data_q[63:32];
  assign second_word = beat_data_q[31:0];
  assign ctx_ready = ready_q;

  // header beat
  logic       header_good;
  logic       stream_found;
  logic [1:0] stream_channel;

  always_comb begin
    stream_found = 1'b0;
    stream_channel = 2'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (ctx_stream_id[c] == second_word) begin
        stream_found = 1'b1;
        stream_channel = 2'(c);
      end
    end
  end

  // type, zero bits, size of the form 3 + 4N
  assign header_good = (first_word[31:28] == 4'b0101) & (first_word[27:20] == 8'd0)
                       & (first_word[15:10] == 6'd0) & (first_word[1:0] == 2'b11) & stream_found;

  // count beat
  state_t     state_q;
  logic [1:0] channel_q;
  logic [7:0] size_entries_q;
  logic [7:0] count_q;
  logic [7:0] channel_free;
  logic [7:0] channel_tail;
  logic [7:0] entry_count;
  logic       count_good;

  always_comb begin
    channel_free = 8'd0;
    channel_tail = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_q == 2'(c)) begin
        channel_free = list_free[c];
        channel_tail = list_tail[c];
      end
    end
  end

  assign entry_count = first_word[7:0];
  assign count_good = (first_word[31:8] == 24'd0) & (entry_count != 8'd0)
                      & (entry_count == size_entries_q) & (entry_count <= channel_free);

  // row beats
  logic [8:0]  rows_left_q;
  logic        final_q;
  logic [7:0]  row_q;
  logic [31:0] carry_q;
  logic        push;
  logic [63:0] push_data;
  logic        publish;
  logic        drop;
  logic        in_reset_q;
  logic        parse_load;
  logic        parse_clk;

  assign push = beat_valid_q & (state_q == ROWS);

  // rows {frequency, dwell} and {T, phase}, half from the previous beat
  assign push_data = rows_left_q[0] ? {carry_q[15:0], first_word, carry_q[31:16]} : {carry_q, first_word};

  assign publish = beat_valid_q & beat_last_q & (state_q == ROWS) & final_q;
  assign drop = beat_valid_q & beat_last_q & ~publish;

  // Packet state, loaded by a registered beat
  // The gate is also open in reset. A reset that is low from power-up has no
  // falling edge, so simulation applies it to these flops only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset_q <= 1'b1;
    end else begin
      in_reset_q <= 1'b0;
    end
  end

  assign parse_load = beat_valid_q | in_reset_q;

  clock_gate u_parse_gate (
    .clk       (clk),
    .enable    (parse_load),
    .test_mode (test_mode),
    .gated_clk (parse_clk)
  );

  always_ff @(posedge parse_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HEADER;
    end else if (beat_valid_q) begin
      if (beat_last_q) begin
        state_q <= HEADER;
      end else begin
        case (state_q)
          HEADER:  state_q <= header_good ? COUNT : DISCARD;
          COUNT:   state_q <= count_good ? ROWS : DISCARD;
          ROWS:    state_q <= final_q ? DISCARD : ROWS;
          default: state_q <= DISCARD;
        endcase
      end
    end
  end

  always_ff @(posedge parse_clk) begin
    if (beat_valid_q) begin
      carry_q <= second_word;
    end
    if (beat_valid_q && state_q == HEADER) begin
      channel_q <= stream_channel;
      size_entries_q <= first_word[9:2];
    end
    if (beat_valid_q && state_q == COUNT) begin
      count_q <= entry_count;
      rows_left_q <= {entry_count, 1'b0};
      final_q <= 1'b0;
      row_q <= channel_tail << 1;
    end
    if (push) begin
      rows_left_q <= rows_left_q - 9'd1;
      final_q <= rows_left_q == 9'd2;
      row_q <= (row_q & ~ROW_MASK) | ((row_q + 8'd1) & ROW_MASK);
    end
  end

  assign publish_valid = publish;
  assign publish_channel = channel_q;
  assign publish_count = count_q;

  // row buffer
  logic [3:0][63:0] buffer_data_q;
  logic [3:0][7:0]  buffer_row_q;
  logic [1:0]       buffer_write_q;
  logic [1:0]       buffer_read_q;
  logic [2:0]       buffer_count_q;
  logic [2:0]       buffer_count_next;
  logic             pop;
  logic             buffer_load;
  logic             buffer_clk;

  assign table_write = buffer_count_q != 3'd0;
  assign table_write_row = buffer_row_q[buffer_read_q];
  assign table_write_data = buffer_data_q[buffer_read_q];
  assign pop = table_write & table_write_grant;
  assign buffer_count_next = buffer_count_q + 3'(push) - 3'(pop);

  // Buffered rows, loaded by a push
  assign buffer_load = push;

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .test_mode (test_mode),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (push) begin
      buffer_data_q[buffer_write_q] <= push_data;
      buffer_row_q[buffer_write_q] <= row_q;
    end
  end

  // Ready is a register, so one more beat can arrive after it falls. It falls
  // when the rows buffered after this edge and that beat could fill the buffer,
  // and while a debug read of the table is refused.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q + 2'(push);
      buffer_read_q <= buffer_read_q + 2'(pop);
      buffer_count_q <= buffer_count_next;
      ready_q <= ((buffer_count_next + 3'(ready_q)) < 3'd4) & ~debug_waiting;
    end
  end

  // counter pulses
  logic accept_pulse_q;
  logic drop_pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pulse_q <= 1'b0;
      drop_pulse_q <= 1'b0;
    end else begin
      accept_pulse_q <= publish;
      drop_pulse_q <= drop;
    end
  end

  assign accept_count_pulse = accept_pulse_q;
  assign drop_count_pulse = drop_pulse_q;

endmodule
