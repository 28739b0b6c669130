// Control outputs of the netlist stay known from reset on, in four states
`timescale 1ns/1ps
`ifndef DUT_TOP
`define DUT_TOP yapok_fht
`define DUT_CHANNELS 1
`endif
module xcheck_tb;

  localparam realtime CORE_HALF = 3.5714ns;
  localparam realtime REG_HALF = 12.5ns;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 600;
  localparam int ACK_TIMEOUT_CYCLES = 200;
  localparam int CONTROLS = 7;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [23:0] fe_sample = 24'h0;
  logic reg_req = 1'b0;

  wire [`DUT_CHANNELS-1:0] fe_hop_strobe;
  wire [2:0] fe_gain_step;
  wire ctx_ready;
  wire [63:0] pkt_data;
  wire pkt_valid;
  wire pkt_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  // Functional mode, streams idle, packets always taken
  `DUT_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_sample     (fe_sample),
    .fe_hop_strobe (fe_hop_strobe),
    .fe_gain_step  (fe_gain_step),
    .ctx_data      (64'h0),
    .ctx_valid     (1'b0),
    .ctx_last      (1'b0),
    .ctx_ready     (ctx_ready),
    .pkt_data      (pkt_data),
    .pkt_valid     (pkt_valid),
    .pkt_last      (pkt_last),
    .pkt_ready     (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (16'h0000),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // Clocks, started once the resets are low
  initial begin
    wait (clocks_on);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #3.1ns;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  always @(negedge core_clk)
    fe_sample <= 24'($urandom);

  // Checks
  string names [CONTROLS] = '{"fe_hop_strobe", "fe_gain_step", "ctx_ready", "pkt_valid",
                              "pkt_last", "reg_ack", "scan_out"};
  int unknown [CONTROLS];
  string phase = "reset, clocks stopped";

  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {$isunknown(scan_out), $isunknown(reg_ack), $isunknown(pkt_last), $isunknown(pkt_valid),
            $isunknown(ctx_ready), $isunknown(fe_gain_step), $isunknown(fe_hop_strobe)};
  endfunction

  task automatic look();
    logic [CONTROLS-1:0] found = unknown_controls();
    for (int index = 0; index < CONTROLS; index++) begin
      if (found[index]) begin
        if (unknown[index] == 0)
          $display("%s is unknown at %0.1f ns (%s)", names[index], $realtime, phase);
        unknown[index]++;
      end
    end
  endtask

  always @(posedge core_clk) look();
  always @(posedge reg_clk) look();

  initial begin
    int waited;

    // The resets act asynchronously, so the outputs must be known before any edge.
    #2ns;
    look();

    clocks_on = 1'b1;
    phase = "reset, clocks running";
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    phase = "after reset";

    // One register read, then idle traffic
    repeat (20) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (waited == ACK_TIMEOUT_CYCLES) begin
      $display("XCHECK FAIL reg_ack did not rise within %0d reg_clk cycles of a read", ACK_TIMEOUT_CYCLES);
      $error("no acknowledge");
    end
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    #1ns;

    foreach (names[index]) begin
      if (unknown[index] > 0) begin
        $display("XCHECK FAIL %s was unknown at %0d clock edges", names[index], unknown[index]);
        $error("unknown control output");
      end
    end
    if (unknown.sum() == 0)
      $display("XCHECK PASS %0d control outputs known from reset over %0d core_clk cycles", CONTROLS,
               RESET_CORE_CYCLES + RUN_CORE_CYCLES);
    $finish;
  end

endmodule
