// Hop scheduler. Each channel has a 48-bit epoch counter E for the pair in the
// input register and a circular list of entries in the hop table, whose head
// entry is read ahead into registers. We compute d = T - E one pair early, so
// the hop decision is a few gates deep and is registered at the next edge
// together with everything the channel takes at the hop.

module hop_scheduler #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // lists
  output logic [CHANNELS-1:0][7:0]  list_tail,
  output logic [CHANNELS-1:0][7:0]  list_free,
  output logic [CHANNELS-1:0][7:0]  list_used,
  input  logic                      publish_valid,
  input  logic [1:0]                publish_channel,
  input  logic [7:0]                publish_count,

  // hop table, highest priority, data one cycle after the request
  output logic                      table_read,
  output logic [7:0]                table_read_row,
  input  logic [63:0]               table_read_data,

  // channels
  output logic [CHANNELS-1:0]       hop_fire,
  output logic [CHANNELS-1:0]       hop_lane,
  output logic [CHANNELS-1:0][31:0] hop_freq,
  output logic [CHANNELS-1:0][15:0] hop_phase,
  output logic [CHANNELS-1:0][47:0] hop_epoch,
  output logic [CHANNELS-1:0]       hop_active,
  output logic [CHANNELS-1:0]       gate_enable,
  output logic                      gain_change,
  output logic [2:0]                gain_step,
  output logic [2:0]                output_phase,
  input  logic [CHANNELS-1:0]       estimate_valid,
  input  logic [CHANNELS-1:0][15:0] trim_value,
  input  logic [CHANNELS-1:0][2:0]  gain_request,

  // registers
  input  logic [CHANNELS-1:0]       channel_enable,
  input  logic [CHANNELS-1:0]       register_trim_valid,
  input  logic [CHANNELS-1:0][31:0] register_trim_value,
  output logic [CHANNELS-1:0][47:0] epoch,
  output logic [CHANNELS-1:0]       channel_active,
  output logic [CHANNELS-1:0]       next_loaded,
  output logic [CHANNELS-1:0]       hop_count_pulse,
  output logic [CHANNELS-1:0]       late_count_pulse,
  output logic [CHANNELS-1:0]       starved_count_pulse
);

  localparam int OFFSET_BITS = $clog2(LIST_SIZE);
  localparam int COUNT_BITS = $clog2(LIST_SIZE + 1);
  localparam int CHANNEL_BITS = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  // A publication in cycle x opens its entries for reading at edge x + 8, so
  // the first read comes in cycle x + 9, after the parser's last write. They
  // become eligible at edge x + 16, for the pair 16 after the ctx_last pair.
  localparam int OPEN_TAP = 7;
  localparam int MATURE_TAP = 15;

  // pair number of the copy register, from -2
  logic [2:0] output_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase_q <= 3'd6;
    end else begin
      output_phase_q <= output_phase_q + 3'd1;
    end
  end

  assign output_phase = output_phase_q;

  // publication queue
  logic [MATURE_TAP:1]  publish_age_q;
  logic [3:0][1:0]      queue_channel_q;
  logic [3:0][7:0]      queue_count_q;
  logic [1:0]           queue_write_q;
  logic [1:0]           queue_open_q;
  logic [1:0]           queue_mature_q;
  logic                 open_valid;
  logic                 mature_valid;
  logic [1:0]           open_channel;
  logic [1:0]           mature_channel;
  logic [COUNT_BITS-1:0] open_count;
  logic [COUNT_BITS-1:0] mature_count;
  logic [COUNT_BITS-1:0] publish_entries;
  logic                 queue_load;
  logic                 queue_clk;

  // Four places are enough, because an accepted packet has at least four
  // beats and so publications are at least four cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_age_q <= '0;
      queue_write_q <= '0;
      queue_open_q <= '0;
      queue_mature_q <= '0;
    end else begin
      publish_age_q <= {publish_age_q[MATURE_TAP-1:1], publish_valid};
      if (publish_valid) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (open_valid) begin
        queue_open_q <= queue_open_q + 2'd1;
      end
      if (mature_valid) begin
        queue_mature_q <= queue_mature_q + 2'd1;
      end
    end
  end

  // Queue places, loaded by a publication
  assign queue_load = publish_valid;

  clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_load),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (publish_valid) begin
      queue_channel_q[queue_write_q] <= publish_channel;
      queue_count_q[queue_write_q] <= publish_count;
    end
  end

  assign open_valid = publish_age_q[OPEN_TAP];
  assign mature_valid = publish_age_q[MATURE_TAP];
  assign open_channel = queue_channel_q[queue_open_q];
  assign mature_channel = queue_channel_q[queue_mature_q];
  assign open_count = COUNT_BITS'(queue_count_q[queue_open_q]);
  assign mature_count = COUNT_BITS'(queue_count_q[queue_mature_q]);
  assign publish_entries = COUNT_BITS'(publish_count);

  // table read pipeline
  logic [CHANNELS-1:0]       want_time;
  logic [CHANNELS-1:0]       want_freq;
  logic [CHANNELS-1:0][6:0]  load_entry;
  logic                      pick_valid;
  logic [CHANNEL_BITS-1:0]   pick_channel;
  logic                      pick_time;
  logic [6:0]                pick_entry;
  logic                      table_read_q;
  logic [7:0]                table_read_row_q;
  logic [CHANNEL_BITS-1:0]   read_channel_q;
  logic                      read_time_q;
  logic                      return_valid_q;
  logic [CHANNEL_BITS-1:0]   return_channel_q;
  logic                      return_time_q;
  logic                      capture_valid_q;
  logic [CHANNEL_BITS-1:0]   capture_channel_q;
  logic                      capture_time_q;
  logic [63:0]               capture_data_q;

  // Time rows go first, as the compare needs them earlier than the hop needs
  // the frequency row.
  always_comb begin
    pick_valid = 1'b0;
    pick_channel = '0;
    pick_time = 1'b0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (want_freq[c]) begin
        pick_valid = 1'b1;
        pick_channel = CHANNEL_BITS'(c);
        pick_time = 1'b0;
      end
    end
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (want_time[c]) begin
        pick_valid = 1'b1;
        pick_channel = CHANNEL_BITS'(c);
        pick_time = 1'b1;
      end
    end
  end

  always_comb begin
    pick_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (pick_channel == CHANNEL_BITS'(c)) begin
        pick_entry = load_entry[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
      return_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      table_read_q <= pick_valid;
      return_valid_q <= table_read_q;
      capture_valid_q <= return_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    table_read_row_q <= {pick_entry, pick_time};
    read_channel_q <= pick_channel;
    read_time_q <= pick_time;
    return_channel_q <= read_channel_q;
    return_time_q <= read_time_q;
    capture_channel_q <= return_channel_q;
    capture_time_q <= return_time_q;
  end

  // macro output straight into flops
  always_ff @(posedge clk) begin
    capture_data_q <= table_read_data;
  end

  assign table_read = table_read_q;
  assign table_read_row = table_read_row_q;

  // Gates open during reset
  // The list and hop gates are also open while reset_held_q is set, from the
  // reset to the first edge after it, for the reason given at the channel
  // gate below.
  logic reset_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held_q <= 1'b1;
    end else begin
      reset_held_q <= 1'b0;
    end
  end

  // per channel
  logic [CHANNELS-1:0]      fire;
  logic [CHANNELS-1:0]      active_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic [47:0]            epoch_q;
    logic [47:0]            detector_trim;
    logic [47:0]            register_trim;
    logic [47:0]            distance_next;
    logic                   due_q;
    logic                   lane_q;
    logic                   late_q;

    logic [OFFSET_BITS-1:0] head_q;
    logic [OFFSET_BITS-1:0] tail_q;
    logic [OFFSET_BITS-1:0] head_next;
    logic [COUNT_BITS-1:0]  used_q;
    logic [COUNT_BITS-1:0]  open_q;
    logic [COUNT_BITS-1:0]  ready_q;
    logic                   published;
    logic                   opened;
    logic                   matured;

    logic                   claimed_q;
    logic                   fetch_time_q;
    logic                   fetch_freq_q;
    logic                   start_load;
    logic                   time_loaded_q;
    logic                   freq_loaded_q;
    logic                   compare_q;
    logic                   capture_here;
    logic [47:0]            head_time_q;
    logic [15:0]            head_phase_q;
    logic [31:0]            head_freq_q;
    logic [31:0]            head_dwell_q;

    logic                   active_q;
    logic [2:0]             spacing_q;
    logic [6:0]             hold_q;
    logic [6:0]             hold_next;
    logic                   gate_enable_q;
    logic [2:0]             gate_open_q;
    logic                   eligible;

    logic                   hop_fire_q;
    logic                   hop_lane_q;
    logic [47:0]            hop_epoch_q;
    logic                   late_pulse_q;

    logic [47:0]            dwell_end_q;
    logic [47:0]            hop_end;
    logic [47:0]            dwell_left;
    logic                   dwell_over;
    logic                   over_q;
    logic                   ended_q;
    logic                   armed_q;
    logic                   starved;
    logic                   starved_pulse_q;

    logic                   hop_due;
    logic                   list_load;
    logic                   list_clk;
    logic                   entry_load;
    logic                   entry_clk;
    logic                   hop_load;
    logic                   hop_clk;

    // epoch counter and distance to the head entry
    assign detector_trim = estimate_valid[c] ? 48'(signed'(trim_value[c])) : 48'd0;
    assign register_trim = register_trim_valid[c] ? 48'(signed'(register_trim_value[c])) : 48'd0;

    // d of the pair that the next edge captures
    assign distance_next = head_time_q - epoch_q - 48'd2 - detector_trim - register_trim;

    // reset to -2, so pair 0 has epoch 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        epoch_q <= 48'hFFFF_FFFF_FFFE;
      end else begin
        epoch_q <= epoch_q + 48'd2 + detector_trim + register_trim;
      end
    end

    always_ff @(posedge clk) begin
      due_q <= distance_next[47] | ~|distance_next[46:1];
      lane_q <= ~distance_next[47] & distance_next[0];
      late_q <= distance_next[47];
    end

    // list pointers and counts
    assign published = publish_valid & (publish_channel == 2'(c));
    assign opened = open_valid & (open_channel == 2'(c));
    assign matured = mature_valid & (mature_channel == 2'(c));
    assign head_next = head_q + OFFSET_BITS'(fire[c]);

    // A hop needs a compared head entry that is due, so due_q & compare_q
    // covers every fire and comes straight from flops. The gates take it to
    // stay off the hop decision, which is the critical path.
    assign hop_due = due_q & compare_q;

    // List pointers and counts, loaded by a hop or a publication
    assign list_load = hop_due | publish_valid | open_valid | mature_valid | reset_held_q;

    clock_gate u_list_gate (
      .clk       (clk),
      .enable    (list_load),
      .test_mode (test_mode),
      .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        tail_q <= '0;
        used_q <= '0;
        open_q <= '0;
        ready_q <= '0;
      end else begin
        head_q <= head_next;
        if (published) begin
          tail_q <= tail_q + OFFSET_BITS'(publish_count);
        end
        used_q <= used_q + (published ? publish_entries : '0) - COUNT_BITS'(fire[c]);
        open_q <= open_q + (opened ? open_count : '0) - COUNT_BITS'(fire[c]);
        ready_q <= ready_q + (matured ? mature_count : '0) - COUNT_BITS'(fire[c]);
      end
    end

    assign list_tail[c] = 8'(c * LIST_SIZE) | 8'(tail_q);
    assign list_used[c] = 8'(used_q);
    assign list_free[c] = 8'(LIST_SIZE) - 8'(used_q);

    // Head read-ahead. A load starts at the hop if the entry behind the head
    // is open, else when one opens, so loads of one channel start at least 8
    // cycles apart. The parser's last write and each load's deadline rest on this.
    assign start_load = fire[c] ? ((open_q > COUNT_BITS'(1)) | opened) : (~claimed_q & (open_q != '0));
    assign want_time[c] = fetch_time_q | start_load;
    assign want_freq[c] = fetch_freq_q | start_load;
    assign load_entry[c] = 7'(c * LIST_SIZE) | 7'(head_next);
    assign capture_here = capture_valid_q & (capture_channel_q == CHANNEL_BITS'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        claimed_q <= 1'b0;
        fetch_time_q <= 1'b0;
        fetch_freq_q <= 1'b0;
        time_loaded_q <= 1'b0;
        freq_loaded_q <= 1'b0;
        compare_q <= 1'b0;
      end else begin
        claimed_q <= fire[c] ? start_load : (claimed_q | start_load);
        fetch_time_q <= want_time[c] & ~(pick_valid & pick_time & (pick_channel == CHANNEL_BITS'(c)));
        fetch_freq_q <= want_freq[c] & ~(pick_valid & ~pick_time & (pick_channel == CHANNEL_BITS'(c)));
        time_loaded_q <= ~fire[c] & (time_loaded_q | (capture_here & capture_time_q));
        freq_loaded_q <= ~fire[c] & (freq_loaded_q | (capture_here & ~capture_time_q));
        compare_q <= ~fire[c] & time_loaded_q;
      end
    end

    // Next-entry registers, loaded by a table row
    assign entry_load = capture_here;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (capture_here & capture_time_q) begin
        head_time_q <= capture_data_q[63:16];
        head_phase_q <= capture_data_q[15:0];
      end
      if (capture_here & ~capture_time_q) begin
        head_freq_q <= capture_data_q[63:32];
        head_dwell_q <= capture_data_q[31:0];
      end
    end

    // eligibility and the hop decision
    assign eligible = compare_q & freq_loaded_q & (ready_q != '0) & (spacing_q == 3'd0)
                      & (active_q | (channel_enable[c] & (gate_open_q == 3'd4)));
    assign fire[c] = eligible & due_q;
    assign active_next[c] = fire[c] ? channel_enable[c] : active_q;

    // gate held 64 cycles after a disabling hop
    assign hold_next = (fire[c] & ~channel_enable[c]) ? 7'd64 : (hold_q - 7'(hold_q != 7'd0));

    // The gate is open during reset, so that the channel's flops also reset
    // when the reset was already low as the clock started. Without a falling
    // edge they would otherwise keep their power-up values behind the closed
    // gate in simulation, and the detector could trim the epoch from there.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        spacing_q <= '0;
        hold_q <= '0;
        gate_enable_q <= 1'b1;
        gate_open_q <= '0;
      end else begin
        active_q <= active_next[c];
        spacing_q <= fire[c] ? 3'd7 : (spacing_q - 3'(spacing_q != 3'd0));
        hold_q <= hold_next;
        gate_enable_q <= channel_enable[c] | active_next[c] | (hold_next != 7'd0);
        if (!gate_enable_q) begin
          gate_open_q <= '0;
        end else if (gate_open_q != 3'd4) begin
          gate_open_q <= gate_open_q + 3'd1;
        end
      end
    end

    // hop registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_fire_q <= 1'b0;
        hop_lane_q <= 1'b0;
        late_pulse_q <= 1'b0;
      end else begin
        hop_fire_q <= fire[c];
        late_pulse_q <= fire[c] & late_q;
        if (fire[c]) begin
          hop_lane_q <= lane_q;
        end
      end
    end

    // Hop epoch and dwell end, loaded at a hop
    assign hop_load = hop_due | hop_fire_q | reset_held_q;

    clock_gate u_hop_gate (
      .clk       (clk),
      .enable    (hop_load),
      .test_mode (test_mode),
      .gated_clk (hop_clk)
    );

    always_ff @(posedge hop_clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_epoch_q <= '0;
      end else begin
        // E + lane is T itself unless the hop is late
        if (fire[c]) begin
          hop_epoch_q <= late_q ? epoch_q : head_time_q;
        end
      end
    end

    // Dwell end, checked at every pair from the hop pair on. The head
    // registers still hold the entry that fired until the second pair after
    // the hop, so the hop pair and the next one compare with its end directly,
    // and dwell_end_q takes over from there. While an entry is eligible the
    // current dwell can no longer starve, so the comparator is free to look at
    // the head entry then. A trim on the pair after the hop cannot hide a
    // dwell that had already ended.
    assign hop_end = head_time_q + 48'(head_dwell_q);
    assign dwell_left = ((eligible | hop_fire_q) ? hop_end : dwell_end_q) + ~epoch_q;
    assign dwell_over = dwell_left[47] | (dwell_left == 48'd0);
    assign starved = armed_q & (dwell_over | ended_q) & ~eligible;

    always_ff @(posedge hop_clk) begin
      if (hop_fire_q) begin
        dwell_end_q <= hop_end;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        over_q <= 1'b0;
        ended_q <= 1'b0;
        armed_q <= 1'b0;
        starved_pulse_q <= 1'b0;
      end else begin
        over_q <= dwell_over;
        ended_q <= hop_fire_q & (over_q | dwell_over);
        armed_q <= hop_fire_q ? active_q : (armed_q & ~fire[c] & ~dwell_over & ~ended_q);
        starved_pulse_q <= starved;
      end
    end

    assign hop_fire[c] = hop_fire_q;
    assign hop_lane[c] = hop_lane_q;
    assign hop_freq[c] = head_freq_q;
    assign hop_phase[c] = head_phase_q;
    assign hop_epoch[c] = hop_epoch_q;
    assign hop_active[c] = active_q;
    assign gate_enable[c] = gate_enable_q;
    assign epoch[c] = epoch_q;
    assign channel_active[c] = active_q;
    assign next_loaded[c] = time_loaded_q & freq_loaded_q;
    assign hop_count_pulse[c] = hop_fire_q;
    assign late_count_pulse[c] = late_pulse_q;
    assign starved_count_pulse[c] = starved_pulse_q;
  end

  // Requests in use
  // With two or more channels a request counts only from the channel's first
  // estimate after it became active, so that one left from an earlier carrier
  // does not attenuate the other channel's. With one channel it always counts.
  logic [CHANNELS-1:0] request_live;

  if (CHANNELS > 1) begin : g_request_live
    logic [CHANNELS-1:0] request_live_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_live_q <= '0;
      end else begin
        request_live_q <= active_next & (request_live_q | estimate_valid);
      end
    end

    assign request_live = request_live_q | estimate_valid;
  end else begin : g_request_kept
    assign request_live = '1;
  end

  // common gain step
  logic [2:0] gain_largest;
  logic       gain_change_q;
  logic [2:0] gain_step_q;

  always_comb begin
    gain_largest = 3'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (active_next[c] && request_live[c] && gain_request[c] > gain_largest) begin
        gain_largest = gain_request[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_change_q <= 1'b0;
      gain_step_q <= '0;
    end else begin
      gain_change_q <= |fire;
      if (|fire) begin
        gain_step_q <= gain_largest;
      end
    end
  end

  assign gain_change = gain_change_q;
  assign gain_step = gain_step_q;

endmodule
