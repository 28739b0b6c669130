// Unit bench of gain_tracker: each change lands at the point of the FE_LATENCY value it was queued with
`timescale 1ns/1ps
module gain_tracker_latency_tb;

  localparam int RANDOM_CYCLES = 200000;
  localparam int MOST_CHANGES = 1 << 16;
  localparam int LATENCY_LIMIT_ONE = 59;
  localparam int LATENCY_LIMIT_TWO = 27;
  localparam int HOP_SPACING = 8;
  localparam int LOWERED_BY = 15;
  localparam int DIRECTED_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(5ns) clk = ~clk;

  // Design under test
  logic       gain_change = 1'b0;
  logic [2:0] gain_step = '0;
  logic [7:0] fe_latency = 8'd16;
  logic [2:0] gain_lane0;
  logic [2:0] gain_lane1;

  gain_tracker dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gain_change (gain_change),
    .gain_step   (gain_step),
    .fe_latency  (fe_latency),
    .gain_lane0  (gain_lane0),
    .gain_lane1  (gain_lane1)
  );

  // Expected lanes
  // A change queued in cycle c with FE_LATENCY L is due to leave the queue in
  // cycle c + floor(L / 2) + 1. It leaves then, or in the cycle after the
  // change ahead of it left, whichever is later. Lane 1 shows it from the
  // cycle after, and lane 0 from the same cycle for an even L or one cycle
  // later for an odd L. A later change that lands on the same cycle wins.
  int         cycle = 0;
  int         changes = 0;
  int         pushed_cycle [MOST_CHANGES];
  int         pushed_latency [MOST_CHANGES];
  int         lane1_from [MOST_CHANGES];
  int         lane0_from [MOST_CHANGES];
  logic [2:0] pushed_step [MOST_CHANGES];
  logic [2:0] newest = '0;
  int         last_pop = -1;
  int         last_hop [2] = '{-HOP_SPACING, -HOP_SPACING};
  int         failures = 0;
  int         late_writes = 0;
  int         overdue_changes = 0;

  function automatic logic [2:0] lane_expected(input bit lane_one);
    logic [2:0] step = '0;
    for (int index = changes - 1; index >= 0; index--) begin
      if ((lane_one ? lane1_from[index] : lane0_from[index]) <= cycle) begin
        return pushed_step[index];
      end
    end
    return step;
  endfunction

  function automatic string change_text();
    if (changes == 0)
      return "no change queued yet";
    return $sformatf("last change %0d queued in cycle %0d with FE_LATENCY %0d, now %0d", pushed_step[changes - 1],
                     pushed_cycle[changes - 1], pushed_latency[changes - 1], fe_latency);
  endfunction

  // Outputs are read 1 ns after each edge, and the inputs of the new cycle
  // are driven 1 ns later
  always @(posedge clk) begin
    #(1ns);
    if (rst_n) begin
      cycle++;
      if (gain_lane1 !== lane_expected(1'b1)) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL cycle %0d: gain_lane1 is %0d, expected %0d (%s)", cycle, gain_lane1,
                   lane_expected(1'b1), change_text());
      end
      if (gain_lane0 !== lane_expected(1'b0)) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL cycle %0d: gain_lane0 is %0d, expected %0d (%s)", cycle, gain_lane0,
                   lane_expected(1'b0), change_text());
      end
    end
  end

  // A hop strobe of a channel in the current cycle
  task automatic hop(input int channel, input logic [2:0] step);
    int pop;
    if (cycle - last_hop[channel] < HOP_SPACING)
      return;
    gain_change = 1'b1;
    gain_step = step;
    last_hop[channel] = cycle;
    if (step != newest) begin
      pop = cycle + int'(fe_latency[7:1]) + 1;
      if (pop <= last_pop) begin
        overdue_changes++;
        pop = last_pop + 1;
      end
      pushed_cycle[changes] = cycle;
      pushed_latency[changes] = fe_latency;
      pushed_step[changes] = step;
      lane1_from[changes] = pop + 1;
      lane0_from[changes] = pop + 1 + int'(fe_latency[0]);
      changes++;
      last_pop = pop;
    end
    newest = step;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #(2ns);
    gain_change = 1'b0;
  endtask

  // A change queued with one FE_LATENCY, and a write of another some cycles
  // later, at the latest in the cycle in which the change leaves
  task automatic change_then_write(input logic [2:0] step, input logic [7:0] queued, input logic [7:0] written,
                                   input int delay);
    fe_latency = queued;
    hop(0, step);
    repeat (delay) next_cycle();
    fe_latency = written;
    repeat (40) next_cycle();
  endtask

  // A change at FE_LATENCY first, then followers at the lowered value,
  // spacing cycles apart on the channels in turn. With lowered at least
  // LOWERED_BY below first, a follower falls due at or before the change
  // ahead of it, or a cycle or two after.
  task automatic lowered_changes(input int channels, input int spacing, input int followers,
                                 input logic [7:0] first, input logic [7:0] lowered);
    fe_latency = first;
    hop(0, 3'(newest + 1));
    for (int follower = 1; follower <= followers; follower++) begin
      repeat (spacing) next_cycle();
      fe_latency = lowered;
      hop(follower % channels, 3'(newest + follower % 3 + 1));
    end
    repeat (40) next_cycle();
  endtask

  task automatic random_run(input int channels, input int latency_limit);
    for (int count = 0; count < RANDOM_CYCLES / 2 && changes < MOST_CHANGES - 1; count++) begin
      if ($urandom_range(0, 15) == 0) begin
        fe_latency = 8'($urandom_range(0, latency_limit));
        if (cycle <= last_pop)
          late_writes++;
      end
      if ($urandom_range(0, 9) == 0) begin
        hop($urandom_range(0, channels - 1), 3'($urandom_range(0, 7)));
      end
      next_cycle();
    end
    repeat (40) next_cycle();
  endtask

  // Watchdog
  initial begin
    #(real'(RANDOM_CYCLES + DIRECTED_CYCLES) * 10ns);
    $fatal(1, "BENCH FAIL watchdog: the run did not finish in time");
  end

  initial begin
    repeat (4) @(posedge clk);
    #(2ns);
    rst_n = 1'b1;
    repeat (10) next_cycle();

    // Writes of the other parity in each cycle from the push to the pop
    for (int delay = 1; delay <= 9; delay++) begin
      change_then_write(3'(delay % 7 + 1), 8'd16, 8'd17, delay);
      change_then_write(3'(delay % 7), 8'd17, 8'd16, delay);
    end
    change_then_write(3'd5, 8'd59, 8'd2, 20);
    change_then_write(3'd2, 8'd0, 8'd59, 1);
    change_then_write(3'd6, 8'd1, 8'd0, 1);

    // Changes due at or before the one ahead, one channel
    for (int first = LATENCY_LIMIT_ONE - 1; first <= LATENCY_LIMIT_ONE; first++) begin
      for (int lowered = 0; lowered <= first - LOWERED_BY; lowered++) begin
        lowered_changes(1, HOP_SPACING, 1, 8'(first), 8'(lowered));
        lowered_changes(1, HOP_SPACING, 3, 8'(first), 8'(lowered));
      end
    end

    // Changes due at or before the one ahead, two channels
    for (int first = LATENCY_LIMIT_TWO - 1; first <= LATENCY_LIMIT_TWO; first++) begin
      for (int lowered = 0; lowered <= first - LOWERED_BY; lowered++) begin
        lowered_changes(2, HOP_SPACING, 1, 8'(first), 8'(lowered));
        lowered_changes(2, 1, 1, 8'(first), 8'(lowered));
        lowered_changes(2, HOP_SPACING / 2, 3, 8'(first), 8'(lowered));
      end
    end

    // Random strobes and FE_LATENCY writes, within the rules for one channel
    // and then for two
    random_run(1, LATENCY_LIMIT_ONE);
    random_run(2, LATENCY_LIMIT_TWO);

    if (failures == 0) begin
      $display("BENCH PASS %0d cycles, %0d changes, %0d of them due at or before the one ahead, %0d FE_LATENCY writes while a change waited",
               cycle, changes, overdue_changes, late_writes);
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d checks failed", failures);
    end
  end

endmodule
