// Gate rules of hop_scheduler, bound into it: the plan's four open cycles before an inactive channel hops, and a
// shadow of channel 0's gate count without reset
// The shadow counts on through a reset, as gate_enable is high there, and it can differ from gate_open_q for up
// to seven cycles after one. It must agree wherever channel 0 has a ready entry, the only time eligible reads it.
module hop_scheduler_gate_check #(
  parameter int CHANNELS = 2
) (
  input logic                clk,
  input logic                rst_n,
  input logic [CHANNELS-1:0] gate_enable,
  input logic [CHANNELS-1:0] channel_active,
  input logic [CHANNELS-1:0] hop_fire,
  input logic                entry_ready,
  input logic [2:0]          gate_open
);

  // Open cycles of each gate, counted from its enable
  logic [CHANNELS-1:0][2:0] open_count_q;
  logic [CHANNELS-1:0]      allowed_q;
  logic [CHANNELS-1:0]      inactive_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count_q <= '0;
      allowed_q <= '0;
      inactive_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!gate_enable[c]) begin
          open_count_q[c] <= '0;
        end else if (open_count_q[c] != 3'd4) begin
          open_count_q[c] <= open_count_q[c] + 3'd1;
        end
        allowed_q[c] <= channel_active[c] || (open_count_q[c] == 3'd4);
        inactive_q[c] <= !channel_active[c];
      end
    end
  end

  // Channel 0's gate count without reset
  logic [2:0] shadow_open;

  always_ff @(posedge clk) begin
    if (!gate_enable[0]) begin
      shadow_open <= '0;
    end else if (shadow_open != 3'd4) begin
      shadow_open <= shadow_open + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        assert (!hop_fire[c] || allowed_q[c]);
      end
`ifdef WITHOUT_READY_RULE
      assert (shadow_open == gate_open);
`else
      assert (!entry_ready || (shadow_open == gate_open));
`endif
    end
    cover (rst_n && hop_fire[0] && inactive_q[0]);
    cover (rst_n && (shadow_open != gate_open));
  end

endmodule

bind hop_scheduler hop_scheduler_gate_check #(
  .CHANNELS (CHANNELS)
) u_gate_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .gate_enable    (gate_enable),
  .channel_active (channel_active),
  .hop_fire       (hop_fire),
  .entry_ready    (g_channel[0].ready_q != '0),
  .gate_open      (g_channel[0].gate_open_q)
);
