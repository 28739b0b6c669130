// Register map and event counters. A write takes effect at the end of its
// access_valid cycle, and a read is taken from the live values in the next
// cycle, when access_done is raised. A DEBUG_ADDR write finishes only once the
// hop table row has been captured.
module reg_file #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64,
  parameter int STEPPING  = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // accesses from the register port
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [15:0]               access_address,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,

  // settings
  output logic [CHANNELS-1:0]       channel_enable,
  output logic [CHANNELS-1:0][31:0] ctx_stream_id,
  output logic [CHANNELS-1:0][31:0] pkt_stream_id,
  output logic [7:0]                fe_latency,
  output logic [31:0]               gain_high,
  output logic [31:0]               min_power,
  output logic [CHANNELS-1:0]       trim_enable,
  output logic [CHANNELS-1:0]       register_trim_valid,
  output logic [CHANNELS-1:0][31:0] register_trim_value,

  // hop table debug read
  output logic                      debug_read,
  output logic [7:0]                debug_row,
  input  logic                      debug_grant,
  input  logic [63:0]               debug_data,

  // status
  input  logic [CHANNELS-1:0][47:0] epoch,
  input  logic [CHANNELS-1:0]       channel_active,
  input  logic [CHANNELS-1:0]       next_loaded,
  input  logic [CHANNELS-1:0][7:0]  list_used,
  input  logic [CHANNELS-1:0][7:0]  list_free,
  input  logic [2:0]                gain_step,
  input  logic [CHANNELS-1:0][15:0] last_trim,
  input  logic [CHANNELS-1:0][31:0] last_estimate,
  input  logic [CHANNELS-1:0][2:0]  gain_request,

  // counter pulses
  input  logic [CHANNELS-1:0]       hop_count_pulse,
  input  logic [CHANNELS-1:0]       late_count_pulse,
  input  logic [CHANNELS-1:0]       overrun_count_pulse,
  input  logic [CHANNELS-1:0]       starved_count_pulse,
  input  logic [CHANNELS-1:0]       packet_count_pulse,
  input  logic                      ctx_accept_count_pulse,
  input  logic                      ctx_drop_count_pulse
);

  // Global registers
  localparam logic [7:0] ID_ADDRESS            = 8'h00;
  localparam logic [7:0] CONFIG_ADDRESS        = 8'h04;
  localparam logic [7:0] CONTROL_ADDRESS       = 8'h08;
  localparam logic [7:0] STATUS_ADDRESS        = 8'h0C;
  localparam logic [7:0] FE_LATENCY_ADDRESS    = 8'h10;
  localparam logic [7:0] GAIN_HIGH_ADDRESS     = 8'h14;
  localparam logic [7:0] MIN_POWER_ADDRESS     = 8'h18;
  localparam logic [7:0] GAIN_STEP_ADDRESS     = 8'h1C;
  localparam logic [7:0] CTX_ACCEPT_ADDRESS    = 8'h20;
  localparam logic [7:0] CTX_DROP_ADDRESS      = 8'h24;
  localparam logic [7:0] DEBUG_ADDR_ADDRESS    = 8'h28;
  localparam logic [7:0] DEBUG_DATA_HI_ADDRESS = 8'h2C;
  localparam logic [7:0] DEBUG_DATA_LO_ADDRESS = 8'h30;
  localparam logic [7:0] REVISION_ADDRESS      = 8'h34;

  // Channel registers, offsets in the channel's block
  localparam logic [5:0] CTX_STREAM_ID_OFFSET  = 6'h00;
  localparam logic [5:0] PKT_STREAM_ID_OFFSET  = 6'h04;
  localparam logic [5:0] EPOCH_HI_OFFSET       = 6'h08;
  localparam logic [5:0] EPOCH_LO_OFFSET       = 6'h0C;
  localparam logic [5:0] EPOCH_TRIM_OFFSET     = 6'h10;
  localparam logic [5:0] DETECT_CONTROL_OFFSET = 6'h14;
  localparam logic [5:0] LAST_TRIM_OFFSET      = 6'h18;
  localparam logic [5:0] GAIN_REQUEST_OFFSET   = 6'h1C;
  localparam logic [5:0] LIST_STATUS_OFFSET    = 6'h20;
  localparam logic [5:0] COUNTER_OFFSET        = 6'h24;
  localparam logic [5:0] LAST_ESTIMATE_OFFSET  = 6'h38;

  localparam logic [31:0] BLOCK_ID = 32'h5946_4854;
  localparam int          COUNTERS = 5;

  // Largest front-end latency that the gain tracker's four entries cover
  localparam logic [7:0] LATENCY_LIMIT = CHANNELS == 1 ? 8'd59 : CHANNELS == 2 ? 8'd27 : 8'd11;
  localparam logic [7:0] LATENCY_RESET = LATENCY_LIMIT < 8'd16 ? LATENCY_LIMIT : 8'd16;

  logic                      global_hit;
  logic [CHANNELS-1:0]       channel_hit;
  logic [7:0]                global_offset;
  logic [5:0]                channel_offset;
  logic                      write_strobe;
  logic                      read_strobe;
  logic                      debug_write;
  logic                      debug_pending;
  logic                      debug_capture;
  logic [63:0]               debug_pins;
  logic [31:0]               read_value;
  logic [7:0]                revision;
  logic [7:0]                latency_value;

  // Kept as a named net, so that a metal-only change can gate this write.
  (* keep *) logic           fe_latency_write;

  logic [CHANNELS-1:0][15:0] epoch_high;
  logic [7:0]                debug_address;
  logic [63:0]               debug_row_data;
  logic [31:0]               ctx_accept_count;
  logic [31:0]               ctx_drop_count;
  logic [CHANNELS-1:0][COUNTERS-1:0][31:0] channel_count;
  logic [CHANNELS-1:0][COUNTERS-1:0]       channel_count_pulse;
  logic [CHANNELS-1:0][COUNTERS-1:0]       channel_count_clear;
  logic                      ctx_accept_clear;
  logic                      ctx_drop_clear;
  logic                      reset_held;
  logic                      config_load;
  logic                      config_clk;
  logic                      counter_load;
  logic                      counter_clk;
  logic                      capture_load;
  logic                      capture_clk;

  // Decode
  // Addresses that are not a multiple of 4 match nothing.
  assign global_offset = access_address[7:0];
  assign channel_offset = access_address[5:0];
  assign global_hit = access_address[15:8] == 8'h00;

  for (genvar index = 0; index < CHANNELS; index++) begin : g_hit
    assign channel_hit[index] = access_address[15:6] == 10'(4 + index);
  end

  assign write_strobe = access_valid && access_write;
  assign read_strobe = access_done && !access_write;
  assign debug_write = write_strobe && global_hit && global_offset == DEBUG_ADDR_ADDRESS;
  assign fe_latency_write = write_strobe && global_hit && global_offset == FE_LATENCY_ADDRESS;

  // Stepping code, one tie cell a bit
  revision_code #(
    .CODE (8'hA0 + 8'(STEPPING))
  ) u_revision (
    .code (revision)
  );

  // Latency clamp of stepping A1
  if (STEPPING > 0) begin : g_clamp
    assign latency_value = access_wdata[7:0] > LATENCY_LIMIT ? LATENCY_LIMIT : access_wdata[7:0];
  end else begin : g_no_clamp
    assign latency_value = access_wdata[7:0];
  end

  // Gates open during reset
  // Every gate below is also open while reset_held is set, from the reset
  // to the first edge after it. Their flops then take the reset value in
  // simulation when the reset is already low as the clock starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end else begin
      reset_held <= 1'b0;
    end
  end

  // Configuration registers, loaded by a register write
  // The gate opens for every access, which keeps the port's held write flag
  // off its enable.
  assign config_load = access_valid || reset_held;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  // Global settings
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= '0;
      gain_high <= 32'h1000_0000;
      min_power <= 32'h0001_0000;
      debug_address <= 8'd0;
    end else if (write_strobe && global_hit) begin
      case (global_offset)
        CONTROL_ADDRESS: channel_enable <= access_wdata[CHANNELS-1:0];
        GAIN_HIGH_ADDRESS: gain_high <= access_wdata;
        MIN_POWER_ADDRESS: min_power <= access_wdata;
        DEBUG_ADDR_ADDRESS: debug_address <= access_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_latency <= LATENCY_RESET;
    end else if (fe_latency_write) begin
      fe_latency <= latency_value;
    end
  end

  // Channel settings
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        ctx_stream_id[index] <= 32'h0000_0100 + 32'(index);
        pkt_stream_id[index] <= 32'h0000_0200 + 32'(index);
        register_trim_value[index] <= 32'd0;
        trim_enable[index] <= 1'b1;
      end
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (write_strobe && channel_hit[index]) begin
          case (channel_offset)
            CTX_STREAM_ID_OFFSET: ctx_stream_id[index] <= access_wdata;
            PKT_STREAM_ID_OFFSET: pkt_stream_id[index] <= access_wdata;
            EPOCH_TRIM_OFFSET: register_trim_value[index] <= access_wdata;
            DETECT_CONTROL_OFFSET: trim_enable[index] <= access_wdata[0];
            default: ;
          endcase
        end
      end
    end
  end

  // Trim strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_trim_valid <= '0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        register_trim_valid[index] <= write_strobe && channel_hit[index] && channel_offset == EPOCH_TRIM_OFFSET;
      end
    end
  end

  // Capture registers, loaded by a read or a hop table row
  assign capture_load = access_done || debug_capture || reset_held;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_load),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  // Upper epoch bits, held by a read of EPOCH_LO
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < CHANNELS; index++) begin
        epoch_high[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        if (read_strobe && channel_hit[index] && channel_offset == EPOCH_LO_OFFSET) begin
          epoch_high[index] <= epoch[index][47:32];
        end
      end
    end
  end

  // Counters
  // The clears are registered, so that the address decode, which starts in
  // the reg_clk domain, stays off the increment chains. A write still wins
  // over a count in the cycle of its clear.
  for (genvar index = 0; index < CHANNELS; index++) begin : g_pulse
    assign channel_count_pulse[index] = {packet_count_pulse[index], starved_count_pulse[index], overrun_count_pulse[index], late_count_pulse[index], hop_count_pulse[index]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_count_clear <= '0;
      ctx_accept_clear <= 1'b0;
      ctx_drop_clear <= 1'b0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          channel_count_clear[index][counter] <= write_strobe && channel_hit[index] && channel_offset == COUNTER_OFFSET + 6'(4 * counter);
        end
      end
      ctx_accept_clear <= write_strobe && global_hit && global_offset == CTX_ACCEPT_ADDRESS;
      ctx_drop_clear <= write_strobe && global_hit && global_offset == CTX_DROP_ADDRESS;
    end
  end

  // Event counters, loaded by an event or a clear
  assign counter_load = |channel_count_pulse || |channel_count_clear || ctx_accept_count_pulse || ctx_drop_count_pulse
                        || ctx_accept_clear || ctx_drop_clear || reset_held;

  clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_load),
    .test_mode (test_mode),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_count <= '0;
      ctx_accept_count <= 32'd0;
      ctx_drop_count <= 32'd0;
    end else begin
      for (int index = 0; index < CHANNELS; index++) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (channel_count_clear[index][counter]) begin
            channel_count[index][counter] <= 32'd0;
          end else if (channel_count_pulse[index][counter] && channel_count[index][counter] != '1) begin
            channel_count[index][counter] <= channel_count[index][counter] + 32'd1;
          end
        end
      end
      if (ctx_accept_clear) begin
        ctx_accept_count <= 32'd0;
      end else if (ctx_accept_count_pulse && ctx_accept_count != '1) begin
        ctx_accept_count <= ctx_accept_count + 32'd1;
      end
      if (ctx_drop_clear) begin
        ctx_drop_count <= 32'd0;
      end else if (ctx_drop_count_pulse && ctx_drop_count != '1) begin
        ctx_drop_count <= ctx_drop_count + 32'd1;
      end
    end
  end

  // Hop table debug read
  // The row appears on debug_data in the cycle after the grant. The macro's
  // output goes straight into debug_pins, with no enable in front, because
  // its read is the slowest path of the block; the row is kept a cycle later.
  assign debug_row = debug_address;

  always_ff @(posedge clk) begin
    debug_pins <= debug_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_read <= 1'b0;
      debug_pending <= 1'b0;
      debug_capture <= 1'b0;
    end else begin
      if (debug_write) begin
        debug_read <= 1'b1;
      end else if (debug_grant) begin
        debug_read <= 1'b0;
      end
      debug_pending <= debug_read && debug_grant;
      debug_capture <= debug_pending;
    end
  end

  // Row kept for DEBUG_DATA reads
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_row_data <= 64'd0;
    end else begin
      if (debug_capture) begin
        debug_row_data <= debug_pins;
      end
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !debug_write) || debug_capture;
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (global_hit) begin
      case (global_offset)
        ID_ADDRESS: read_value = BLOCK_ID;
        CONFIG_ADDRESS: read_value = {16'd0, 8'(LIST_SIZE), 4'd0, 4'(CHANNELS)};
        CONTROL_ADDRESS: read_value = 32'(channel_enable);
        STATUS_ADDRESS: read_value = {16'd0, 8'(next_loaded), 8'(channel_active)};
        FE_LATENCY_ADDRESS: read_value = {24'd0, fe_latency};
        GAIN_HIGH_ADDRESS: read_value = gain_high;
        MIN_POWER_ADDRESS: read_value = min_power;
        GAIN_STEP_ADDRESS: read_value = {29'd0, gain_step};
        CTX_ACCEPT_ADDRESS: read_value = ctx_accept_count;
        CTX_DROP_ADDRESS: read_value = ctx_drop_count;
        DEBUG_ADDR_ADDRESS: read_value = {24'd0, debug_address};
        DEBUG_DATA_HI_ADDRESS: read_value = debug_row_data[63:32];
        DEBUG_DATA_LO_ADDRESS: read_value = debug_row_data[31:0];
        REVISION_ADDRESS: read_value = {24'd0, revision};
        default: ;
      endcase
    end
    for (int index = 0; index < CHANNELS; index++) begin
      if (channel_hit[index]) begin
        case (channel_offset)
          CTX_STREAM_ID_OFFSET: read_value = ctx_stream_id[index];
          PKT_STREAM_ID_OFFSET: read_value = pkt_stream_id[index];
          EPOCH_HI_OFFSET: read_value = {16'd0, epoch_high[index]};
          EPOCH_LO_OFFSET: read_value = epoch[index][31:0];
          EPOCH_TRIM_OFFSET: read_value = register_trim_value[index];
          DETECT_CONTROL_OFFSET: read_value = {31'd0, trim_enable[index]};
          LAST_TRIM_OFFSET: read_value = {{16{last_trim[index][15]}}, last_trim[index]};
          GAIN_REQUEST_OFFSET: read_value = {29'd0, gain_request[index]};
          LIST_STATUS_OFFSET: read_value = {16'd0, list_free[index], list_used[index]};
          LAST_ESTIMATE_OFFSET: read_value = last_estimate[index];
          default: begin
            for (int counter = 0; counter < COUNTERS; counter++) begin
              if (channel_offset == COUNTER_OFFSET + 6'(4 * counter)) begin
                read_value = channel_count[index][counter];
              end
            end
          end
        endcase
      end
    end
  end

  assign access_rdata = read_value;

endmodule
