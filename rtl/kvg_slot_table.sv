// Slot table and allocator. Every slot keeps its tag, a use count and a fill
// count. Uses from the look-ahead and releases from the arbiter arrive one
// cycle late through small pending registers, and a slot counts as free only
// when the count with those pending changes is zero, its burst is done and no
// compared lane hits it. The allocator takes the first free slot after the
// previous allocation.

module kvg_slot_table #(
  parameter int LOOKAHEAD = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear_tags,
  input  logic [15:0]          seen_slots,
  input  logic                 alloc_enable,
  input  logic [15:0]          alloc_index,
  input  logic [LOOKAHEAD-1:0] pair_hit,
  input  logic [LOOKAHEAD-1:0] pair_miss,
  input  logic [LOOKAHEAD-1:0][3:0] pair_slot,
  input  logic                 release_valid,
  input  logic [3:0]           release_slot,
  input  logic                 fill_update,
  input  logic [3:0]           fill_update_slot,
  input  logic [6:0]           fill_update_count,
  input  logic                 mark_set,
  input  logic                 done_set,
  output logic [15:0][15:0]    tags,
  output logic [15:0]          tag_usable,
  output logic [15:0]          marked,
  output logic [15:0][6:0]     fill_count,
  output logic                 any_free,
  output logic [3:0]           alloc_slot
);

  logic [15:0]      tag_valid;
  logic [15:0]      burst_done;
  logic [15:0][4:0] use_count;
  logic [3:0]       next_slot;

  // Changes pending from the previous cycle
  logic [LOOKAHEAD-1:0]      hit_pending;
  logic [LOOKAHEAD-1:0]      miss_pending;
  logic [LOOKAHEAD-1:0][3:0] hit_slot_pending;
  logic [15:0]               alloc_pending;
  logic [15:0]               release_pending;
  logic [15:0][2:0]          hit_uses;
  logic [2:0]                alloc_uses;

  always_comb begin
    hit_uses   = '0;
    alloc_uses = '0;
    for (int l = 0; l < LOOKAHEAD; l++) begin
      if (miss_pending[l]) begin
        alloc_uses = alloc_uses + 3'd1;
      end
      for (int s = 0; s < 16; s++) begin
        if (hit_pending[l] && hit_slot_pending[l] == 4'(s)) begin
          hit_uses[s] = hit_uses[s] + 3'd1;
        end
      end
    end
  end

  assign tag_usable = tag_valid & ~marked;

  // Free slots. A fresh allocation needs no pending term here, because it
  // clears burst done at once.
  logic [15:0] idle;
  logic [15:0] free;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      idle[s] = hit_uses[s] == 3'd0 && use_count[s] == {4'd0, release_pending[s]};
      free[s] = idle[s] && burst_done[s] && !seen_slots[s];
    end
  end

  // Round robin pick
  logic [15:0] after_mask;
  logic [15:0] after_free;
  logic [15:0] pool;
  logic [15:0] alloc_onehot;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      after_mask[s] = 4'(s) >= next_slot;
    end
    after_free   = free & after_mask;
    pool         = (|after_free) ? after_free : free;
    alloc_onehot = pool & (~pool + 16'd1);
    alloc_slot   = '0;
    for (int s = 0; s < 16; s++) begin
      if (alloc_onehot[s]) begin
        alloc_slot = alloc_slot | 4'(s);
      end
    end
  end

  assign any_free = |free;

  // Tags and allocation pointer
  logic [15:0] alloc_write;

  assign alloc_write = alloc_enable ? alloc_onehot : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags      <= '0;
      tag_valid <= '0;
      next_slot <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (alloc_write[s]) begin
          tags[s] <= alloc_index;
        end
      end
      if (clear_tags) begin
        tag_valid <= '0;
        next_slot <= '0;
      end else if (alloc_enable) begin
        tag_valid <= tag_valid | alloc_write;
        next_slot <= alloc_slot + 4'd1;
      end
    end
  end

  // Pending use changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_pending      <= '0;
      miss_pending     <= '0;
      hit_slot_pending <= '0;
      alloc_pending    <= '0;
      release_pending  <= '0;
    end else begin
      hit_pending      <= pair_hit;
      miss_pending     <= pair_miss;
      hit_slot_pending <= pair_slot;
      alloc_pending    <= alloc_write;
      for (int s = 0; s < 16; s++) begin
        release_pending[s] <= release_valid && release_slot == 4'(s);
      end
    end
  end

  // Use counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_count <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        use_count[s] <= use_count[s] + {2'd0, hit_uses[s]}
                        + (alloc_pending[s] ? {2'd0, alloc_uses} : 5'd0)
                        - {4'd0, release_pending[s]};
      end
    end
  end

  // Fill state, written by the R channel and cleared on allocation
  logic [15:0] beat_slot;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      beat_slot[s] = fill_update_slot == 4'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
      marked     <= '0;
      burst_done <= '1;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (alloc_write[s]) begin
          fill_count[s] <= '0;
          marked[s]     <= 1'b0;
          burst_done[s] <= 1'b0;
        end else if (beat_slot[s]) begin
          if (fill_update) begin
            fill_count[s] <= fill_update_count;
          end
          if (mark_set) begin
            marked[s] <= 1'b1;
          end
          if (done_set) begin
            burst_done[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 16; s++) begin
        assert (!(release_pending[s] && use_count[s] == 5'd0 && hit_uses[s] == 3'd0
                  && !alloc_pending[s]));
        assert (use_count[s] <= 5'd17);
        assert (!(alloc_write[s] && (fill_update || mark_set || done_set) && beat_slot[s]));
      end
      assert ($onehot0(alloc_write));
    end
  end

endmodule
