// Pre-trigger capture of one channel. Output samples are written circularly
// into the active bank of a ping-pong pair, which counts its valid samples up
// to 256. At a hop edge the active bank is offered to the framer and the other
// bank takes over, unless the framer still holds it, in which case the capture
// is dropped and counted. The capture registers hold their values until the
// next capture, which the framer relies on while it drains the bank.
module pretrigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // channel
  input  logic        out_valid,
  input  logic [31:0] out_sample,
  input  logic        edge_valid,
  input  logic [47:0] edge_epoch,
  input  logic        edge_active,

  // captures offered to the framer
  output logic        capture_valid,
  output logic        capture_bank,
  output logic [8:0]  capture_count,
  output logic [7:0]  capture_start,
  output logic [47:0] capture_epoch,
  input  logic [1:0]  bank_busy,

  // framer reads, data two cycles after read_enable
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  output logic        overrun_count_pulse
);

  logic        active_bank;
  logic [7:0]  write_pointer;
  logic [8:0]  valid_count;

  logic [7:0]  pointer_after_write;
  logic [8:0]  count_after_write;
  logic        has_samples;
  logic        other_busy;
  logic        swap;
  logic        drop;

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_clk;
  logic [7:0]  bank_address [2];
  logic [31:0] bank_rdata [2];
  logic [31:0] bank_data_q [2];
  logic        read_bank_d1;
  logic        read_bank_d2;

  // An edge ends the capture whatever the channel's new state, and no
  // output follows a deactivating edge, so edge_active is not needed here.
  logic unused_edge_active;
  assign unused_edge_active = edge_active;

  // Write and count
  always_comb begin
    pointer_after_write = write_pointer;
    count_after_write = valid_count;
    if (out_valid) begin
      pointer_after_write = write_pointer + 8'd1;
      if (valid_count != 9'd256) begin
        count_after_write = valid_count + 9'd1;
      end
    end
  end

  // A sample in the same cycle as the edge belongs to the ending capture.
  // The bank offered in the last cycle counts as busy until the framer's
  // level for it rises.
  assign other_busy = bank_busy[!active_bank] || capture_valid;
  assign has_samples = valid_count != 9'd0 || out_valid;
  assign swap = edge_valid && has_samples && !other_busy;
  assign drop = edge_valid && has_samples && other_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      write_pointer <= 8'd0;
      valid_count <= 9'd0;
    end else begin
      write_pointer <= pointer_after_write;
      if (edge_valid) begin
        valid_count <= 9'd0;
      end else begin
        valid_count <= count_after_write;
      end
      if (swap) begin
        active_bank <= !active_bank;
      end
    end
  end

  // Capture offer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_count <= 9'd0;
      capture_start <= 8'd0;
      overrun_count_pulse <= 1'b0;
    end else begin
      capture_valid <= swap;
      overrun_count_pulse <= drop;
      if (swap) begin
        capture_bank <= active_bank;
        capture_count <= count_after_write;
        capture_start <= pointer_after_write - count_after_write[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      capture_epoch <= edge_epoch;
    end
  end

  // Banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = out_valid && active_bank == bank;
    assign bank_read[bank] = read_enable && read_bank == bank;
    assign bank_enable[bank] = bank_write[bank] || bank_read[bank];
    assign bank_address[bank] = bank_write[bank] ? write_pointer : read_address;
  end

  clock_gate u_bank_gate_0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .test_mode (test_mode),
    .gated_clk (bank_clk[0])
  );

  clock_gate u_bank_gate_1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .test_mode (test_mode),
    .gated_clk (bank_clk[1])
  );

  sram_sp_256x32 u_bank_0 (
    .clk     (bank_clk[0]),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .address (bank_address[0]),
    .wdata   (out_sample),
    .rdata   (bank_rdata[0])
  );

  sram_sp_256x32 u_bank_1 (
    .clk     (bank_clk[1]),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .address (bank_address[1]),
    .wdata   (out_sample),
    .rdata   (bank_rdata[1])
  );

  // Read return
  // The macro output holds between reads, so these flops load every cycle
  // and sit at the macro pins with nothing in front of them.
  always_ff @(posedge clk) begin
    bank_data_q[0] <= bank_rdata[0];
    bank_data_q[1] <= bank_rdata[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_d1 <= 1'b0;
      read_bank_d2 <= 1'b0;
    end else begin
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
    end
  end

  assign read_data = read_bank_d2 ? bank_data_q[1] : bank_data_q[0];

endmodule
