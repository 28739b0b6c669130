// Yapok-FHT frequency-hopped IF capture tracker
module yapok_fht #(
  parameter int CHANNELS = 1,
`ifdef YAPOK_STEPPING_A1
  parameter int STEPPING = 1
`else
  parameter int STEPPING = 0
`endif
) (
  // front end, west edge
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic [23:0]         fe_sample,
  output logic [CHANNELS-1:0] fe_hop_strobe,
  output logic [2:0]          fe_gain_step,

  // context stream, east edge
  input  logic [63:0]         ctx_data,
  input  logic                ctx_valid,
  input  logic                ctx_last,
  output logic                ctx_ready,

  // packet stream, east edge
  output logic [63:0]         pkt_data,
  output logic                pkt_valid,
  output logic                pkt_last,
  input  logic                pkt_ready,

  // register port, north edge
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // test, south edge
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int LIST_SIZE = (CHANNELS == 1) ? 128 : (CHANNELS == 2) ? 64 : 32;

  logic                      core_reset_n;

  // input stage
  logic [CHANNELS-1:0][23:0] channel_sample;

  // lists and hop table
  logic [CHANNELS-1:0][7:0]  list_tail;
  logic [CHANNELS-1:0][7:0]  list_free;
  logic [CHANNELS-1:0][7:0]  list_used;
  logic                      publish_valid;
  logic [1:0]                publish_channel;
  logic [7:0]                publish_count;
  logic                      table_read;
  logic [7:0]                table_read_row;
  logic [63:0]               table_read_data;
  logic                      table_write;
  logic [7:0]                table_write_row;
  logic [63:0]               table_write_data;
  logic                      table_write_grant;
  logic                      debug_read;
  logic [7:0]                debug_row;
  logic                      debug_grant;
  logic                      debug_waiting;

  // hops
  logic [CHANNELS-1:0]       hop_fire;
  logic [CHANNELS-1:0]       hop_lane;
  logic [CHANNELS-1:0][31:0] hop_freq;
  logic [CHANNELS-1:0][15:0] hop_phase;
  logic [CHANNELS-1:0][47:0] hop_epoch;
  logic [CHANNELS-1:0]       hop_active;
  logic [CHANNELS-1:0]       gate_enable;
  logic                      gain_change;
  logic [2:0]                gain_step;
  logic [2:0]                output_phase;

  // detectors
  logic [CHANNELS-1:0]       estimate_valid;
  logic [CHANNELS-1:0][15:0] trim_value;
  logic [CHANNELS-1:0][2:0]  gain_request;
  logic [CHANNELS-1:0][15:0] last_trim;
  logic [CHANNELS-1:0][31:0] last_estimate;

  // channel outputs
  logic [CHANNELS-1:0]       out_valid;
  logic [CHANNELS-1:0][31:0] out_sample;
  logic [CHANNELS-1:0]       edge_valid;
  logic [CHANNELS-1:0][47:0] edge_epoch;
  logic [CHANNELS-1:0]       edge_active;

  // captures
  logic [CHANNELS-1:0]       capture_valid;
  logic [CHANNELS-1:0]       capture_bank;
  logic [CHANNELS-1:0][8:0]  capture_count;
  logic [CHANNELS-1:0][7:0]  capture_start;
  logic [CHANNELS-1:0][47:0] capture_epoch;
  logic [CHANNELS-1:0][1:0]  bank_busy;
  logic [CHANNELS-1:0]       read_enable;
  logic [CHANNELS-1:0]       read_bank;
  logic [CHANNELS-1:0][7:0]  read_address;
  logic [CHANNELS-1:0][31:0] read_data;

  // register accesses
  logic                      access_valid;
  logic                      access_write;
  logic [15:0]               access_address;
  logic [31:0]               access_wdata;
  logic                      access_done;
  logic [31:0]               access_rdata;

  // settings
  logic [CHANNELS-1:0]       channel_enable;
  logic [CHANNELS-1:0][31:0] ctx_stream_id;
  logic [CHANNELS-1:0][31:0] pkt_stream_id;
  logic [7:0]                fe_latency;
  logic [31:0]               gain_high;
  logic [31:0]               min_power;
  logic [CHANNELS-1:0]       trim_enable;
  logic [CHANNELS-1:0]       register_trim_valid;
  logic [CHANNELS-1:0][31:0] register_trim_value;

  // status and counters
  logic [CHANNELS-1:0][47:0] epoch;
  logic [CHANNELS-1:0]       channel_active;
  logic [CHANNELS-1:0]       next_loaded;
  logic [CHANNELS-1:0]       hop_count_pulse;
  logic [CHANNELS-1:0]       late_count_pulse;
  logic [CHANNELS-1:0]       starved_count_pulse;
  logic [CHANNELS-1:0]       overrun_count_pulse;
  logic [CHANNELS-1:0]       packet_count_pulse;
  logic                      ctx_accept_count_pulse;
  logic                      ctx_drop_count_pulse;

  // Scan chains are stitched after placement, which also gates scan_out
  // with scan_en.
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 8'd0;

  // Core reset
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // Input stage
  fe_input #(
    .CHANNELS (CHANNELS)
  ) u_fe_input (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .fe_sample      (fe_sample),
    .fe_hop_strobe  (fe_hop_strobe),
    .fe_gain_step   (fe_gain_step),
    .channel_sample (channel_sample),
    .hop_fire       (hop_fire),
    .gain_step      (gain_step)
  );

  // Hop scheduling
  hop_scheduler #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) u_hop_scheduler (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .list_tail           (list_tail),
    .list_free           (list_free),
    .list_used           (list_used),
    .publish_valid       (publish_valid),
    .publish_channel     (publish_channel),
    .publish_count       (publish_count),
    .table_read          (table_read),
    .table_read_row      (table_read_row),
    .table_read_data     (table_read_data),
    .hop_fire            (hop_fire),
    .hop_lane            (hop_lane),
    .hop_freq            (hop_freq),
    .hop_phase           (hop_phase),
    .hop_epoch           (hop_epoch),
    .hop_active          (hop_active),
    .gate_enable         (gate_enable),
    .gain_change         (gain_change),
    .gain_step           (gain_step),
    .output_phase        (output_phase),
    .estimate_valid      (estimate_valid),
    .trim_value          (trim_value),
    .gain_request        (gain_request),
    .channel_enable      (channel_enable),
    .register_trim_valid (register_trim_valid),
    .register_trim_value (register_trim_value),
    .epoch               (epoch),
    .channel_active      (channel_active),
    .next_loaded         (next_loaded),
    .hop_count_pulse     (hop_count_pulse),
    .late_count_pulse    (late_count_pulse),
    .starved_count_pulse (starved_count_pulse)
  );

  // Context packets
  context_parser #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) u_context_parser (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .ctx_data           (ctx_data),
    .ctx_valid          (ctx_valid),
    .ctx_last           (ctx_last),
    .ctx_ready          (ctx_ready),
    .ctx_stream_id      (ctx_stream_id),
    .list_tail          (list_tail),
    .list_free          (list_free),
    .publish_valid      (publish_valid),
    .publish_channel    (publish_channel),
    .publish_count      (publish_count),
    .table_write        (table_write),
    .table_write_row    (table_write_row),
    .table_write_data   (table_write_data),
    .table_write_grant  (table_write_grant),
    .debug_waiting      (debug_waiting),
    .accept_count_pulse (ctx_accept_count_pulse),
    .drop_count_pulse   (ctx_drop_count_pulse)
  );

  // Hop table
  hop_table u_hop_table (
    .clk           (core_clk),
    .schedule_read (table_read),
    .schedule_row  (table_read_row),
    .read_data     (table_read_data),
    .parser_write  (table_write),
    .parser_row    (table_write_row),
    .parser_data   (table_write_data),
    .parser_grant  (table_write_grant),
    .debug_read    (debug_read),
    .debug_row     (debug_row),
    .debug_grant   (debug_grant),
    .debug_waiting (debug_waiting)
  );

  // Channels and their pre-trigger banks
  for (genvar CH = 0; CH < CHANNELS; CH++) begin : g_channel
    channel #(
      .SHARED_GAIN (CHANNELS > 1)
    ) u_channel (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .test_mode      (test_mode),
      .gate_enable    (gate_enable[CH]),
      .sample_pair    (channel_sample[CH]),
      .output_phase   (output_phase),
      .hop_fire       (hop_fire[CH]),
      .hop_lane       (hop_lane[CH]),
      .hop_freq       (hop_freq[CH]),
      .hop_phase      (hop_phase[CH]),
      .hop_epoch      (hop_epoch[CH]),
      .hop_active     (hop_active[CH]),
      .gain_change    (gain_change),
      .gain_step      (gain_step),
      .fe_latency     (fe_latency),
      .min_power      (min_power),
      .gain_high      (gain_high),
      .trim_enable    (trim_enable[CH]),
      .out_valid      (out_valid[CH]),
      .out_sample     (out_sample[CH]),
      .edge_valid     (edge_valid[CH]),
      .edge_epoch     (edge_epoch[CH]),
      .edge_active    (edge_active[CH]),
      .estimate_valid (estimate_valid[CH]),
      .trim_value     (trim_value[CH]),
      .gain_request   (gain_request[CH]),
      .last_trim      (last_trim[CH]),
      .last_estimate  (last_estimate[CH])
    );

    pretrigger u_pretrigger (
      .clk                 (core_clk),
      .rst_n               (core_reset_n),
      .test_mode           (test_mode),
      .out_valid           (out_valid[CH]),
      .out_sample          (out_sample[CH]),
      .edge_valid          (edge_valid[CH]),
      .edge_epoch          (edge_epoch[CH]),
      .edge_active         (edge_active[CH]),
      .capture_valid       (capture_valid[CH]),
      .capture_bank        (capture_bank[CH]),
      .capture_count       (capture_count[CH]),
      .capture_start       (capture_start[CH]),
      .capture_epoch       (capture_epoch[CH]),
      .bank_busy           (bank_busy[CH]),
      .read_enable         (read_enable[CH]),
      .read_bank           (read_bank[CH]),
      .read_address        (read_address[CH]),
      .read_data           (read_data[CH]),
      .overrun_count_pulse (overrun_count_pulse[CH])
    );
  end

  // Packet framing
  packet_framer #(
    .CHANNELS (CHANNELS)
  ) u_packet_framer (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .capture_count      (capture_count),
    .capture_start      (capture_start),
    .capture_epoch      (capture_epoch),
    .bank_busy          (bank_busy),
    .read_enable        (read_enable),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_data          (read_data),
    .pkt_stream_id      (pkt_stream_id),
    .pkt_data           (pkt_data),
    .pkt_valid          (pkt_valid),
    .pkt_last           (pkt_last),
    .pkt_ready          (pkt_ready),
    .packet_count_pulse (packet_count_pulse)
  );

  // Register port
  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  reg_file #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE),
    .STEPPING  (STEPPING)
  ) u_reg_file (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .test_mode              (test_mode),
    .access_valid           (access_valid),
    .access_write           (access_write),
    .access_address         (access_address),
    .access_wdata           (access_wdata),
    .access_done            (access_done),
    .access_rdata           (access_rdata),
    .channel_enable         (channel_enable),
    .ctx_stream_id          (ctx_stream_id),
    .pkt_stream_id          (pkt_stream_id),
    .fe_latency             (fe_latency),
    .gain_high              (gain_high),
    .min_power              (min_power),
    .trim_enable            (trim_enable),
    .register_trim_valid    (register_trim_valid),
    .register_trim_value    (register_trim_value),
    .debug_read             (debug_read),
    .debug_row              (debug_row),
    .debug_grant            (debug_grant),
    .debug_data             (table_read_data),
    .epoch                  (epoch),
    .channel_active         (channel_active),
    .next_loaded            (next_loaded),
    .list_used              (list_used),
    .list_free              (list_free),
    .gain_step              (gain_step),
    .last_trim              (last_trim),
    .last_estimate          (last_estimate),
    .gain_request           (gain_request),
    .hop_count_pulse        (hop_count_pulse),
    .late_count_pulse       (late_count_pulse),
    .overrun_count_pulse    (overrun_count_pulse),
    .starved_count_pulse    (starved_count_pulse),
    .packet_count_pulse     (packet_count_pulse),
    .ctx_accept_count_pulse (ctx_accept_count_pulse),
    .ctx_drop_count_pulse   (ctx_drop_count_pulse)
  );

endmodule
