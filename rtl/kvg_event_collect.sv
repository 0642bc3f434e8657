// Event pulses and running totals for the register side

module kvg_event_collect #(
  parameter int LOOKAHEAD = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resp_error,
  input  logic        early_last,
  input  logic        missing_last,
  input  logic        stray_beat,
  input  logic [3:0]  credit_overflow,
  input  logic [15:0] marked_index,
  input  logic        tile_done,
  input  logic [LOOKAHEAD-1:0] pair_hit,
  input  logic [LOOKAHEAD-1:0] pair_miss,
  input  logic        alloc_enable,
  output logic        event_resp_error,
  output logic        event_early_last,
  output logic        event_missing_last,
  output logic        event_stray_beat,
  output logic [3:0]  event_credit_overflow,
  output logic [15:0] event_marked_index,
  output logic [31:0] tiles_fetched,
  output logic [31:0] hits
);

  logic                 tile_done_held;
  logic [LOOKAHEAD-1:0] pair_hit_held;
  logic [LOOKAHEAD-1:0] pair_miss_held;
  logic                 alloc_held;
  logic [3:0]           hit_count;

  // Every new pair but the allocating one counts as a hit
  always_comb begin
    hit_count = '0;
    for (int l = 0; l < LOOKAHEAD; l++) begin
      hit_count = hit_count + {3'd0, pair_hit_held[l]} + {3'd0, pair_miss_held[l]};
    end
    if (alloc_held) begin
      hit_count = hit_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_resp_error      <= 1'b0;
      event_early_last      <= 1'b0;
      event_missing_last    <= 1'b0;
      event_stray_beat      <= 1'b0;
      event_credit_overflow <= '0;
      event_marked_index    <= '0;
      tile_done_held        <= 1'b0;
      pair_hit_held         <= '0;
      pair_miss_held        <= '0;
      alloc_held            <= 1'b0;
    end else begin
      event_resp_error      <= resp_error;
      event_early_last      <= early_last;
      event_missing_last    <= missing_last;
      event_stray_beat      <= stray_beat;
      event_credit_overflow <= credit_overflow;
      tile_done_held        <= tile_done;
      pair_hit_held         <= pair_hit;
      pair_miss_held        <= pair_miss;
      alloc_held            <= alloc_enable;
      if (resp_error || early_last || missing_last) begin
        event_marked_index <= marked_index;
      end
    end
  end

  // Totals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_fetched <= '0;
      hits          <= '0;
    end else begin
      tiles_fetched <= tiles_fetched + {31'd0, tile_done_held};
      hits          <= hits + {28'd0, hit_count};
    end
  end

endmodule
