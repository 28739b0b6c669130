// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
`ifndef DUT_TOP
`define DUT_TOP yapok_fht
`define DUT_CHANNELS 1
`endif
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int REG_CHAIN = 7;
  localparam realtime HALF_PERIOD = 20ns;
  localparam int EXTRA_BITS = 16;
  localparam int REPORT_LIMIT = 4;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode, resets inactive, the tester's 25 MHz on both clocks
  `DUT_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fe_sample  (24'h0),
    .ctx_data   (64'h0),
    .ctx_valid  (1'b0),
    .ctx_last   (1'b0),
    .pkt_ready  (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int longest;
  int total;
  int failures;

  // Pattern bits from one xorshift generator a chain, replayed at the output
  function automatic logic [31:0] step(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // One pass shifts every moving chain by its length and more, and checks
  // that the chains on a stopped clock hold their output.
  task automatic shift_pass(string name, logic core_on, logic reg_on, logic [CHAINS-1:0] moving, int seed);
    logic [31:0] state_in [CHAINS];
    logic [31:0] state_out [CHAINS];
    int mismatches [CHAINS];
    logic [CHAINS-1:0] held = scan_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state_in[chain] = 32'h9E37_79B9 ^ (32'(seed) << 8) ^ (32'(chain) * 32'h0101_0101);
      state_out[chain] = state_in[chain];
    end

    for (int cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state_in[chain] = step(state_in[chain]);
        scan_in[chain] = state_in[chain][0];
      end
      #(HALF_PERIOD);
      core_clk = core_on;
      reg_clk = reg_on;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      reg_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!moving[chain]) begin
          if (scan_out[chain] !== held[chain]) begin
            if (mismatches[chain] < REPORT_LIMIT)
              $display("%s: chain %0d moved after %0d shifts", name, chain, cycle + 1);
            mismatches[chain]++;
          end
          continue;
        end
        if (cycle < length[chain] - 1 || cycle >= length[chain] + longest + EXTRA_BITS - 1)
          continue;
        state_out[chain] = step(state_out[chain]);
        if (scan_out[chain] !== state_out[chain][0]) begin
          if (mismatches[chain] < REPORT_LIMIT)
            $display("%s: chain %0d bit %0d came out as %b, expected %b, after %0d shifts",
                     name, chain, cycle - length[chain] + 1, scan_out[chain], state_out[chain][0], cycle + 1);
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        continue;
      if (moving[chain])
        $display("SCAN FAIL %s: chain %0d of %0d flops gave %0d of %0d bits wrong at scan_out[%0d]",
                 name, chain, length[chain], mismatches[chain], longest + EXTRA_BITS, chain);
      else
        $display("SCAN FAIL %s: chain %0d moved on a clock that is not its own", name, chain);
      $error("scan shift mismatch");
      failures++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $error("chain length missing");
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      total += length[chain];
    end

    // Both clocks together, as the tester shifts, then each clock alone
    shift_pass("both clocks", 1'b1, 1'b1, '1, 1);
    shift_pass("core_clk alone", 1'b1, 1'b0, ~(CHAINS'(1) << REG_CHAIN), 2);
    shift_pass("reg_clk alone", 1'b0, 1'b1, CHAINS'(1) << REG_CHAIN, 3);

    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d flops, %0d bits through each chain in each of 3 passes",
               CHAINS, total, longest + EXTRA_BITS);
    $finish;
  end

endmodule
