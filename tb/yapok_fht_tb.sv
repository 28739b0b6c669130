// Top-level testbench of yapok_fht: plays the model's case files, or runs the reset sequence
// Every delay comes from the run's clock period and is never zero
/* verilator lint_off ZERODLY */
module yapok_fht_tb;

  // The two-carrier derivative runs its own cases and carries the function of stepping A1
`ifdef YAPOK_FHT_DUAL
  localparam int CHANNELS = 2;
  localparam string CASE_DIR = "tests/cases/dual";
  localparam bit STEPPING_A1 = 1'b1;
`else
  localparam int CHANNELS = 1;
  localparam string CASE_DIR = "tests/cases";
`ifdef YAPOK_STEPPING_A1
  localparam bit STEPPING_A1 = 1'b1;
`else
  localparam bit STEPPING_A1 = 1'b0;
`endif
`endif
  localparam logic [31:0] ALL_ENABLED = (32'd1 << CHANNELS) - 32'd1;
  localparam int SAMPLE_DEPTH = 1 << 20;
  localparam int RECORD_DEPTH = 1 << 18;
  localparam int FAIL_PRINT_LIMIT = 40;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam int CASE_RESET_EDGES = 8;
  localparam int MIN_RESET_EDGES = 4;
  // A hop or a publication makes the scheduler read the next entry before that entry can be eligible,
  // 16 pairs after a publication at the latest, and the parser then writes out its four rows.
  localparam int TABLE_BUSY_EDGES = 24;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_FE_LATENCY = 16'h0010;
  localparam logic [15:0] ADDR_CTX_ACCEPT_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_CTX_DROP_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_REVISION = 16'h0034;
  localparam logic [15:0] CHANNEL_BASE = 16'h0100;
  localparam logic [15:0] OFFSET_EPOCH_HI = 16'h0008;
  localparam logic [15:0] OFFSET_EPOCH_LO = 16'h000C;
  localparam logic [15:0] OFFSET_EPOCH_TRIM = 16'h0010;
  localparam logic [15:0] OFFSET_LIST_STATUS = 16'h0020;
  localparam logic [15:0] OFFSET_LAST_ESTIMATE = 16'h0038;

  localparam logic [31:0] ID_VALUE = 32'h5946_4854;
  localparam logic [31:0] FE_LATENCY_RESET = 32'd16;
  localparam logic [31:0] FE_LATENCY_SCRATCH = 32'h0000_002A;
  localparam logic [7:0] LATENCY_LIMIT = CHANNELS == 1 ? 8'd59 : CHANNELS == 2 ? 8'd27 : 8'd11;
  localparam logic [31:0] REVISION_VALUE = STEPPING_A1 ? 32'h0000_00A1 : 32'h0000_00A0;
  localparam logic [31:0] TRIM_STEP = 32'h1000_0000;
  localparam logic [31:0] CTX_STREAM_ID_BASE = 32'h0000_0100;
  localparam logic [31:0] PKT_STREAM_ID_BASE = 32'h0000_0200;

  // Record kinds
  localparam logic [7:0] KIND_CTX_BEAT = 8'h01;
  localparam logic [7:0] KIND_REG_WRITE = 8'h02;
  localparam logic [7:0] KIND_REG_READ = 8'h03;
  localparam logic [7:0] KIND_PKT_READY = 8'h04;
  localparam logic [7:0] KIND_CORE_RESET = 8'h05;
  localparam logic [7:0] KIND_REG_RESET = 8'h06;
  localparam logic [7:0] KIND_REG_READ_STEPPING = 8'h07;
  localparam logic [7:0] KIND_HOP_STROBE = 8'h10;
  localparam logic [7:0] KIND_GAIN_STEP = 8'h11;
  localparam logic [7:0] KIND_ESTIMATE_EDGE = 8'h12;
  localparam logic [7:0] KIND_PKT_WORD = 8'h20;
  localparam logic [7:0] KIND_END = 8'hFF;

  // Access outcomes
  localparam int ACKED = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;

  // Clocks
  real core_period_ns = 7.142857;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.142857;
    forever begin
      #(core_period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(4ns);
    forever begin
      #(12.5ns);
      reg_clk = ~reg_clk;
    end
  end

  // Design under test
  logic                core_rst_n = 1'b0;
  logic [23:0]         fe_sample = '0;
  logic [CHANNELS-1:0] fe_hop_strobe;
  logic [2:0]          fe_gain_step;
  logic [63:0]         ctx_data = '0;
  logic                ctx_valid = 1'b0;
  logic                ctx_last = 1'b0;
  logic                ctx_ready;
  logic [63:0]         pkt_data;
  logic                pkt_valid;
  logic                pkt_last;
  logic                pkt_ready = 1'b0;
  logic                reg_rst_n = 1'b0;
  logic                reg_req = 1'b0;
  logic                reg_we = 1'b0;
  logic [15:0]         reg_addr = '0;
  logic [31:0]         reg_wdata = '0;
  logic                reg_ack;
  logic [31:0]         reg_rdata;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic [7:0]          scan_out;

`ifdef YAPOK_FHT_DUAL
  yapok_fht_dual dut (
`else
  yapok_fht dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_sample     (fe_sample),
    .fe_hop_strobe (fe_hop_strobe),
    .fe_gain_step  (fe_gain_step),
    .ctx_data      (ctx_data),
    .ctx_valid     (ctx_valid),
    .ctx_last      (ctx_last),
    .ctx_ready     (ctx_ready),
    .pkt_data      (pkt_data),
    .pkt_valid     (pkt_valid),
    .pkt_last      (pkt_last),
    .pkt_ready     (pkt_ready),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  bit resets_run = 1'b0;
  bit held_read_run = 1'b0;
  bit late_latency_run = 1'b0;
  bit workload_run = 1'b0;
  bit run_over = 1'b0;
  int failures = 0;

  // Core side
  int edge_number = -1;
  realtime edge_time = 0;
  logic [3:0] reset_history = 4'b0000;
  int reset_low_edges = 0;
  bit core_checks_on = 1'b0;
  bit core_held = 1'b1;
  bit core_held_previous = 1'b1;
  int core_reset_left = CASE_RESET_EDGES;
  int core_release_edge = -1;
  int pair0_edge = -1;
  int core_reset_request = 0;
  int core_resets_applied = 0;
  logic [2:0] gain_expected = 3'd0;
  int worst_latency = -1;
  int strobes_seen = 0;
  int ctx_beats_accepted = 0;
  int ctx_last_edge = -1;
  int packets_received = 0;
  int ready_mode = 0;
  bit samples_exhausted = 1'b0;

  // Packet receiver
  logic [31:0] rx_words [$];
  int rx_beats = 0;
  int rx_first_edge = 0;
  bit pkt_hold = 1'b0;
  logic [63:0] pkt_data_held = '0;
  logic pkt_last_held = 1'b0;

  // Throughput per Stream ID
  logic [31:0] figure_stream [$];
  logic [63:0] figure_stamp [$];
  real         figure_cycles [$];
  longint      figure_samples [$];
  int          figure_packets [$];

  // Register side
  logic reg_ack_previous = 1'b0;
  int reg_low_edges = 0;
  int req_high_edges = 0;
  bit reg_checks_on = 1'b0;
  bit reg_low_previous = 1'b0;
  int acks_seen = 0;
  logic [31:0] rdata_at_ack = '0;
  bit master_busy = 1'b0;
  bit access_abort = 1'b0;
  int access_cycles = 0;
  bit request_from_reset = 1'b0;

  // Reset sequence
  int list_size = 0;
  int phase_count = 0;
  longint feed_next_time = 0;
  logic [47:0] fed_stamps [$];
  int          fed_channel [$];
  int sequence_packets_checked = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL edge %0d: %s", edge_number, message);
    else if (failures == FAIL_PRINT_LIMIT + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  // Case data
  logic [24:0]  sample_mem [SAMPLE_DEPTH];
  logic [127:0] record_mem [RECORD_DEPTH];
  int sample_count = 0;
  int end_edge = -1;

  logic [63:0] ctx_queue_data [$];
  bit          ctx_queue_last [$];
  int          ctx_queue_edge [$];

  logic [127:0] reg_queue [$];

  int ready_edge [$];
  bit ready_level [$];

  int core_reset_edge [$];
  int core_reset_cycles [$];

  int          gain_edge [$];
  logic [2:0]  gain_value [$];

  int unsigned strobe_expect [int];
  int          strobe_capture [int];

  logic [31:0] expect_word [$];
  int          expect_start [$];
  int          expect_length [$];
  bit          expect_done [$];
  bit          expect_ordered [$];
  int          expect_rank [$];
  int          rank_packet [int];

  // Hop edges of active channels, from the case: when the estimate is due, whether one must come, and the
  // transmitter's hop sample minus the block's
  int          edge_channel [$];
  int          edge_due [$];
  int          edge_capture [$];
  int          edge_offset [$];
  bit          edge_eligible [$];
  bit          edge_settled [$];
  int          reset_record_edge [$];
  int          estimate_count [CHANNELS] = '{default: 0};
  int          estimate_read_edge [CHANNELS] = '{default: 0};
  int          estimates_measured = 0;
  int          worst_offset_error = -1;

  // Loads a case with its edges moved on by base. A case loaded after another starts with a core reset of
  // the case runs' length at its first edge, so that its pairs count as they do in a run of its own.
  function automatic bit load_case(input string name, input int base);
    string sample_path;
    string record_path;
    int handle;
    int record_count;
    int previous_edge;
    int packet_open;
    int rank_base;
    int strobes_before;
    int case_samples;
    logic [7:0] kind;
    int record_edge;
    logic [23:0] argument;
    logic [63:0] data;
    logic [127:0] shifted;

    sample_path = $sformatf("%s/%s/samples.hex", CASE_DIR, name);
    record_path = $sformatf("%s/%s/events.hex", CASE_DIR, name);
    handle = $fopen(sample_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", sample_path));
      return 1'b0;
    end
    $fclose(handle);
    handle = $fopen(record_path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", record_path));
      return 1'b0;
    end
    $fclose(handle);

    if (base == 0)
      for (int i = 0; i < SAMPLE_DEPTH; i++)
        sample_mem[i] = 25'h100_0000;
    for (int i = 0; i < RECORD_DEPTH; i++)
      record_mem[i] = '0;
    $readmemh(sample_path, sample_mem, base);
    $readmemh(record_path, record_mem);

    sample_count = base;
    while (sample_count < SAMPLE_DEPTH && sample_mem[sample_count][24] == 1'b0)
      sample_count++;
    case_samples = sample_count - base;

    if (base > 0) begin
      core_reset_edge.push_back(base);
      core_reset_cycles.push_back(CASE_RESET_EDGES);
      reset_record_edge.push_back(base);
    end
    rank_base = expect_start.size();
    strobes_before = strobe_capture.size();

    // Sort the records by kind
    record_count = 0;
    previous_edge = 0;
    packet_open = 0;
    end_edge = -1;
    while (record_count < RECORD_DEPTH && record_mem[record_count][127:120] != 8'h00) begin
      kind = record_mem[record_count][127:120];
      record_edge = int'(record_mem[record_count][119:88]);
      argument = record_mem[record_count][87:64];
      data = record_mem[record_count][63:0];
      shifted = record_mem[record_count];
      shifted[119:88] = 32'(record_edge + base);
      if (record_edge < previous_edge)
        fail($sformatf("%s/events.hex record %0d at edge %0d is out of order", name, record_count, record_edge));
      previous_edge = record_edge;
      case (kind)
        KIND_CTX_BEAT: begin
          ctx_queue_data.push_back(data);
          ctx_queue_last.push_back(argument[0]);
          ctx_queue_edge.push_back(record_edge + base);
        end
        KIND_REG_WRITE, KIND_REG_READ, KIND_REG_RESET, KIND_REG_READ_STEPPING:
          reg_queue.push_back(shifted);
        KIND_PKT_READY: begin
          ready_edge.push_back(record_edge + base);
          ready_level.push_back(argument[0]);
        end
        KIND_CORE_RESET: begin
          if (record_edge < 1 || argument == 0)
            fail($sformatf("core reset record %0d at edge %0d cannot be played", record_count, record_edge));
          core_reset_edge.push_back(record_edge + base);
          core_reset_cycles.push_back(int'(argument));
          reset_record_edge.push_back(record_edge + base);
        end
        KIND_HOP_STROBE: begin
          if (int'(argument) >= CHANNELS)
            fail($sformatf("hop strobe record %0d names channel %0d", record_count, argument));
          else
            expect_strobe(int'(argument), record_edge + base, int'(data[31:0]) + base);
        end
        KIND_GAIN_STEP: begin
          gain_edge.push_back(record_edge + base);
          gain_value.push_back(argument[2:0]);
        end
        KIND_ESTIMATE_EDGE: begin
          if (int'(argument[3:0]) >= CHANNELS)
            fail($sformatf("estimate edge record %0d names channel %0d", record_count, argument[3:0]));
          edge_channel.push_back(int'(argument[3:0]));
          edge_eligible.push_back(argument[4]);
          edge_due.push_back(record_edge + base);
          edge_capture.push_back(int'(data[63:32]) + base);
          edge_offset.push_back(int'($signed(data[31:0])));
          edge_settled.push_back(1'b0);
        end
        KIND_PKT_WORD: begin
          expect_word.push_back(data[31:0]);
          packet_open++;
          if (argument[0]) begin
            expect_start.push_back(expect_word.size() - packet_open);
            expect_length.push_back(packet_open);
            expect_done.push_back(1'b0);
            expect_ordered.push_back(argument[5]);
            expect_rank.push_back(int'(argument[23:8]) + rank_base);
            rank_packet[int'(argument[23:8]) + rank_base] = expect_done.size() - 1;
            packet_open = 0;
          end
        end
        KIND_END:
          if (end_edge < 0)
            end_edge = record_edge + base;
        default:
          fail($sformatf("%s/events.hex record %0d has unknown kind %02h", name, record_count, kind));
      endcase
      record_count++;
    end

    if (end_edge < 0)
      fail($sformatf("%s/events.hex has no end record", name));
    if (packet_open != 0)
      fail($sformatf("%s/events.hex ends inside an expected packet", name));
    if (sample_count <= end_edge)
      fail($sformatf("%s/samples.hex holds %0d edges, the run ends at edge %0d", name, case_samples, end_edge - base));
    $display("case %s from edge %0d: %0d edges, %0d records, %0d expected packets, %0d expected hop strobes", name,
             base, case_samples, record_count, expect_start.size() - rank_base,
             strobe_capture.size() - strobes_before);
    return failures == 0;
  endfunction

  function automatic logic [31:0] stored_latency(input logic [31:0] written);
    if (STEPPING_A1 && written[7:0] > LATENCY_LIMIT)
      return {24'd0, LATENCY_LIMIT};
    return {24'd0, written[7:0]};
  endfunction

  function automatic void expect_strobe(input int channel, input int strobe_edge, input int capture_edge);
    if (strobe_expect.exists(strobe_edge))
      strobe_expect[strobe_edge] = strobe_expect[strobe_edge] | (32'd1 << channel);
    else
      strobe_expect[strobe_edge] = 32'd1 << channel;
    strobe_capture[strobe_edge * 8 + channel] = capture_edge;
  endfunction

  // Core clock domain
  always @(posedge core_clk) begin
    logic rst_sample;
    logic [CHANNELS-1:0] strobe_sample;
    logic [2:0] gain_sample;
    logic ctx_ready_sample;
    logic ctx_valid_sample;
    logic pkt_valid_sample;
    logic pkt_ready_sample;
    logic pkt_last_sample;
    logic [63:0] pkt_data_sample;
    bit in_reset;
    int next_edge;
    int reset_cycles;

    edge_number++;
    edge_time = $realtime;
    rst_sample = core_rst_n;
    strobe_sample = fe_hop_strobe;
    gain_sample = fe_gain_step;
    ctx_ready_sample = ctx_ready;
    ctx_valid_sample = ctx_valid;
    pkt_valid_sample = pkt_valid;
    pkt_ready_sample = pkt_ready;
    pkt_last_sample = pkt_last;
    pkt_data_sample = pkt_data;

    // Reset tracking
    reset_history = {reset_history[2:0], rst_sample};
    in_reset = reset_history != 4'b1111;
    if (rst_sample === 1'b0)
      reset_low_edges++;
    if (reset_low_edges >= 2)
      core_checks_on = 1'b1;
    if (rst_sample === 1'b1 && reset_history[1] === 1'b0) begin
      core_release_edge = edge_number + 2;
      pair0_edge = edge_number + 2;
    end
    if (edge_number == core_release_edge)
      core_held = 1'b0;

    if (core_checks_on && !run_over) begin
      check_reset_outputs(in_reset, ctx_ready_sample, pkt_valid_sample, strobe_sample, gain_sample);
      check_strobes(strobe_sample);
      if (!in_reset && gain_sample !== gain_expected)
        fail($sformatf("fe_gain_step is %0d after edge %0d, expected %0d", gain_sample, edge_number - 1,
                       gain_expected));
      check_packet_stream(in_reset, pkt_valid_sample, pkt_ready_sample, pkt_data_sample, pkt_last_sample);
      if (!in_reset && ctx_valid_sample === 1'b1 && ctx_ready_sample !== 1'b1 && !table_busy())
        fail($sformatf("ctx_ready is %b after edge %0d with a beat waiting, but no hop or publication came in the %0d edges before",
                       ctx_ready_sample, edge_number - 1, TABLE_BUSY_EDGES));
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %02h with scan_en low", scan_out));
    end

    // Transfers at this edge
    if (ctx_valid_sample === 1'b1 && ctx_ready_sample === 1'b1 && ctx_queue_data.size() > 0) begin
      if (ctx_queue_last[0])
        ctx_last_edge = edge_number;
      void'(ctx_queue_data.pop_front());
      void'(ctx_queue_last.pop_front());
      void'(ctx_queue_edge.pop_front());
      ctx_beats_accepted++;
    end
    if (core_checks_on && !in_reset && pkt_valid_sample === 1'b1 && pkt_ready_sample === 1'b1)
      receive_beat(pkt_data_sample, pkt_last_sample);

    // Expectations that start after this edge
    while (gain_edge.size() > 0 && gain_edge[0] <= edge_number) begin
      gain_expected = gain_value[0];
      void'(gain_edge.pop_front());
      void'(gain_value.pop_front());
    end

    if (!resets_run && edge_number == end_edge && !run_over)
      finish_case_run();

    // Inputs for the next edge
    next_edge = edge_number + 1;
    if (resets_run) begin
      fe_sample <= {12'(int'($urandom_range(0, 7)) - 4), 12'(int'($urandom_range(0, 7)) - 4)};
    end else if (next_edge < sample_count) begin
      fe_sample <= sample_mem[next_edge][23:0];
    end else if (!samples_exhausted && !run_over) begin
      samples_exhausted = 1'b1;
      fail($sformatf("samples.hex has no value for edge %0d", next_edge));
    end

    if (ctx_queue_data.size() > 0 && ctx_queue_edge[0] <= next_edge) begin
      ctx_valid <= 1'b1;
      ctx_data <= ctx_queue_data[0];
      ctx_last <= ctx_queue_last[0];
    end else begin
      ctx_valid <= 1'b0;
      ctx_data <= '0;
      ctx_last <= 1'b0;
    end

    if (resets_run) begin
      if (ready_mode == 0)
        pkt_ready <= 1'($urandom_range(0, 1));
      else
        pkt_ready <= 1'b0;
    end else begin
      while (ready_edge.size() > 0 && ready_edge[0] <= next_edge) begin
        pkt_ready <= ready_level[0];
        void'(ready_edge.pop_front());
        void'(ready_level.pop_front());
      end
    end

    // Core reset: low for the given number of sampling edges
    if (rst_sample === 1'b0 && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0)
        core_rst_n <= 1'b1;
    end
    reset_cycles = 0;
    while (core_reset_edge.size() > 0 && core_reset_edge[0] <= next_edge) begin
      reset_cycles = core_reset_cycles[0];
      void'(core_reset_edge.pop_front());
      void'(core_reset_cycles.pop_front());
    end
    if (core_reset_request > 0) begin
      reset_cycles = core_reset_request;
      core_reset_request = 0;
    end
    if (reset_cycles > 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = reset_cycles;
      core_held = 1'b1;
      core_release_edge = -1;
      core_resets_applied++;
      core_reset_asserted();
    end
  end

  // Scheduler reads of the hop table can hold the parser only after a hop decision, a publication or a
  // core reset. A decision comes 2 edges before its strobe.
  function automatic bit table_busy();
    if (ctx_last_edge >= 0 && edge_number - ctx_last_edge <= TABLE_BUSY_EDGES)
      return 1'b1;
    if (core_release_edge >= 0 && edge_number - core_release_edge <= TABLE_BUSY_EDGES)
      return 1'b1;
    foreach (strobe_expect[listed])
      if (listed >= edge_number - TABLE_BUSY_EDGES && listed <= edge_number + 2)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_reset_outputs(input bit in_reset, input logic ready, input logic valid,
                                              input logic [CHANNELS-1:0] strobe, input logic [2:0] gain);
    if (!in_reset)
      return;
    if (ready !== 1'b0)
      fail($sformatf("ctx_ready is %b while the core is in reset", ready));
    if (valid !== 1'b0)
      fail($sformatf("pkt_valid is %b while the core is in reset", valid));
    if (strobe !== '0)
      fail($sformatf("fe_hop_strobe is %b while the core is in reset", strobe));
    if (gain !== 3'd0)
      fail($sformatf("fe_gain_step is %0d while the core is in reset", gain));
  endfunction

  // Hop strobes: the sample at edge N is the value after edge N-1
  function automatic void check_strobes(input logic [CHANNELS-1:0] strobe);
    int after_edge;
    logic [CHANNELS-1:0] expected;
    int capture;

    after_edge = edge_number - 1;
    expected = strobe_expect.exists(after_edge) ? CHANNELS'(strobe_expect[after_edge]) : '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (strobe[channel] === 1'b1 && expected[channel]) begin
        capture = strobe_capture[after_edge * 8 + channel];
        strobes_seen++;
        if (after_edge - capture > worst_latency)
          worst_latency = after_edge - capture;
      end else if (expected[channel]) begin
        fail($sformatf("fe_hop_strobe[%0d] is %b after edge %0d, expected high (hop pair captured at edge %0d)",
                       channel, strobe[channel], after_edge, strobe_capture[after_edge * 8 + channel]));
      end else if (strobe[channel] !== 1'b0) begin
        fail($sformatf("fe_hop_strobe[%0d] is %b after edge %0d, no strobe listed there%s",
                       channel, strobe[channel], after_edge, nearest_strobe(channel, after_edge)));
      end
    end
  endfunction

  function automatic string nearest_strobe(input int channel, input int after_edge);
    int best;
    best = -1;
    foreach (strobe_expect[listed])
      if (strobe_expect[listed][channel] &&
          (best < 0 || (listed > after_edge ? listed - after_edge : after_edge - listed) <
                       (best > after_edge ? best - after_edge : after_edge - best)))
        best = listed;
    if (best < 0)
      return "";
    return $sformatf(" (nearest listed: after edge %0d)", best);
  endfunction

  // Packet stream rules
  function automatic void check_packet_stream(input bit in_reset, input logic valid, input logic ready,
                                              input logic [63:0] data, input logic last);
    if (pkt_hold && !in_reset) begin
      if (valid !== 1'b1)
        fail("pkt_valid dropped before its beat was taken");
      else if (data !== pkt_data_held || last !== pkt_last_held)
        fail($sformatf("pkt beat changed while waiting for pkt_ready: %016h last %b, then %016h last %b",
                       pkt_data_held, pkt_last_held, data, last));
    end
    pkt_hold = !in_reset && valid === 1'b1 && ready !== 1'b1;
    pkt_data_held = data;
    pkt_last_held = last;
  endfunction

  function automatic void receive_beat(input logic [63:0] data, input logic last);
    if (rx_beats == 0)
      rx_first_edge = edge_number;
    rx_words.push_back(data[63:32]);
    rx_words.push_back(data[31:0]);
    rx_beats++;
    if (last === 1'b1) begin
      finish_packet();
    end else if (rx_beats > 130) begin
      fail($sformatf("packet from edge %0d has 131 beats and no pkt_last", rx_first_edge));
      rx_words.delete();
      rx_beats = 0;
    end
  endfunction

  // Received packets
  function automatic void finish_packet();
    logic [31:0] header;
    int size;
    int sample_total;
    logic [31:0] stream;
    logic [63:0] stamp;

    packets_received++;
    header = rx_words[0];
    size = int'(header[15:0]);
    stream = rx_words[1];
    stamp = {rx_words[2], rx_words[3]};
    sample_total = size - 4;

    // Framing
    if (header[31:28] !== 4'b0001 || header[27:24] !== 4'b0000 || header[23:22] !== 2'b00 ||
        header[21:20] !== 2'b01)
      fail($sformatf("packet ending at edge %0d has header %08h", edge_number, header));
    if (size < 5 || size > 260)
      fail($sformatf("packet ending at edge %0d has size %0d", edge_number, size));
    else if (rx_beats != (size + 1) / 2)
      fail($sformatf("packet ending at edge %0d has size %0d and pkt_last on beat %0d", edge_number, size,
                     rx_beats));
    else if (size % 2 == 1 && rx_words[size] !== 32'd0)
      fail($sformatf("packet ending at edge %0d has %08h in the unused half of its last beat", edge_number,
                     rx_words[size]));

    if (size >= 5 && rx_beats * 2 >= size)
      track_figure(stream, stamp, sample_total);

    if (resets_run)
      check_sequence_packet(stream, stamp, sample_total, size);
    else
      compare_packet(stream);

    rx_words.delete();
    rx_beats = 0;
  endfunction

  function automatic void track_figure(input logic [31:0] stream, input logic [63:0] stamp, input int samples);
    int slot;
    slot = -1;
    foreach (figure_stream[index])
      if (figure_stream[index] == stream)
        slot = index;
    if (slot < 0) begin
      figure_stream.push_back(stream);
      figure_stamp.push_back(stamp);
      figure_cycles.push_back(0.0);
      figure_samples.push_back(0);
      figure_packets.push_back(1);
      return;
    end
    figure_cycles[slot] = figure_cycles[slot] + real'(longint'(stamp - figure_stamp[slot])) / 2.0;
    figure_samples[slot] = figure_samples[slot] + longint'(samples);
    figure_packets[slot] = figure_packets[slot] + 1;
    figure_stamp[slot] = stamp;
  endfunction

  // Comparison with the expected packets
  function automatic void compare_packet(input logic [31:0] stream);
    int first;
    int packet;
    int start;
    int length;
    int last_beat;

    // Match by Stream ID and timestamp, so one lost or extra packet gives one failure
    first = -1;
    packet = -1;
    foreach (expect_start[index])
      if (!expect_done[index] && expect_length[index] >= 4 && expect_word[expect_start[index] + 1] == stream) begin
        if (first < 0)
          first = index;
        if (packet < 0 && expect_word[expect_start[index] + 2] == rx_words[2] &&
            expect_word[expect_start[index] + 3] == rx_words[3])
          packet = index;
      end
    if (packet < 0) begin
      if (first < 0)
        fail($sformatf("packet ending at edge %0d with Stream ID %08h, header %08h, timestamp %08h_%08h: no packet of this stream is expected",
                       edge_number, stream, rx_words[0], rx_words[2], rx_words[3]));
      else
        fail($sformatf("packet ending at edge %0d with Stream ID %08h, header %08h, timestamp %08h_%08h is not expected, the next expected one (packet %0d) has timestamp %08h_%08h",
                       edge_number, stream, rx_words[0], rx_words[2], rx_words[3], first,
                       expect_word[expect_start[first] + 2], expect_word[expect_start[first] + 3]));
      return;
    end
    for (int skipped = first; skipped < packet; skipped++)
      if (!expect_done[skipped] && expect_word[expect_start[skipped] + 1] == stream) begin
        expect_done[skipped] = 1'b1;
        fail($sformatf("expected packet %0d (Stream ID %08h, timestamp %08h_%08h) is missing, the packet ending at edge %0d is expected packet %0d",
                       skipped, stream, expect_word[expect_start[skipped] + 2], expect_word[expect_start[skipped] + 3],
                       edge_number, packet));
      end
    check_packet_order(packet, stream);
    expect_done[packet] = 1'b1;
    start = expect_start[packet];
    length = expect_length[packet];
    for (int word = 0; word < length && word < rx_words.size(); word++) begin
      if (rx_words[word] !== expect_word[start + word]) begin
        fail($sformatf("expected packet %0d (Stream ID %08h, timestamp %08h_%08h) word %0d is %08h, expected %08h (beat taken at edge %0d)",
                       packet, stream, expect_word[start + 2], expect_word[start + 3], word, rx_words[word],
                       expect_word[start + word], rx_first_edge + word / 2));
        return;
      end
    end
    last_beat = (length + 1) / 2;
    if (rx_beats != last_beat)
      fail($sformatf("expected packet %0d (Stream ID %08h) has %0d words, pkt_last came on beat %0d, expected beat %0d",
                     packet, stream, length, rx_beats, last_beat));
    else if (length % 2 == 1 && rx_words[length] !== 32'd0)
      fail($sformatf("expected packet %0d has %08h in the unused half of its last beat", packet,
                     rx_words[length]));
  endfunction

  // Framer order across channels, where the case marks it as settled
  function automatic void check_packet_order(input int packet, input logic [31:0] stream);
    int earlier;
    if (!expect_ordered[packet])
      return;
    if (!rank_packet.exists(expect_rank[packet] - 1)) begin
      fail($sformatf("expected packet %0d is ordered after rank %0d, which no packet has", packet,
                     expect_rank[packet] - 1));
      return;
    end
    earlier = rank_packet[expect_rank[packet] - 1];
    if (!expect_done[earlier])
      fail($sformatf("packet ending at edge %0d (Stream ID %08h, timestamp %08h_%08h) came ahead of expected packet %0d (Stream ID %08h, timestamp %08h_%08h), which the framer must take first",
                     edge_number, stream, rx_words[2], rx_words[3], earlier, expect_word[expect_start[earlier] + 1],
                     expect_word[expect_start[earlier] + 2], expect_word[expect_start[earlier] + 3]));
  endfunction

  function automatic void core_reset_asserted();
    int stale [$];
    if (rx_beats > 0) begin
      $display("note: core reset at edge %0d cuts a packet of %0d beats", edge_number + 1, rx_beats);
      rx_words.delete();
      rx_beats = 0;
    end
    pkt_hold = 1'b0;
    gain_expected = 3'd0;
    if (resets_run) begin
      foreach (strobe_expect[listed])
        if (listed >= edge_number)
          stale.push_back(listed);
      foreach (stale[index]) begin
        strobe_expect.delete(stale[index]);
        for (int channel = 0; channel < CHANNELS; channel++)
          strobe_capture.delete(stale[index] * 8 + channel);
      end
      fed_stamps.delete();
      fed_channel.delete();
      feed_next_time = 0;
    end
  endfunction

  // End of a case run
  function automatic void finish_case_run();
    int missing;
    int shown;

    run_over = 1'b1;
    foreach (strobe_expect[listed])
      if (listed >= end_edge)
        fail($sformatf("hop strobe listed after edge %0d lies beyond the end of the run", listed));
    missing = 0;
    shown = 0;
    foreach (expect_done[index])
      if (!expect_done[index]) begin
        missing++;
        if (shown < 3) begin
          shown++;
          fail($sformatf("expected packet %0d (Stream ID %08h, header %08h, timestamp %08h_%08h) never came",
                         index, expect_word[expect_start[index] + 1], expect_word[expect_start[index]],
                         expect_word[expect_start[index] + 2], expect_word[expect_start[index] + 3]));
        end
      end
    if (missing > shown)
      fail($sformatf("%0d expected packets never came in all", missing));
    if (rx_beats > 0)
      fail($sformatf("a packet of %0d beats is still open at the end", rx_beats));
    if (ctx_queue_data.size() > 0)
      fail($sformatf("%0d context beats were never taken", ctx_queue_data.size()));
    if (reg_queue.size() > 0 || master_busy)
      fail($sformatf("%0d register records were not played by the end", reg_queue.size() + int'(master_busy)));
    foreach (edge_due[index])
      if (edge_eligible[index] && !edge_settled[index])
        fail($sformatf("no LAST_ESTIMATE read follows the estimate of channel %0d for the hop pair captured at edge %0d",
                       edge_channel[index], edge_capture[index]));
    if (estimates_measured > 0)
      $display("FIGURE offset_error_samples %0d", worst_offset_error);
    if (workload_run)
      print_figures();
    finish_bench();
  endfunction

  // A LAST_ESTIMATE read settles the channel's edges whose estimates were due before its record. The count
  // must have gone up by the number of those edges that must give an estimate, and the estimate belongs to
  // the last of them. A core reset clears the count.
  function automatic void check_estimate(input int channel, input int read_edge, input logic [31:0] data);
    int due;
    int last;
    int advance;
    int error;
    logic [15:0] baseline;
    logic [15:0] difference;
    due = 0;
    last = -1;
    baseline = 16'(estimate_count[channel]);
    foreach (reset_record_edge[index])
      if (reset_record_edge[index] > estimate_read_edge[channel] && reset_record_edge[index] < read_edge)
        baseline = 16'd0;
    foreach (edge_due[index])
      if (!edge_settled[index] && edge_channel[index] == channel && edge_due[index] < read_edge) begin
        edge_settled[index] = 1'b1;
        if (edge_eligible[index]) begin
          due++;
          last = index;
        end
      end
    difference = data[31:16] - baseline;
    advance = int'(difference);
    estimate_count[channel] = int'(data[31:16]);
    estimate_read_edge[channel] = read_edge;
    if (advance < due) begin
      fail($sformatf("channel %0d gave no estimate at an edge that must give one: the LAST_ESTIMATE count went from %0d to %0d (read after edge %0d) over %0d such edges, the last one the hop pair captured at edge %0d",
                     channel, baseline, data[31:16], read_edge, due, edge_capture[last]));
      return;
    end
    if (advance > due) begin
      fail($sformatf("channel %0d gave an estimate at an edge that must give none: the LAST_ESTIMATE count went from %0d to %0d (read after edge %0d) over %0d edges that must give one",
                     channel, baseline, data[31:16], read_edge, due));
      return;
    end
    if (last < 0)
      return;
    error = int'($signed(data[15:0])) - edge_offset[last];
    if (error < 0)
      error = -error;
    if (error > worst_offset_error)
      worst_offset_error = error;
    estimates_measured++;
    $display("estimate: channel %0d, hop pair captured at edge %0d, true offset %0d, LAST_ESTIMATE %0d, error %0d",
             channel, edge_capture[last], edge_offset[last], $signed(data[15:0]), error);
  endfunction

  function automatic void print_figures();
    real worst;
    real ratio;
    if (worst_latency < 0)
      fail("no hop strobe was seen, so hop_latency_cycles cannot be measured");
    else
      $display("FIGURE hop_latency_cycles %0d", worst_latency);
    worst = -1.0;
    if (figure_stream.size() < CHANNELS)
      fail($sformatf("packets came from %0d streams, so cycles_per_sample misses a channel", figure_stream.size()));
    foreach (figure_stream[index]) begin
      if (figure_samples[index] == 0) begin
        fail($sformatf("Stream ID %08h sent %0d packets, too few for cycles_per_sample", figure_stream[index],
                       figure_packets[index]));
      end else begin
        ratio = figure_cycles[index] / real'(figure_samples[index]);
        $display("stream %08h: %0d packets, %0.3f cycles per sample", figure_stream[index],
                 figure_packets[index], ratio);
        if (ratio > worst)
          worst = ratio;
      end
    end
    if (worst >= 0.0)
      $display("FIGURE cycles_per_sample %0.3f", worst);
  endfunction

  function automatic void finish_bench();
    run_over = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d checks failed", failures);
    end
  endfunction

  // Register clock domain monitor
  always @(posedge reg_clk) begin
    logic ack_sample;
    logic req_sample;
    logic [31:0] rdata_sample;
    ack_sample = reg_ack;
    req_sample = reg_req;
    rdata_sample = reg_rdata;
    if (reg_rst_n === 1'b0)
      reg_low_edges++;
    if (reg_low_edges >= 2)
      reg_checks_on = 1'b1;
    if (reg_checks_on && !run_over && reg_rst_n === 1'b0 && reg_low_previous && ack_sample !== 1'b0)
      fail($sformatf("reg_ack is %b at %0.1f ns while the register port is in reset", ack_sample, $realtime / 1ns));
    if (reg_checks_on && !run_over && reg_rst_n === 1'b1) begin
      if (ack_sample === 1'b1 && reg_ack_previous === 1'b1 && req_sample === 1'b1 &&
          rdata_sample !== rdata_at_ack)
        fail($sformatf("reg_rdata changed from %08h to %08h at %0.1f ns while reg_ack and reg_req are high",
                       rdata_at_ack, rdata_sample, $realtime / 1ns));
      if (ack_sample === 1'b1 && reg_ack_previous !== 1'b1) begin
        acks_seen++;
        rdata_at_ack = rdata_sample;
        // The acknowledge changed at the previous edge, so judge it by the core reset of that edge
        if (core_held_previous)
          fail($sformatf("reg_ack rose at %0.1f ns while the core is in reset (core_rst_n is %b)", $realtime / 1ns,
                         core_rst_n));
        else if (req_sample !== 1'b1)
          fail($sformatf("reg_ack rose at %0.1f ns with no request", $realtime / 1ns));
        else if (request_from_reset)
          fail($sformatf("reg_ack rose at %0.1f ns for a request that was already high during a register port reset",
                         $realtime / 1ns));
        else if (req_high_edges < 1)
          fail($sformatf("reg_ack rose at %0.1f ns on the first edge of the request", $realtime / 1ns));
      end
      if (ack_sample !== 1'b0 && ack_sample !== 1'b1)
        fail($sformatf("reg_ack is %b", ack_sample));
    end
    req_high_edges = req_sample === 1'b1 ? req_high_edges + 1 : 0;
    // A request counts as made after a register port reset only if reg_req was low at every edge that saw
    // reg_rst_n low since it rose. Any other is the aborted access or one raised during the reset.
    request_from_reset = req_sample === 1'b1 && (reg_rst_n === 1'b0 || request_from_reset);
    reg_low_previous = reg_rst_n === 1'b0;
    reg_ack_previous = ack_sample;
    core_held_previous = core_held;
  end

  // Register master
  // The register port is driven 1 ns after its edge. A non-blocking assignment in an initial block
  // runs as a blocking one in Verilator and would race the design's flops on that edge.
  task automatic settle();
    #(1ns);
  endtask

  // Raises the request just after the current reg_clk edge, so call it on one
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] data, output int outcome);
    int waited;
    master_busy = 1'b1;
    access_abort = 1'b0;
    data = '0;
    outcome = ACKED;
    settle();
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    access_cycles = 0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      access_cycles++;
      if (access_abort) begin
        outcome = ABORTED;
        master_busy = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for the %s of %04h within %0d reg_clk cycles", write ? "write" : "read",
                       address, ACK_TIMEOUT_CYCLES));
        settle();
        reg_req = 1'b0;
        outcome = TIMED_OUT;
        master_busy = 1'b0;
        return;
      end
    end
    data = reg_rdata;
    settle();
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      access_cycles++;
      if (access_abort || reg_ack === 1'b0)
        break;
      waited++;
      if (waited > ACK_TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stays high after the %s of %04h", write ? "write" : "read", address));
        outcome = TIMED_OUT;
        break;
      end
    end
    master_busy = 1'b0;
  endtask

  // Waits for a reg_clk edge in the first or the second half of a core_clk cycle
  task automatic reg_edge_in_core_half(input int second_half);
    do
      @(posedge reg_clk);
    while (($realtime - edge_time >= core_period_ns * 0.5ns) != (second_half == 1));
  endtask

  // The master is reset with the port. It drops reg_req and drives new values on the other three at
  // once, so an access that the core still executes must take the ones held from its request.
  function automatic void master_reset();
    reg_req = 1'b0;
    reg_we = ~reg_we;
    reg_addr = ~reg_addr;
    reg_wdata = ~reg_wdata;
  endfunction

  // Holds reg_rst_n low for the given number of sampling edges, from the current reg_clk edge
  task automatic register_reset(input int low_edges);
    settle();
    reg_rst_n = 1'b0;
    master_reset();
    repeat (low_edges) @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b1;
  endtask

  function automatic bit core_edge_passed(input int record_edge);
    return edge_number > record_edge || (edge_number == record_edge && edge_time < $realtime);
  endfunction

  // Case runs: register records in file order
  task automatic play_register_records();
    logic [127:0] record;
    logic [7:0] kind;
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    int outcome;
    forever begin
      @(posedge reg_clk);
      while (reg_queue.size() > 0 && core_edge_passed(int'(reg_queue[0][119:88])) && !run_over) begin
        record = reg_queue[0];
        kind = record[127:120];
        address = record[79:64];
        mask = record[63:32];
        value = record[31:0];
        if (kind == KIND_REG_READ_STEPPING) begin
          for (int lane = 0; lane < 4; lane++)
            mask[8 * lane +: 8] = {8{record[80 + lane]}};
          value = STEPPING_A1 ? record[63:32] : record[31:0];
        end
        master_busy = 1'b1;
        void'(reg_queue.pop_front());
        if (kind == KIND_REG_RESET) begin
          register_reset(int'(record[87:64]));
          master_busy = 1'b0;
        end else if (kind == KIND_REG_WRITE) begin
          access(1'b1, address, value, data, outcome);
        end else begin
          access(1'b0, address, 32'd0, data, outcome);
          if (outcome == ACKED && (data & mask) !== (value & mask))
            fail($sformatf("read of %04h (record at edge %0d) gave %08h, expected %08h under mask %08h",
                           address, int'(record[119:88]), data, value, mask));
          for (int channel = 0; channel < CHANNELS; channel++)
            if (outcome == ACKED && address == CHANNEL_BASE + 16'(channel * 'h40) + OFFSET_LAST_ESTIMATE)
              check_estimate(channel, int'(record[119:88]), data);
        end
      end
    end
  endtask

  // Register accesses of the reset sequence
  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    int outcome;
    access(1'b1, address, value, data, outcome);
    if (outcome != ACKED)
      fail($sformatf("write of %08h to %04h got no acknowledge", value, address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    access(1'b0, address, 32'd0, data, outcome);
    if (outcome != ACKED)
      fail($sformatf("read of %04h got no acknowledge", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string situation);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", situation, address, data,
                     value, mask));
  endtask

  task automatic read_epoch(input logic [15:0] base, output logic [47:0] epoch);
    logic [31:0] low;
    logic [31:0] high;
    read_register(base + OFFSET_EPOCH_LO, low);
    read_register(base + OFFSET_EPOCH_HI, high);
    epoch = {high[15:0], low};
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_context_sent();
    while (ctx_queue_data.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_core_running();
    while (core_held || core_reset_request > 0)
      @(posedge core_clk);
  endtask

  // Context packet for one channel with hop entries dwell samples apart
  task automatic queue_context_packet(input int channel, input int entries, input longint first_time,
                                      input int dwell, input bit expect_hops);
    logic [31:0] words [$];
    longint hop_time;
    int capture_edge;

    words.push_back({4'b0101, 8'h00, 4'h0, 16'(3 + 4 * entries)});
    words.push_back(CTX_STREAM_ID_BASE + 32'(channel));
    words.push_back(32'(entries));
    for (int entry = 0; entry < entries; entry++) begin
      hop_time = first_time + longint'(entry) * dwell;
      words.push_back($urandom());
      words.push_back(32'(dwell));
      words.push_back({16'($urandom()), 16'(hop_time >> 32)});
      words.push_back(32'(hop_time));
      if (expect_hops) begin
        capture_edge = pair0_edge + int'(hop_time / 2);
        expect_strobe(channel, capture_edge + 2, capture_edge);
        fed_stamps.push_back(48'(hop_time));
        fed_channel.push_back(channel);
      end
    end
    words.push_back(32'd0);
    for (int word = 0; word + 1 < words.size(); word += 2) begin
      ctx_queue_data.push_back({words[word], words[word + 1]});
      ctx_queue_last.push_back(word + 2 == words.size());
      ctx_queue_edge.push_back(0);
    end
  endtask

  // Traffic on every channel: the same even hop times, far enough ahead that every hop lands exactly on time
  task automatic feed_channels(input int entries);
    longint now_epoch;
    longint first_time;
    now_epoch = 2 * (longint'(edge_number) + 1 - longint'(pair0_edge));
    first_time = now_epoch + 800;
    if (feed_next_time > first_time)
      first_time = feed_next_time;
    first_time = first_time & ~longint'(1);
    for (int channel = 0; channel < CHANNELS; channel++)
      queue_context_packet(channel, entries, first_time, 400, 1'b1);
    feed_next_time = first_time + longint'(entries) * 400;
  endtask

  task automatic start_traffic();
    wait_core_running();
    @(posedge reg_clk);
    write_register(ADDR_CONTROL, ALL_ENABLED);
    write_register(ADDR_FE_LATENCY, FE_LATENCY_SCRATCH);
    @(posedge core_clk);
    feed_channels(8);
    ready_mode = 0;
  endtask

  function automatic int dwell_outputs(input longint start_sample, input longint end_sample);
    int count;
    count = 0;
    for (longint output_index = start_sample / 16 - 1; output_index <= end_sample / 16; output_index++)
      if (output_index >= 0 && 16 * output_index + 15 >= start_sample && 16 * output_index + 15 < end_sample)
        count++;
    return count > 256 ? 256 : count;
  endfunction

  function automatic void check_sequence_packet(input logic [31:0] stream, input logic [63:0] stamp,
                                                input int samples, input int size);
    int entry;
    int previous;
    int channel;
    int expected_samples;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    entry = -1;
    previous = -1;
    channel = int'(stream - PKT_STREAM_ID_BASE);
    if (stream < PKT_STREAM_ID_BASE || channel >= CHANNELS)
      fail($sformatf("packet ending at edge %0d has Stream ID %08h, which no channel has", edge_number, stream));
    foreach (fed_stamps[index])
      if ({16'd0, fed_stamps[index]} == stamp && fed_channel[index] == channel)
        entry = index;
    for (int index = 0; index < entry; index++)
      if (fed_channel[index] == channel)
        previous = index;
    if (entry >= 0 && previous < 0) begin
      fail($sformatf("packet ending at edge %0d is for the first hop after enable (timestamp %0d), but the channel was inactive before it",
                     edge_number, stamp));
      return;
    end
    if (entry < 0) begin
      fail($sformatf("packet ending at edge %0d has timestamp %016h, which is no hop time fed since the last core reset",
                     edge_number, stamp));
      return;
    end
    expected_samples = dwell_outputs(64'(fed_stamps[previous]), 64'(fed_stamps[entry]));
    if (samples != expected_samples)
      fail($sformatf("packet for the hop at %0d holds %0d samples, expected %0d", fed_stamps[entry], samples,
                     expected_samples));
    for (int word = 4; word < size && word < rx_words.size(); word++) begin
      in_phase = rx_words[word][31:16];
      quadrature = rx_words[word][15:0];
      if ($signed(in_phase) > 128 || $signed(in_phase) < -128 || $signed(quadrature) > 128 ||
          $signed(quadrature) < -128) begin
        fail($sformatf("packet for the hop at %0d has sample %08h, too large for inputs of magnitude 4 or less",
                       fed_stamps[entry], rx_words[word]));
        break;
      end
    end
    sequence_packets_checked++;
  endfunction

  // Counts TRIM_STEP jumps in an epoch difference. The rest must be plain counting.
  function automatic int trim_count(input logic [47:0] first_epoch, input logic [47:0] second_epoch,
                                    input int cycles, input string situation);
    logic [47:0] difference;
    longint rest;
    longint bound;
    int count;
    difference = second_epoch - first_epoch;
    count = int'(difference / 48'(TRIM_STEP));
    rest = longint'(64'(difference - 48'(count) * 48'(TRIM_STEP)));
    bound = 2 * longint'(cycles) + 16;
    if (rest > bound)
      fail($sformatf("%s: epoch moved by %0d besides %0d trims in %0d cycles", situation, rest, count,
                     bound / 2));
    return count;
  endfunction

  // Reset sequence
  task automatic run_reset_sequence();
    logic [31:0] data;
    logic [47:0] epoch_before;
    logic [47:0] epoch_after;
    logic [47:0] other_epochs [CHANNELS];
    int edge_before;
    string verdict;
    int outcome;
    int drops_before;
    int normal_cycles;
    int trims;
    int accepted_before;
    int strobes_before;
    int packets_before;
    int traffic_beats;
    int half;

    wait_core_running();
    @(posedge reg_clk);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "after the first reset");
    expect_register(ADDR_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "after the first reset");
    read_register(ADDR_CONFIG, data);
    if (int'(data[3:0]) != CHANNELS)
      fail($sformatf("CONFIG gives %0d channels, the bench is built for %0d", data[3:0], CHANNELS));
    list_size = int'(data[15:8]);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_register(CHANNEL_BASE + 16'(channel * 'h40) + OFFSET_LIST_STATUS, 32'h0000_FFFF,
                      {16'd0, 8'(list_size), 8'd0}, "after the first reset");

    // Length of an undisturbed access
    access(1'b0, ADDR_ID, 32'd0, data, outcome);
    normal_cycles = access_cycles;
    $display("resets: an undisturbed read takes %0d reg_clk cycles", normal_cycles);

    // First hop after the power-up reset
    // That reset had the minimum length, so whatever the parser held at power-up must have been
    // cleared by the reset itself and no stale row may reach the hop table after it.
    @(posedge reg_clk);
    write_register(ADDR_CONTROL, ALL_ENABLED);
    @(posedge core_clk);
    feed_channels(1);
    edge_before = edge_number;
    wait (strobes_seen >= 1 || edge_number > edge_before + 4000);
    if (strobes_seen < 1)
      fail("no hop strobe from the first context packet after the power-up reset");
    phase_count++;

    // Core reset alone in mid-traffic
    strobes_before = strobes_seen;
    start_traffic();
    edge_before = edge_number;
    wait (strobes_seen >= strobes_before + 3 || edge_number > edge_before + 6000);
    if (strobes_seen < strobes_before + 3)
      fail($sformatf("only %0d hop strobes came from the first traffic", strobes_seen - strobes_before));
    @(posedge core_clk);
    ready_mode = 1;
    wait (pkt_valid === 1'b1 || edge_number > edge_before + 8000);
    if (pkt_valid !== 1'b1)
      fail("no data packet is waiting before the core reset");
    @(posedge core_clk);
    traffic_beats = ctx_beats_accepted;
    queue_context_packet(0, 8, 2 * (longint'(edge_number) - longint'(pair0_edge)) + 100000, 400, 1'b0);
    wait (ctx_beats_accepted >= traffic_beats + 3);
    core_reset_request = 4;
    wait (core_held);
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    @(posedge reg_clk);
    expect_register(ADDR_FE_LATENCY, 32'hFFFF_FFFF, FE_LATENCY_RESET, "first access after a core reset");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "after a core reset");
    expect_register(ADDR_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "after a core reset");
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, 32'd0, "after a core reset");
    expect_register(ADDR_CTX_ACCEPT_COUNT, 32'hFFFF_FFFF, 32'd0, "after a core reset");
    wait_context_sent();
    wait_core_edges(40);
    @(posedge reg_clk);
    expect_register(ADDR_CTX_DROP_COUNT, 32'hFFFF_FFFF, 32'd1,
                    "context packet cut by a core reset, rest sent after it");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_register(CHANNEL_BASE + 16'(channel * 'h40) + OFFSET_LIST_STATUS, 32'h0000_FFFF,
                      {16'd0, 8'(list_size), 8'd0}, "hop list after a core reset in mid-packet");
      read_register(CHANNEL_BASE + 16'(channel * 'h40) + OFFSET_EPOCH_LO, data);
      if (data > 32'(2 * (edge_number - pair0_edge) + 16))
        fail($sformatf("channel %0d EPOCH_LO is %0d %0d cycles after a core reset", channel, data,
                       edge_number - pair0_edge));
    end
    phase_count++;

    // Register port reset alone in mid-traffic, then an access in the first cycle after it
    start_traffic();
    strobes_before = strobes_seen;
    wait (strobes_seen >= strobes_before + 2 || edge_number > pair0_edge + 12000);
    @(posedge reg_clk);
    read_register(ADDR_CTX_ACCEPT_COUNT, data);
    accepted_before = int'(data);
    read_epoch(CHANNEL_BASE, epoch_before);
    for (int channel = 1; channel < CHANNELS; channel++)
      read_epoch(CHANNEL_BASE + 16'(channel * 'h40), other_epochs[channel]);
    @(posedge core_clk);
    feed_channels(8);
    packets_before = packets_received;
    @(posedge reg_clk);
    register_reset(4);
    @(posedge reg_clk);
    expect_register(ADDR_FE_LATENCY, 32'hFFFF_FFFF, stored_latency(FE_LATENCY_SCRATCH),
                    "first access after a register port reset");
    expect_register(ADDR_CONTROL, 32'hFFFF_FFFF, ALL_ENABLED, "after a register port reset");
    read_epoch(CHANNEL_BASE, epoch_after);
    if (epoch_after <= epoch_before)
      fail($sformatf("channel 0 epoch went from %0d to %0d over a register port reset", epoch_before,
                     epoch_after));
    for (int channel = 1; channel < CHANNELS; channel++) begin
      read_epoch(CHANNEL_BASE + 16'(channel * 'h40), epoch_after);
      if (epoch_after <= other_epochs[channel])
        fail($sformatf("channel %0d epoch went from %0d to %0d over a register port reset", channel,
                       other_epochs[channel], epoch_after));
    end
    wait_context_sent();
    wait_core_edges(40);
    @(posedge reg_clk);
    read_register(ADDR_CTX_ACCEPT_COUNT, data);
    if (int'(data) != accepted_before + CHANNELS)
      fail($sformatf("CTX_ACCEPT_COUNT went from %0d to %0d over a register port reset and %0d packets",
                     accepted_before, data, CHANNELS));
    wait (packets_received >= packets_before + 2 || edge_number > pair0_edge + 30000);
    if (packets_received < packets_before + 2)
      fail("data packets stopped after a register port reset");
    phase_count++;

    // Both resets together in mid-traffic and mid-access
    @(posedge reg_clk);
    fork
      access(1'b1, ADDR_FE_LATENCY, 32'h33, data, outcome);
      begin
        @(posedge reg_clk);
        #(10ns);
        core_reset_request = 4;
        reg_rst_n = 1'b0;
        master_reset();
        access_abort = 1'b1;
        repeat (4) @(posedge reg_clk);
        settle();
        reg_rst_n = 1'b1;
      end
    join
    if (outcome == ACKED)
      fail("write acknowledged although both resets came in its second reg_clk cycle");
    @(posedge reg_clk);
    wait_core_running();
    access(1'b0, ADDR_ID, 32'd0, data, outcome);
    if (outcome != ACKED || data !== ID_VALUE)
      fail($sformatf("first read of ID after both resets: outcome %0d, data %08h", outcome, data));
    expect_register(ADDR_FE_LATENCY, 32'hFFFF_FFFF, FE_LATENCY_RESET, "write cut by both resets");
    expect_register(ADDR_CTX_DROP_COUNT, 32'hFFFF_FFFF, 32'd0, "after both resets");
    phase_count++;

    // Register port reset in each reg_clk cycle of a trim write, early and late in the cycle, with the
    // write started in either half of a core_clk cycle
    for (int cycle = 0; cycle <= normal_cycles + 1; cycle++) begin
      for (int variant = 0; variant < 4; variant++) begin
        half = variant % 2;
        @(posedge reg_clk);
        edge_before = edge_number;
        read_epoch(CHANNEL_BASE, epoch_before);
        reg_edge_in_core_half(variant / 2);
        cut_access(1'b1, CHANNEL_BASE + OFFSET_EPOCH_TRIM, TRIM_STEP, cycle, half == 1 ? 17ns : 5ns, outcome);
        read_epoch(CHANNEL_BASE, epoch_after);
        trims = trim_count(epoch_before, epoch_after, edge_number - edge_before,
                           $sformatf("trim write cut in cycle %0d", cycle));
        if (outcome == ACKED && trims != 1)
          fail($sformatf("trim write acknowledged before a register port reset in cycle %0d applied %0d times",
                         cycle, trims));
        else if (trims > 1)
          fail($sformatf("trim write cut by a register port reset in cycle %0d applied %0d times", cycle, trims));
        verdict = outcome == ACKED ? "acknowledged" : "aborted";
        $display("resets: register port reset %0d ns into cycle %0d of a trim write started in core_clk half %0d: %s, applied %0d times",
                 half == 1 ? 17 : 5, cycle, variant / 2, verdict, trims);
      end
    end
    phase_count++;

    // Register port reset in mid-handshake, with the next request raised in each reg_clk cycle of the reset
    for (int stage = 0; stage < 2; stage++)
      for (int cycle = 0; cycle < MIN_RESET_EDGES; cycle++)
        early_request(stage, cycle, 3 * normal_cycles);
    phase_count++;

    // Register port reset in each reg_clk cycle of a counter clear
    for (int cycle = 0; cycle <= normal_cycles + 1; cycle++) begin
      @(posedge core_clk);
      ctx_queue_data.push_back(64'hFFFF_FFFF_0000_0000);
      ctx_queue_last.push_back(1'b1);
      ctx_queue_edge.push_back(0);
      wait_context_sent();
      wait_core_edges(40);
      @(posedge reg_clk);
      read_register(ADDR_CTX_DROP_COUNT, data);
      drops_before = int'(data);
      if (drops_before == 0)
        fail("CTX_DROP_COUNT did not count a malformed packet");
      cut_access(1'b1, ADDR_CTX_DROP_COUNT, 32'd0, cycle, 11ns, outcome);
      read_register(ADDR_CTX_DROP_COUNT, data);
      if (outcome == ACKED && data != 0)
        fail($sformatf("counter clear acknowledged before a register port reset in cycle %0d left %0d", cycle,
                       data));
      else if (data != 0 && int'(data) != drops_before)
        fail($sformatf("counter clear cut in cycle %0d left %0d, expected 0 or %0d", cycle, data, drops_before));
      verdict = outcome == ACKED ? "acknowledged" : "aborted";
      $display("resets: register port reset in cycle %0d of a counter clear: %s, count %0d of %0d", cycle,
               verdict, data, drops_before);
    end
    phase_count++;

    // Core reset in each core_clk cycle of a register write
    for (int cycle = 0; cycle <= int'(real'(normal_cycles) * 25.0 / core_period_ns) + 2; cycle++) begin
      @(posedge reg_clk);
      core_cut_write(ADDR_FE_LATENCY, 32'h80 + 32'(cycle), cycle, outcome);
      read_register(ADDR_FE_LATENCY, data);
      if (data != stored_latency(32'h80 + 32'(cycle)) && data != FE_LATENCY_RESET)
        fail($sformatf("FE_LATENCY write of %0d cut by a core reset in cycle %0d reads %0d, expected %0d or %0d",
                       32'h80 + 32'(cycle), cycle, data, stored_latency(32'h80 + 32'(cycle)), FE_LATENCY_RESET));
      verdict = data == FE_LATENCY_RESET ? "cleared by the reset" : "done after the reset";
      $display("resets: core reset in cycle %0d of a FE_LATENCY write: %s", cycle, verdict);
      @(posedge reg_clk);
      core_cut_write(CHANNEL_BASE + OFFSET_EPOCH_TRIM, TRIM_STEP, cycle, outcome);
      read_epoch(CHANNEL_BASE, epoch_after);
      trims = trim_count(48'd0, epoch_after, edge_number - pair0_edge,
                         $sformatf("trim write cut by a core reset in cycle %0d", cycle));
      if (trims > 1)
        fail($sformatf("trim write cut by a core reset in cycle %0d applied %0d times", cycle, trims));
    end
    phase_count++;

    if (held_read_run) begin
      held_read_core_reset();
      phase_count++;
    end

    // Final access
    @(posedge reg_clk);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "end of the reset sequence");
    if (sequence_packets_checked < 4)
      fail($sformatf("only %0d data packets were checked in the traffic", sequence_packets_checked));
    $display("resets: %0d phases, %0d core resets, %0d hop strobes, %0d packets, %0d context beats, %0d acknowledges",
             phase_count, core_resets_applied, strobes_seen, packets_received, ctx_beats_accepted, acks_seen);
    finish_bench();
  endtask

  // A read of ID whose master keeps reg_req high through a core reset of minimum length. reg_ack and
  // reg_rdata must hold until reg_req drops, and the monitor checks reg_rdata at every edge.
  task automatic held_read_core_reset();
    int waited;
    @(posedge reg_clk);
    master_busy = 1'b1;
    settle();
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the held read of ID");
    else if (reg_rdata !== ID_VALUE)
      fail($sformatf("held read of ID gave %08h", reg_rdata));

    repeat (3) @(posedge reg_clk);
    @(posedge core_clk);
    core_reset_request = MIN_RESET_EDGES;
    wait (core_held);
    wait (core_rst_n === 1'b0);
    wait (core_rst_n === 1'b1);
    repeat (8) @(posedge reg_clk);
    if (reg_ack !== 1'b1)
      fail("reg_ack fell during a core reset while reg_req was held");
    if (reg_rdata !== ID_VALUE)
      fail($sformatf("reg_rdata is %08h after a core reset while reg_req was held, expected %08h", reg_rdata,
                     ID_VALUE));
    $display("resets: read of ID held through a core reset: reg_ack %b, reg_rdata %08h", reg_ack, reg_rdata);

    settle();
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after the held read");
    master_busy = 1'b0;
    wait_core_running();
  endtask

  // A read of ID cut by a register port reset, two cycles after its request (stage 0) or once reg_ack has
  // risen (stage 1). The master raises its next read while the reset is still low, the given number of
  // reg_clk edges into it, and holds it. The port must not acknowledge that request, which the monitor
  // checks, and takes the same read once the master has dropped reg_req and raised it again.
  task automatic early_request(input int stage, input int cycle, input int hold_cycles);
    int acks_before;
    int waited;
    string cut;
    cut = stage == 0 ? "in a request" : "at an acknowledge";
    @(posedge reg_clk);
    master_busy = 1'b1;
    settle();
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    waited = 0;
    if (stage == 0)
      repeat (2) @(posedge reg_clk);
    else
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited <= ACK_TIMEOUT_CYCLES);
    if (stage == 1 && reg_ack !== 1'b1)
      fail("no reg_ack for the read of ID before its register port reset");
    settle();
    reg_rst_n = 1'b0;
    master_reset();
    acks_before = acks_seen;
    repeat (cycle) @(posedge reg_clk);
    settle();
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    repeat (MIN_RESET_EDGES - cycle) @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b1;
    repeat (hold_cycles) @(posedge reg_clk);
    $display("resets: register port reset %s, next read raised %0d reg_clk edges into the reset and held %0d cycles: %0d acknowledges",
             cut, cycle, hold_cycles, acks_seen - acks_before);
    settle();
    reg_req = 1'b0;
    repeat (4) @(posedge reg_clk);
    master_busy = 1'b0;
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read made again after a request raised during a register port reset");
  endtask

  // Register access cut by a register port reset, asserted the given time after a reg_clk edge of the access
  task automatic cut_access(input logic write, input logic [15:0] address, input logic [31:0] value,
                            input int cycle, input realtime offset, output int outcome);
    logic [31:0] data;
    int result;
    fork
      access(write, address, value, data, result);
      begin
        repeat (cycle) @(posedge reg_clk);
        #(offset);
        reg_rst_n = 1'b0;
        master_reset();
        if (master_busy)
          access_abort = 1'b1;
        repeat (4) @(posedge reg_clk);
        settle();
        reg_rst_n = 1'b1;
      end
    join
    outcome = result;
    @(posedge reg_clk);
  endtask

  // Register write with a core reset of minimum length starting the given core cycles after its request
  task automatic core_cut_write(input logic [15:0] address, input logic [31:0] value, input int cycle,
                                output int outcome);
    logic [31:0] data;
    int result;
    fork
      access(1'b1, address, value, data, result);
      begin
        #(real'(cycle) * core_period_ns * 1ns);
        core_reset_request = 4;
      end
    join
    outcome = result;
    if (result != ACKED)
      fail($sformatf("write of %04h cut by a core reset in cycle %0d got no acknowledge", address, cycle));
    wait_core_running();
    @(posedge reg_clk);
  endtask

  // Watchdog
  initial begin
    #(1ns);
    if (resets_run)
      #(5ms);
    else
      #(real'(end_edge + 20000) * core_period_ns * 1ns);
    fail("watchdog: the run did not finish in time");
    finish_bench();
  end

  // Start-up. Both simulators can start from a random state: Verilator with +verilator+rand+reset+2
  // on the run's plusargs, the project's simulator with its own option (see tools/). Every check
  // waits for the resets to act.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    resets_run = test_name == "resets";
    held_read_run = resets_run && $test$plusargs("held_read");
    late_latency_run = !resets_run && test_name != "late_latency" && $test$plusargs("late_latency");
    workload_run = test_name == "workload";
    if (resets_run)
      core_reset_left = MIN_RESET_EDGES;
    $display("test %s, core_clk period %0.4f ns", test_name, core_period_ns);
    if (test_name == "") begin
      fail("no +test= given");
      finish_bench();
    end
    if (!resets_run) begin
      if (!load_case(test_name, 0))
        finish_bench();
      if (late_latency_run && !load_case("late_latency", end_edge + 1))
        finish_bench();
      fe_sample = sample_mem[0][23:0];
      while (ready_edge.size() > 0 && ready_edge[0] <= 0) begin
        pkt_ready = ready_level[0];
        void'(ready_edge.pop_front());
        void'(ready_level.pop_front());
      end
    end

    // Both resets low from the start, the core reset for 8 edges in a case run and for its minimum
    // of 4 in the reset sequence. The register port reset stays low for its minimum of 4 reg_clk
    // edges, which is longer.
    repeat (4) @(posedge reg_clk);
    while (edge_number < 7)
      @(posedge reg_clk);
    settle();
    reg_rst_n = 1'b1;
    @(posedge reg_clk);

    if (resets_run)
      run_reset_sequence();
    else
      play_register_records();
  end

endmodule
