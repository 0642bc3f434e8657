// AXI read issue and R tracking. Allocated slots are queued and leave as ARs
// in allocation order, each AR handshake pushes its slot into the slot FIFO,
// and every R beat belongs to the slot at its head. Beats are counted per
// slot, errors and wrong RLAST positions mark the tile, and the FIFO pops on
// RLAST. The queue holds slot numbers only, because a slot keeps its tag
// until its burst is done.

module kvg_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              capture_base,
  input  logic [27:0]       base,
  input  logic              alloc_enable,
  input  logic [3:0]        alloc_slot,
  output logic              ar_valid,
  output logic [39:0]       ar_addr,
  input  logic              ar_ready,
  input  logic              r_valid,
  input  logic              r_last,
  input  logic [1:0]        r_resp,
  input  logic [15:0][6:0]  fill_count,
  input  logic [15:0][15:0] tags,
  output logic              fill_write,
  output logic [3:0]        fill_slot,
  output logic [5:0]        fill_beat,
  output logic              fill_update,
  output logic [3:0]        beat_slot,
  output logic [6:0]        fill_update_count,
  output logic              mark_set,
  output logic              done_set,
  output logic              resp_error,
  output logic              early_last,
  output logic              missing_last,
  output logic              stray_beat,
  output logic [15:0]       marked_index,
  output logic              idle
);

  // Tile base, with its upper part already incremented so that an address
  // needs only a 16-bit add and a carry select
  logic [27:0] tile_base;
  logic [11:0] tile_base_carried;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_base         <= '0;
      tile_base_carried <= '0;
    end else if (capture_base) begin
      tile_base         <= base;
      tile_base_carried <= base[27:16] + 12'd1;
    end
  end

  // Allocation register
  logic       alloc_valid;
  logic [3:0] alloc_slot_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid     <= 1'b0;
      alloc_slot_held <= '0;
    end else begin
      alloc_valid <= alloc_enable;
      if (alloc_enable) begin
        alloc_slot_held <= alloc_slot;
      end
    end
  end

  // AR queue
  logic [15:0][3:0]  queue_slot;
  logic [4:0]        queue_head;
  logic [4:0]        queue_tail;
  logic              queue_empty;
  logic              output_free;
  logic              load_queued;
  logic              load_direct;
  logic              queue_push;
  logic [3:0]        source_slot;
  logic [15:0]       source_index;
  logic [3:0]        ar_slot;
  logic [27:0]       ar_page;
  logic [16:0]       page_low;
  logic [27:0]       page;

  assign queue_empty  = queue_head == queue_tail;
  assign output_free  = !ar_valid || ar_ready;
  assign load_queued  = output_free && !queue_empty;
  assign load_direct  = output_free && queue_empty && alloc_valid;
  assign queue_push   = alloc_valid && !load_direct;
  assign source_slot  = queue_empty ? alloc_slot_held : queue_slot[queue_head[3:0]];
  assign source_index = tags[source_slot];
  assign page_low     = {1'b0, tile_base[15:0]} + {1'b0, source_index};
  assign page         = {page_low[16] ? tile_base_carried : tile_base[27:16], page_low[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_slot  <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (queue_push) begin
        queue_slot[queue_tail[3:0]] <= alloc_slot_held;
        queue_tail                  <= queue_tail + 5'd1;
      end
      if (load_queued) begin
        queue_head <= queue_head + 5'd1;
      end
    end
  end

  // AR output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_page  <= '0;
      ar_slot  <= '0;
    end else if (output_free) begin
      ar_valid <= load_queued || load_direct;
      if (load_queued || load_direct) begin
        ar_page <= page;
        ar_slot <= source_slot;
      end
    end
  end

  assign ar_addr = {ar_page, 12'h000};

  // Slot FIFO of outstanding bursts
  logic [15:0][3:0] burst_slot;
  logic [4:0]       burst_head;
  logic [4:0]       burst_tail;
  logic             burst_empty;
  logic [6:0]       head_count;
  logic             beat;

  assign burst_empty = burst_head == burst_tail;
  assign beat_slot   = burst_slot[burst_head[3:0]];
  assign head_count  = fill_count[beat_slot];
  assign beat        = r_valid && !burst_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_slot <= '0;
      burst_head <= '0;
      burst_tail <= '0;
    end else begin
      if (ar_valid && ar_ready) begin
        burst_slot[burst_tail[3:0]] <= ar_slot;
        burst_tail                  <= burst_tail + 5'd1;
      end
      if (beat && r_last) begin
        burst_head <= burst_head + 5'd1;
      end
    end
  end

  // Beat accounting and marking
  assign fill_update       = beat && !head_count[6];
  assign fill_update_count = r_last ? 7'd64 : head_count + 7'd1;
  assign resp_error        = beat && r_resp != 2'b00;
  assign early_last        = beat && r_last && head_count < 7'd63;
  assign missing_last      = beat && !r_last && head_count == 7'd63;
  assign mark_set          = resp_error || early_last || missing_last;
  assign done_set          = beat && r_last;
  assign stray_beat        = r_valid && burst_empty;
  assign marked_index      = tags[beat_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
      fill_slot  <= '0;
      fill_beat  <= '0;
    end else begin
      fill_write <= fill_update;
      if (fill_update) begin
        fill_slot <= beat_slot;
        fill_beat <= head_count[5:0];
      end
    end
  end

  assign idle = !alloc_valid && queue_empty && !ar_valid && burst_empty;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_tail == {~queue_head[4], queue_head[3:0]}));
      assert (!(ar_valid && ar_ready && burst_tail == {~burst_head[4], burst_head[3:0]}));
    end
  end

endmodule
