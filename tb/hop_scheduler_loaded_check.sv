// Next-entry-loaded rule of hop_scheduler, checked at its ports and bound into it
module hop_scheduler_loaded_check #(
  parameter int CHANNELS  = 2,
  parameter int LIST_SIZE = 64
) (
  input logic                clk,
  input logic                rst_n,
  input logic                table_read,
  input logic [7:0]          table_read_row,
  input logic [CHANNELS-1:0] hop_fire,
  input logic [CHANNELS-1:0] next_loaded
);

  localparam int OFFSET_BITS = $clog2(LIST_SIZE);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    logic [OFFSET_BITS-1:0] head_q;
    logic [6:0]             next_entry;
    logic                   read_here;
    logic                   returned_q;
    logic                   returned_time_q;
    logic                   arriving_q;
    logic                   arriving_time_q;
    logic                   time_held_q;
    logic                   freq_held_q;
    logic                   time_held;
    logic                   freq_held;
    logic                   loaded_q;
    logic                   fired_q;

    // next entry of the list, rows 2e (frequency) and 2e + 1 (time)
    assign next_entry = 7'(c * LIST_SIZE) | 7'(head_q + OFFSET_BITS'(hop_fire[c]));
    assign read_here = table_read & (table_read_row[7:1] == next_entry);

    // A row read in cycle c is held from cycle c + 3. Reads issued before the cycle of a
    // hop strobe belong to the entry that fired, so the strobe drops them with the held rows.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
        returned_q <= 1'b0;
        arriving_q <= 1'b0;
        time_held_q <= 1'b0;
        freq_held_q <= 1'b0;
      end else begin
        if (hop_fire[c]) begin
          head_q <= head_q + OFFSET_BITS'(1);
        end
        returned_q <= read_here;
        arriving_q <= returned_q & ~hop_fire[c];
        if (hop_fire[c]) begin
          time_held_q <= 1'b0;
          freq_held_q <= 1'b0;
        end else if (arriving_q) begin
          time_held_q <= time_held_q | arriving_time_q;
          freq_held_q <= freq_held_q | ~arriving_time_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      returned_time_q <= table_read_row[0];
      arriving_time_q <= returned_time_q;
    end

    // the fired entry's rows are gone once hop_fire is high
    assign time_held = time_held_q & ~hop_fire[c];
    assign freq_held = freq_held_q & ~hop_fire[c];

    // history for the covers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loaded_q <= 1'b0;
        fired_q <= 1'b0;
      end else begin
        loaded_q <= next_loaded[c];
        fired_q <= fired_q | hop_fire[c];
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (!next_loaded[c] || (time_held && freq_held));
        assert (!(time_held && freq_held) || next_loaded[c]);
      end
      cover (rst_n && time_held && !freq_held);
      cover (rst_n && next_loaded[c] && !loaded_q);
      cover (rst_n && next_loaded[c] && !loaded_q && fired_q);
    end

  end

endmodule

bind hop_scheduler hop_scheduler_loaded_check #(
  .CHANNELS  (CHANNELS),
  .LIST_SIZE (LIST_SIZE)
) u_loaded_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .table_read     (table_read),
  .table_read_row (table_read_row),
  .hop_fire       (hop_fire),
  .next_loaded    (next_loaded)
);
