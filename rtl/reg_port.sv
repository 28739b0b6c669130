// Register port handshake between reg_clk and core_clk. The reg_clk side
// takes a request once reg_req has been seen low and the core has dropped its
// acknowledge and finished any access, holds address, data and direction, and
// raises a request level.
// The core side executes one access per request level and answers with an
// acknowledge level, which the reg_clk side turns into reg_ack and reg_rdata.
module reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side, reset already synchronized
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // The armed flop reads the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  logic        reg_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_running;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        executing_seen;
  logic        acknowledge_taken;
  logic        armed;
  logic        accept;
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;

  logic        core_request;
  logic        executed;
  logic        executing;
  logic        acknowledge_level;
  logic [31:0] read_data;

  // reg_clk reset
  reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Core reset seen in reg_clk
  // reg_ack must not rise while the core is in reset, also for an
  // acknowledge that was already crossing when the reset came. The core
  // acknowledges again after its reset, and this flag holds the request
  // until then.
  reset_sync u_core_running_sync (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_running)
  );

  // reg_clk side
  // Both synchronizers keep sampling through a reg_clk reset, so that the
  // port knows on leaving reset whether reg_req is still held and whether
  // the core is still acknowledging an aborted access.
  synchronizer u_request_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_req),
    .q     (request_seen)
  );

  synchronizer u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // An access that a reg_clk reset aborts can still be executing in the core,
  // for example a DEBUG_ADDR write waiting for its row read. Its acknowledge
  // level never rises, so the port waits for the executing flag to drop
  // before it takes the next request and changes the held registers.
  synchronizer u_executing_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (executing),
    .q     (executing_seen)
  );

  assign accept = reg_reset_n && armed && request_seen && !request_level && !acknowledge_seen && !executing_seen;
  assign acknowledge_taken = request_level && acknowledge_seen && core_running;

  // A request held through a reset is the aborted one, so armed follows the
  // sampled reg_req during reset and is set only once reg_req is seen low.
  // It has no reset of its own, because it must keep loading during one.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      armed <= !request_seen;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= reg_we;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (accept) begin
        request_level <= 1'b1;
      end else if (acknowledge_taken) begin
        request_level <= 1'b0;
      end
      if (acknowledge_taken) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (!request_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // core_clk side
  // The request synchronizer and the executed flag have no core reset. An
  // access executed just before a core reset is then acknowledged after it
  // without being executed a second time.
  synchronizer u_core_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (core_request)
  );

  always_ff @(posedge core_clk) begin
    executed <= core_request && (executed || access_valid);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      executing <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access_valid <= core_request && !executed && !access_valid && !executing;
      if (access_valid) begin
        executing <= 1'b1;
      end else if (access_done) begin
        executing <= 1'b0;
      end
      acknowledge_level <= executed && !executing && !access_valid;
    end
  end

  // A read that a core reset cuts between its execution and access_done is
  // still acknowledged after the reset, with this value, so it is reset too.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= 32'd0;
    end else if (access_done) begin
      read_data <= access_rdata;
    end
  end

  assign access_write = held_write;
  assign access_address = held_address;
  assign access_wdata = held_wdata;

endmodule
