// Control half of the gather unit. Index words pass through the index queue
// and window into the look-ahead, which resolves lanes onto slots and hands
// finished steps to the step FIFO. Misses become AXI reads, R beats fill the
// slots, and the delivery unit starts jobs and arbitrates the bank reads that
// the datapath turns into port beats.

module kvg_control #(
  parameter int LOOKAHEAD = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,
  input  logic [27:0]     base,
  input  logic            idx_valid,
  input  logic [63:0]     idx_data,
  output logic            idx_ready,
  output logic            ar_valid,
  output logic [39:0]     ar_addr,
  input  logic            ar_ready,
  input  logic            r_valid,
  input  logic            r_last,
  input  logic [1:0]      r_resp,
  output logic            fill_write,
  output logic [3:0]      fill_slot,
  output logic [5:0]      fill_beat,
  input  logic [3:0]      credit,
  output logic [3:0]      read_valid,
  output logic [3:0][7:0] read_addr,
  output logic [3:0][3:0] read_ports,
  output logic [3:0]      read_last,
  output logic [3:0]      read_error,
  output logic            event_resp_error,
  output logic            event_early_last,
  output logic            event_missing_last,
  output logic            event_stray_beat,
  output logic [3:0]      event_credit_overflow,
  output logic [15:0]     event_marked_index,
  output logic [31:0]     tiles_fetched,
  output logic [31:0]     hits,
  output logic            busy
);

  // Enabled state
  logic enabled;
  logic enabled_next;
  logic enter;
  logic idle;

  logic queue_empty;
  logic step_empty;
  logic fifo_empty;
  logic fetch_idle;
  logic [1:0] window_count;

  assign idle         = queue_empty && window_count == 2'd0 && step_empty && fifo_empty && fetch_idle;
  assign enter        = !enabled && enable && idle;
  assign enabled_next = enable && (enabled || idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      busy    <= 1'b0;
    end else begin
      enabled <= enabled_next;
      busy    <= enabled || !idle;
    end
  end

  // Index queue and window
  logic [1:0]            out_valid;
  logic [1:0][63:0]      out_data;
  logic                  out_first;
  logic [1:0]            window_take;
  logic [1:0]            window_shift;
  logic [2:0][3:0][15:0] window_words;

  kvg_index_queue index_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accept       (enabled_next),
    .idx_valid    (idx_valid),
    .idx_data     (idx_data),
    .idx_ready    (idx_ready),
    .window_count (window_count),
    .window_take  (window_take),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_first    (out_first),
    .empty        (queue_empty)
  );

  kvg_window window (
    .clk       (clk),
    .rst_n     (rst_n),
    .shift     (window_shift),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_first (out_first),
    .words     (window_words),
    .count     (window_count),
    .take      (window_take)
  );

  // Look-ahead and slot table
  logic [15:0][15:0]     tags;
  logic [15:0]           tag_usable;
  logic [15:0]           marked;
  logic [15:0][6:0]      fill_count;
  logic                  any_free;
  logic [3:0]            alloc_slot;
  logic                  fifo_full;
  logic [15:0]           seen_slots;
  logic                  alloc_enable;
  logic [15:0]           alloc_index;
  logic [LOOKAHEAD-1:0]  pair_hit;
  logic [LOOKAHEAD-1:0]  pair_miss;
  logic [LOOKAHEAD-1:0][3:0] pair_slot;
  logic                  push_valid;
  logic [3:0]            push_job;
  logic [3:0][3:0]       push_slot;

  kvg_lookahead #(
    .LOOKAHEAD (LOOKAHEAD)
  ) lookahead (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_words (window_words),
    .window_count (window_count),
    .tags         (tags),
    .tag_usable   (tag_usable),
    .any_free     (any_free),
    .alloc_slot   (alloc_slot),
    .fifo_full    (fifo_full),
    .seen_slots   (seen_slots),
    .alloc_enable (alloc_enable),
    .alloc_index  (alloc_index),
    .pair_hit     (pair_hit),
    .pair_miss    (pair_miss),
    .pair_slot    (pair_slot),
    .window_shift (window_shift),
    .push_valid   (push_valid),
    .push_job     (push_job),
    .push_slot    (push_slot),
    .step_empty   (step_empty)
  );

  logic       release_valid;
  logic [3:0] release_slot;
  logic       fill_update;
  logic [3:0] beat_slot;
  logic [6:0] fill_update_count;
  logic       mark_set;
  logic       done_set;

  kvg_slot_table #(
    .LOOKAHEAD (LOOKAHEAD)
  ) slot_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_tags        (enter),
    .seen_slots        (seen_slots),
    .alloc_enable      (alloc_enable),
    .alloc_index       (alloc_index),
    .pair_hit          (pair_hit),
    .pair_miss         (pair_miss),
    .pair_slot         (pair_slot),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .fill_update       (fill_update),
    .fill_update_slot  (beat_slot),
    .fill_update_count (fill_update_count),
    .mark_set          (mark_set),
    .done_set          (done_set),
    .tags              (tags),
    .tag_usable        (tag_usable),
    .marked            (marked),
    .fill_count        (fill_count),
    .any_free          (any_free),
    .alloc_slot        (alloc_slot)
  );

  // Fetch
  logic        resp_error;
  logic        early_last;
  logic        missing_last;
  logic        stray_beat;
  logic [15:0] marked_index;

  kvg_fetch fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .capture_base      (enter),
    .base              (base),
    .alloc_enable      (alloc_enable),
    .alloc_slot        (alloc_slot),
    .ar_valid          (ar_valid),
    .ar_addr           (ar_addr),
    .ar_ready          (ar_ready),
    .r_valid           (r_valid),
    .r_last            (r_last),
    .r_resp            (r_resp),
    .fill_count        (fill_count),
    .tags              (tags),
    .fill_write        (fill_write),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_update       (fill_update),
    .beat_slot         (beat_slot),
    .fill_update_count (fill_update_count),
    .mark_set          (mark_set),
    .done_set          (done_set),
    .resp_error        (resp_error),
    .early_last        (early_last),
    .missing_last      (missing_last),
    .stray_beat        (stray_beat),
    .marked_index      (marked_index),
    .idle              (fetch_idle)
  );

  // Step FIFO and delivery
  logic                  finish_valid;
  logic [3:0]            finish_entry;
  logic [3:0]            finish_mask;
  logic [3:0][4:0]       port_position;
  logic [4:0]            fifo_tail;
  logic [15:0][3:0]      entry_job;
  logic [15:0][3:0][3:0] entry_slot;
  logic [3:0]            credit_overflow;

  kvg_step_fifo step_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .push_valid      (push_valid),
    .push_job        (push_job),
    .push_slot       (push_slot),
    .finish_valid    (finish_valid),
    .finish_entry    (finish_entry),
    .finish_mask     (finish_mask),
    .port_position   (port_position),
    .full            (fifo_full),
    .empty           (fifo_empty),
    .tail            (fifo_tail),
    .entry_job       (entry_job),
    .entry_slot      (entry_slot)
  );

  kvg_delivery delivery (
    .clk             (clk),
    .rst_n           (rst_n),
    .credit          (credit),
    .entry_job       (entry_job),
    .entry_slot      (entry_slot),
    .fifo_tail       (fifo_tail),
    .fill_count      (fill_count),
    .marked          (marked),
    .fill_write      (fill_write),
    .fill_bank       (fill_beat[1:0]),
    .port_position   (port_position),
    .finish_valid    (finish_valid),
    .finish_entry    (finish_entry),
    .finish_mask     (finish_mask),
    .finish_slot     (release_slot),
    .credit_overflow (credit_overflow),
    .read_valid      (read_valid),
    .read_addr       (read_addr),
    .read_ports      (read_ports),
    .read_last       (read_last),
    .read_error      (read_error)
  );

  assign release_valid = finish_valid;

  // Events and totals
  kvg_event_collect #(
    .LOOKAHEAD (LOOKAHEAD)
  ) event_collect (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .resp_error            (resp_error),
    .early_last            (early_last),
    .missing_last          (missing_last),
    .stray_beat            (stray_beat),
    .credit_overflow       (credit_overflow),
    .marked_index          (marked_index),
    .tile_done             (done_set),
    .pair_hit              (pair_hit),
    .pair_miss             (pair_miss),
    .alloc_enable          (alloc_enable),
    .event_resp_error      (event_resp_error),
    .event_early_last      (event_early_last),
    .event_missing_last    (event_missing_last),
    .event_stray_beat      (event_stray_beat),
    .event_credit_overflow (event_credit_overflow),
    .event_marked_index    (event_marked_index),
    .tiles_fetched         (tiles_fetched),
    .hits                  (hits)
  );

endmodule
