// Context parser, hop table and hop scheduler from a reset, with free streams,
// settings and table words, and a debug read that is held until its grant
// The read is started only while none waits, as reg_file does. WAIT_LIMIT is
// the most cycles in which a read may be refused, and the cover reaches a
// grant after WAIT_COVER refusals.
module debug_read_bound #(
  parameter int CHANNELS   = 2,
  parameter int LIST_SIZE  = 64,
  parameter int WAIT_LIMIT = 16,
  parameter int WAIT_COVER = WAIT_LIMIT
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic [63:0]                ctx_data,
  input logic                       ctx_valid,
  input logic                       ctx_last,
  input logic [CHANNELS-1:0][31:0]  ctx_stream_id,
  input logic                       debug_start,
  input logic [7:0]                 debug_start_row,
  input logic [CHANNELS-1:0]        estimate_valid,
  input logic [CHANNELS-1:0][15:0]  trim_value,
  input logic [CHANNELS-1:0][2:0]   gain_request,
  input logic [CHANNELS-1:0]        channel_enable,
  input logic [CHANNELS-1:0]        register_trim_valid,
  input logic [CHANNELS-1:0][31:0]  register_trim_value
);

  logic                      ctx_ready;
  logic [CHANNELS-1:0][7:0]  list_tail;
  logic [CHANNELS-1:0][7:0]  list_free;
  logic [CHANNELS-1:0][7:0]  list_used;
  logic                      publish_valid;
  logic [1:0]                publish_channel;
  logic [7:0]                publish_count;
  logic                      table_write;
  logic [7:0]                table_write_row;
  logic [63:0]               table_write_data;
  logic                      table_write_grant;
  logic                      table_read;
  logic [7:0]                table_read_row;
  logic [63:0]               table_read_data;
  logic                      debug_read;
  logic [7:0]                debug_row;
  logic                      debug_grant;
  logic                      debug_waiting;
  logic                      accept_count_pulse;
  logic                      drop_count_pulse;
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
  logic [CHANNELS-1:0][47:0] epoch;
  logic [CHANNELS-1:0]       channel_active;
  logic [CHANNELS-1:0]       next_loaded;
  logic [CHANNELS-1:0]       hop_count_pulse;
  logic [CHANNELS-1:0]       late_count_pulse;
  logic [CHANNELS-1:0]       starved_count_pulse;

  hop_scheduler #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) u_hop_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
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

  context_parser #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) u_context_parser (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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
    .accept_count_pulse (accept_count_pulse),
    .drop_count_pulse   (drop_count_pulse)
  );

  hop_table u_hop_table (
    .clk           (clk),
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

  // debug read, held until its grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debug_read <= 1'b0;
    end else if (debug_start) begin
      debug_read <= 1'b1;
    end else if (debug_grant) begin
      debug_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_start) begin
      debug_row <= debug_start_row;
    end
  end

  // refused cycles of the waiting read
  logic [7:0] refused_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 8'd0;
    end else if (debug_waiting) begin
      refused_q <= refused_q + 8'd1;
    end else begin
      refused_q <= 8'd0;
    end
  end

  // reset in the first step, free after it
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
    if (debug_read) begin
      assume (!debug_start);
    end
    if (rst_n) begin
      assert (refused_q <= 8'(WAIT_LIMIT));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cover (debug_grant && refused_q == 8'(WAIT_COVER));
    end
  end

endmodule
