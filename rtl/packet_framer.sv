// VITA 49 data-packet framer. It takes full pre-trigger banks in round-robin
// order, writes the header, Stream ID and timestamp beats, then reads the bank
// one word a cycle and packs two words per 64-bit beat into a FIFO of two
// two-port SRAMs, pausing only while the FIFO is full. The read side recovers
// packet boundaries from the size field of each header and feeds the packet
// stream through a two-entry queue and the output register.
module packet_framer #(
  parameter int CHANNELS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // captures
  input  logic [CHANNELS-1:0]       capture_valid,
  input  logic [CHANNELS-1:0]       capture_bank,
  input  logic [CHANNELS-1:0][8:0]  capture_count,
  input  logic [CHANNELS-1:0][7:0]  capture_start,
  input  logic [CHANNELS-1:0][47:0] capture_epoch,
  output logic [CHANNELS-1:0][1:0]  bank_busy,

  // bank reads
  output logic [CHANNELS-1:0]       read_enable,
  output logic [CHANNELS-1:0]       read_bank,
  output logic [CHANNELS-1:0][7:0]  read_address,
  input  logic [CHANNELS-1:0][31:0] read_data,

  input  logic [CHANNELS-1:0][31:0] pkt_stream_id,

  // pins
  output logic [63:0]               pkt_data,
  output logic                      pkt_valid,
  output logic                      pkt_last,
  input  logic                      pkt_ready,

  output logic [CHANNELS-1:0]       packet_count_pulse
);

  localparam int CHANNEL_BITS = (CHANNELS > 2) ? 2 : 1;

  typedef enum logic [1:0] {
    IDLE,
    HEADER_0,
    HEADER_1,
    SAMPLES
  } state_t;

  state_t                    state;
  logic [CHANNELS-1:0]       waiting;
  logic [CHANNEL_BITS-1:0]   channel;
  logic [CHANNELS-1:0][3:0]  packet_number;

  logic                      next_found;
  logic [CHANNEL_BITS-1:0]   next_channel;
  logic                      start;
  logic [8:0]                next_count;
  logic [7:0]                next_start;
  logic                      next_bank;
  logic [8:0]                current_count;
  logic [3:0]                current_number;
  logic [31:0]               current_stream_id;
  logic [47:0]               current_epoch;

  logic [8:0]                fifo_reserved;
  logic                      fifo_space;
  logic                      header_write;
  logic                      reserve;

  logic [8:0]                read_left;
  logic [7:0]                read_pointer;
  logic                      read_bank_q;
  logic                      read_last;
  logic                      read_odd;
  logic                      read_issue;
  logic                      read_active;
  logic [1:0]                return_valid;
  logic [1:0]                return_last;
  logic [31:0]               sample;
  logic                      odd_word;

  logic [15:0]               packet_size;
  logic [31:0]               header_word;
  logic [31:0]               beat_high;
  logic [31:0]               beat_low;
  logic                      fifo_write;
  logic [7:0]                fifo_write_pointer;
  logic [8:0]                fifo_count;

  logic                      fifo_read;
  logic [7:0]                fifo_read_pointer;
  logic                      fifo_read_d1;
  logic [31:0]               fifo_rdata_high;
  logic [31:0]               fifo_rdata_low;
  logic [31:0]               fifo_data_high;
  logic [31:0]               fifo_data_low;
  logic [2:0]                in_flight;

  logic                      capture_held;
  logic                      capture_loaded;
  logic                      packet_start;
  logic [7:0]                beats_left;
  logic [CHANNEL_BITS-1:0]   output_channel;
  logic [8:0]                header_size;
  logic [7:0]                header_beats;
  logic [63:0]               fifo_word;
  logic                      fifo_word_last;
  logic [CHANNEL_BITS-1:0]   fifo_word_channel;
  logic                      fifo_word_move;

  logic [63:0]               queue_data [2];
  logic [1:0]                queue_last;
  logic [CHANNEL_BITS-1:0]   queue_channel [2];
  logic [1:0]                queue_count;
  logic                      queue_write_index;
  logic                      queue_read_index;
  logic                      queue_full;
  logic                      queue_empty;
  logic                      queue_push;
  logic                      queue_pop;
  logic                      bypass;
  logic [CHANNEL_BITS-1:0]   pkt_channel;
  logic                      pop;
  logic                      output_free;

  logic                      in_reset;
  logic                      frame_load;
  logic                      frame_clk;
  logic                      drain_load;
  logic                      drain_clk;
  logic                      queue_load;
  logic                      queue_clk;
  logic                      output_load;
  logic                      output_clk;

  // Round-robin choice, starting after the channel of the previous packet
  always_comb begin
    int nearest;
    nearest = CHANNELS + 1;
    next_found = 1'b0;
    next_channel = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      int distance;
      distance = index - int'(channel);
      if (distance <= 0) begin
        distance = distance + CHANNELS;
      end
      if (waiting[index] && distance < nearest) begin
        nearest = distance;
        next_found = 1'b1;
        next_channel = CHANNEL_BITS'(index);
      end
    end
  end

  assign start = state == IDLE && next_found;

  // Channel selection
  always_comb begin
    next_count = 9'd0;
    next_start = 8'd0;
    next_bank = 1'b0;
    current_count = 9'd0;
    current_number = 4'd0;
    current_stream_id = 32'd0;
    current_epoch = 48'd0;
    sample = 32'd0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (next_channel == CHANNEL_BITS'(index)) begin
        next_count = capture_count[index];
        next_start = capture_start[index];
        next_bank = capture_bank[index];
      end
      if (channel == CHANNEL_BITS'(index)) begin
        current_count = capture_count[index];
        current_number = packet_number[index];
        current_stream_id = pkt_stream_id[index];
        current_epoch = capture_epoch[index];
        sample = read_data[index];
      end
    end
  end

  // FIFO space
  // Every beat is reserved before it is built: a header beat in its own
  // state, a sample beat when the read of its first word is issued. The
  // reservation ends when the beat leaves at the pins, so the FIFO and the
  // output stages together hold at most 256 beats.
  assign fifo_space = fifo_reserved != 9'd256;
  assign header_write = (state == HEADER_0 || state == HEADER_1) && fifo_space;
  assign read_issue = state == SAMPLES && read_left != 9'd0 && (read_odd || fifo_space);
  assign reserve = header_write || (read_issue && !read_odd);

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= CHANNEL_BITS'(CHANNELS - 1);
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER_0;
            channel <= next_channel;
          end
        end
        HEADER_0: begin
          if (fifo_space) begin
            state <= HEADER_1;
          end
        end
        HEADER_1: begin
          if (fifo_space) begin
            state <= SAMPLES;
          end
        end
        default: begin
          if (return_valid[1] && return_last[1]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bank state
  // The pretrigger holds capture_bank, _count, _start and _epoch until its
  // next capture, which cannot come before the bank is free again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      bank_busy <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (capture_valid[index]) begin
          waiting[index] <= 1'b1;
          bank_busy[index][capture_bank[index]] <= 1'b1;
        end else if (start && next_channel == CHANNEL_BITS'(index)) begin
          waiting[index] <= 1'b0;
        end
        if (read_enable[index] && read_last) begin
          bank_busy[index][read_bank_q] <= 1'b0;
        end
      end
    end
  end

  // Bank reads
  assign read_active = |read_enable;

  // Open in reset
  // Every gate here with reset flops behind it is also open in reset. A reset
  // that is low from power-up has no falling edge, so simulation applies it
  // to those flops only at a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  // Framing registers, loaded from a packet start to its last FIFO write
  // Waiting covers the start, which is taken only in IDLE. The read and
  // return terms lie inside SAMPLES, and are kept so that the gate does not
  // rest on the sequencer's timing.
  assign frame_load = in_reset || state != IDLE || |waiting || read_active || return_valid[1] || fifo_write;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_left <= 9'd0;
      read_pointer <= 8'd0;
      read_bank_q <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      if (start) begin
        read_left <= next_count;
        read_pointer <= next_start;
        read_bank_q <= next_bank;
        read_odd <= 1'b0;
      end else begin
        if (read_issue) begin
          read_left <= read_left - 9'd1;
          read_odd <= !read_odd;
        end
        if (read_active) begin
          read_pointer <= read_pointer + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_last <= 1'b0;
      return_valid <= 2'b00;
      return_last <= 2'b00;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        read_enable[index] <= read_issue && channel == CHANNEL_BITS'(index);
      end
      read_last <= read_issue && read_left == 9'd1;
      return_valid <= {return_valid[0], read_active};
      return_last <= {return_last[0], read_active && read_last};
    end
  end

  for (genvar index = 0; index < CHANNELS; index++) begin : g_read
    assign read_address[index] = read_pointer;
    assign read_bank[index] = read_bank_q;
  end

  // Beat assembly
  // Bits 25:24 of the header carry the channel through the FIFO, for the
  // packet counters, and are cleared again on the way out.
  assign packet_size = 16'(current_count) + 16'd4;
  assign header_word = {4'b0001, 2'b00, 2'(channel), 2'b00, 2'b01, current_number, packet_size};

  always_ff @(posedge frame_clk) begin
    if (state == HEADER_0) begin
      beat_high <= header_word;
      beat_low <= current_stream_id;
    end else if (state == HEADER_1) begin
      beat_high <= {16'd0, current_epoch[47:32]};
      beat_low <= current_epoch[31:0];
    end else if (return_valid[1]) begin
      if (!odd_word) begin
        beat_high <= sample;
        beat_low <= 32'd0;
      end else begin
        beat_low <= sample;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_word <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= header_write || (return_valid[1] && (odd_word || return_last[1]));
      if (return_valid[1]) begin
        odd_word <= !odd_word && !return_last[1];
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_number <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (state == HEADER_0 && fifo_space && channel == CHANNEL_BITS'(index)) begin
          packet_number[index] <= current_number + 4'd1;
        end
      end
    end
  end

  // FIFO
  // Up to four beats are read from the FIFO and not yet taken at the pins:
  // one at the macro output, one in the capture flops, two in the queue, and
  // the queue is never full while the output register is empty.
  assign fifo_read = in_flight != 3'd4 && fifo_count != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_reserved <= 9'd0;
      fifo_count <= 9'd0;
      fifo_read_d1 <= 1'b0;
      in_flight <= 3'd0;
    end else begin
      fifo_reserved <= fifo_reserved + 9'(reserve) - 9'(pop);
      fifo_count <= fifo_count + 9'(fifo_write) - 9'(fifo_read);
      fifo_read_d1 <= fifo_read;
      in_flight <= in_flight + 3'(fifo_read) - 3'(pop);
    end
  end

  // Write pointer, behind the framing gate
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 8'd0;
    end else if (fifo_write) begin
      fifo_write_pointer <= fifo_write_pointer + 8'd1;
    end
  end

  // FIFO read side, loaded by a read and in the cycle after it
  assign drain_load = in_reset || fifo_read || fifo_read_d1;

  clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_load),
    .test_mode (test_mode),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read_pointer <= 8'd0;
    end else if (fifo_read) begin
      fifo_read_pointer <= fifo_read_pointer + 8'd1;
    end
  end

  sram_dp_256x32 u_fifo_high (
    .write_clk     (clk),
    .write_enable  (fifo_write),
    .write_address (fifo_write_pointer),
    .write_data    (beat_high),
    .read_clk      (clk),
    .read_enable   (fifo_read),
    .read_address  (fifo_read_pointer),
    .read_data     (fifo_rdata_high)
  );

  sram_dp_256x32 u_fifo_low (
    .write_clk     (clk),
    .write_enable  (fifo_write),
    .write_address (fifo_write_pointer),
    .write_data    (beat_low),
    .read_clk      (clk),
    .read_enable   (fifo_read),
    .read_address  (fifo_read_pointer),
    .read_data     (fifo_rdata_low)
  );

  // FIFO read capture
  // The macro output holds between reads, so these flops load every cycle.
  always_ff @(posedge clk) begin
    fifo_data_high <= fifo_rdata_high;
    fifo_data_low <= fifo_rdata_low;
  end

  // Packet boundaries
  assign header_size = fifo_data_high[8:0];
  assign header_beats = 8'((header_size + 9'd1) >> 1);
  assign fifo_word_last = !packet_start && beats_left == 8'd1;
  assign fifo_word_channel = packet_start ? CHANNEL_BITS'(fifo_data_high[25:24]) : output_channel;
  assign fifo_word = {fifo_data_high[31:26], fifo_data_high[25:24] & {2{!packet_start}}, fifo_data_high[23:0], fifo_data_low};

  // The word here is accounted for when the next one arrives, by which time
  // it has moved on. That keeps pkt_ready out of the packet state.
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_loaded <= 1'b0;
      packet_start <= 1'b1;
      beats_left <= 8'd0;
      output_channel <= '0;
    end else if (fifo_read_d1) begin
      capture_loaded <= 1'b1;
      if (capture_loaded) begin
        packet_start <= fifo_word_last;
        if (packet_start) begin
          beats_left <= header_beats - 8'd1;
          output_channel <= fifo_word_channel;
        end else begin
          beats_left <= beats_left - 8'd1;
        end
      end
    end
  end

  // Queue and output register
  // A held word is written into the queue whenever there is room, which
  // keeps pkt_ready off the queue's data. It counts as queued only if it did
  // not go straight to the pins in the same cycle.
  assign pop = pkt_valid && pkt_ready;
  assign output_free = !pkt_valid || pop;
  assign queue_full = queue_count == 2'd2;
  assign queue_empty = queue_count == 2'd0;
  assign fifo_word_move = capture_held && !queue_full;
  assign bypass = capture_held && queue_empty && output_free;
  assign queue_push = fifo_word_move && !bypass;
  assign queue_pop = output_free && !queue_empty;

  // Queue entries, loaded by a moved word
  assign queue_load = fifo_word_move;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_load),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (fifo_word_move) begin
      queue_data[queue_write_index] <= fifo_word;
      queue_last[queue_write_index] <= fifo_word_last;
      queue_channel[queue_write_index] <= fifo_word_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_held <= 1'b0;
      queue_count <= 2'd0;
      queue_write_index <= 1'b0;
      queue_read_index <= 1'b0;
    end else begin
      capture_held <= fifo_read_d1 || (capture_held && !fifo_word_move);
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_push) begin
        queue_write_index <= !queue_write_index;
      end
      if (queue_pop) begin
        queue_read_index <= !queue_read_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      packet_count_pulse <= '0;
    end else begin
      if (output_free) begin
        pkt_valid <= !queue_empty || capture_held;
      end
      for (int index = 0; index < CHANNELS; index++) begin
        packet_count_pulse[index] <= pop && pkt_last && pkt_channel == CHANNEL_BITS'(index);
      end
    end
  end

  // Output register, loaded while a word is held or queued
  // The enable leaves out output_free, so that pkt_ready does not reach the
  // gate from the pin. The gate opens for a few stalled cycles more.
  assign output_load = in_reset || capture_held || !queue_empty;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_data <= 64'd0;
      pkt_last <= 1'b0;
      pkt_channel <= '0;
    end else begin
      if (queue_pop) begin
        pkt_data <= queue_data[queue_read_index];
        pkt_last <= queue_last[queue_read_index];
        pkt_channel <= queue_channel[queue_read_index];
      end else if (bypass) begin
        pkt_data <= fifo_word;
        pkt_last <= fifo_word_last;
        pkt_channel <= fifo_word_channel;
      end
    end
  end

endmodule
