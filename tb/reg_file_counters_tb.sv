// Unit bench of reg_file: every event counter counts one event per cycle until bit 29 is set
`timescale 1ns/1ps
module reg_file_counters_tb;

  localparam int CHANNELS = 1;
  localparam int LIST_SIZE = 128;
  localparam int COUNTERS = 5;

  // Far more events than a top-level run can give, so the carry into bit 29 is seen
  localparam longint EVENTS = (longint'(1) << 29) + 3;

  localparam logic [15:0] ADDR_CTX_ACCEPT_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_CTX_DROP_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_HOP_COUNT = 16'h0124;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(5ns) clk = ~clk;

  // Design under test
  logic                             access_valid = 1'b0;
  logic                             access_write = 1'b0;
  logic [15:0]                      access_address = '0;
  logic [31:0]                      access_wdata = '0;
  logic                             access_done;
  logic [31:0]                      access_rdata;
  logic [CHANNELS-1:0]              channel_enable;
  logic [CHANNELS-1:0][31:0]        ctx_stream_id;
  logic [CHANNELS-1:0][31:0]        pkt_stream_id;
  logic [7:0]                       fe_latency;
  logic [31:0]                      gain_high;
  logic [31:0]                      min_power;
  logic [CHANNELS-1:0]              trim_enable;
  logic [CHANNELS-1:0]              register_trim_valid;
  logic [CHANNELS-1:0][31:0]        register_trim_value;
  logic                             debug_read;
  logic [7:0]                       debug_row;
  longint                           events_wanted = 0;
  longint                           events_given = 0;
  logic                             event_pulse;
  int                               failures = 0;

  assign event_pulse = events_given < events_wanted;

  reg_file #(
    .CHANNELS  (CHANNELS),
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (1'b0),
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
    .debug_grant            (1'b0),
    .debug_data             (64'd0),
    .epoch                  ('0),
    .channel_active         ('0),
    .next_loaded            ('0),
    .list_used              ('0),
    .list_free              ('0),
    .gain_step              (3'd0),
    .last_trim              ('0),
    .gain_request           ('0),
    .hop_count_pulse        ({CHANNELS{event_pulse}}),
    .late_count_pulse       ({CHANNELS{event_pulse}}),
    .overrun_count_pulse    ({CHANNELS{event_pulse}}),
    .starved_count_pulse    ({CHANNELS{event_pulse}}),
    .packet_count_pulse     ({CHANNELS{event_pulse}}),
    .ctx_accept_count_pulse (event_pulse),
    .ctx_drop_count_pulse   (event_pulse)
  );

  // One event per cycle until the wanted number is given
  always @(posedge clk) begin
    if (event_pulse)
      events_given <= events_given + 1;
  end

  // An access as the register port makes it: address and data held from the access_valid cycle
  // until access_done, inputs driven 1 ns after the edge
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data);
    @(posedge clk);
    #(1ns);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_wdata = value;
    @(posedge clk);
    #(1ns);
    access_valid = 1'b0;
    while (access_done !== 1'b1)
      @(posedge clk);
    data = access_rdata;
    @(posedge clk);
    #(1ns);
  endtask

  task automatic expect_counter(input logic [15:0] address, input logic [31:0] value, input string situation);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== value) begin
      failures++;
      $display("BENCH FAIL %s: read of %04h gave %08h, expected %08h", situation, address, data, value);
    end
  endtask

  task automatic check_all(input logic [31:0] value, input string situation);
    expect_counter(ADDR_CTX_ACCEPT_COUNT, value, situation);
    expect_counter(ADDR_CTX_DROP_COUNT, value, situation);
    for (int counter = 0; counter < COUNTERS; counter++)
      expect_counter(ADDR_HOP_COUNT + 16'(4 * counter), value, situation);
  endtask

  // Watchdog
  initial begin
    #(real'(EVENTS + 1000) * 10ns);
    $fatal(1, "BENCH FAIL watchdog: the run did not finish in time");
  end

  initial begin
    logic [31:0] data;

    repeat (4) @(posedge clk);
    #(1ns);
    rst_n = 1'b1;
    check_all(32'd0, "after reset");

    // Count
    @(posedge clk);
    #(1ns);
    events_wanted = EVENTS;
    wait (events_given == events_wanted);
    repeat (2) @(posedge clk);
    check_all(32'(EVENTS), $sformatf("after %0d events", EVENTS));

    // Any write clears
    access(1'b1, ADDR_CTX_ACCEPT_COUNT, 32'hFFFF_FFFF, data);
    access(1'b1, ADDR_CTX_DROP_COUNT, 32'd1, data);
    for (int counter = 0; counter < COUNTERS; counter++)
      access(1'b1, ADDR_HOP_COUNT + 16'(4 * counter), 32'd0, data);
    check_all(32'd0, "after a write");

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d checks failed", failures);
    end
  end

endmodule
