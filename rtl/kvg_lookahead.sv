// Index look-ahead and step assembly. Each cycle the next LOOKAHEAD window
// lanes are compared with the slot tags, with each other and with the lanes
// already resolved for the step in the step register, then resolved in order.
// Resolution stops before a second distinct miss, before a miss when no slot
// is free, and before the first lane of a step whose predecessor cannot leave
// the step register this cycle (step FIFO full, or one step already left).

module kvg_lookahead #(
  parameter int LOOKAHEAD = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0][3:0][15:0] window_words,
  input  logic [1:0]            window_count,
  input  logic [15:0][15:0]     tags,
  input  logic [15:0]           tag_usable,
  input  logic                  any_free,
  input  logic [3:0]            alloc_slot,
  input  logic                  fifo_full,
  output logic [15:0]           seen_slots,
  output logic                  alloc_enable,
  output logic [15:0]           alloc_index,
  output logic [LOOKAHEAD-1:0]  pair_hit,
  output logic [LOOKAHEAD-1:0]  pair_miss,
  output logic [LOOKAHEAD-1:0][3:0] pair_slot,
  output logic [1:0]            window_shift,
  output logic                  push_valid,
  output logic [3:0]            push_job,
  output logic [3:0][3:0]       push_slot,
  output logic                  step_empty
);

  localparam int LANES = LOOKAHEAD;

  // Step register: lanes below step_count are resolved
  logic [2:0]       step_count;
  logic [3:0]       step_job;
  logic [3:0][3:0]  step_slot;
  logic [3:0][15:0] step_index;

  logic       step_waiting;
  logic [1:0] offset;

  assign step_waiting = step_count[2];
  assign offset       = step_count[1:0];
  assign step_empty   = step_count == 3'd0;

  // Window positions that a lane can take, compared straight from the
  // registers. The offset only selects among the results afterwards, which
  // keeps its decode off the compare path.
  localparam int SPAN = LANES + 3;

  logic [15:0][15:0] window_lanes;
  logic [3:0]        offset_select;

  assign window_lanes  = {{4{16'hFFFF}}, window_words};
  assign offset_select = 4'b0001 << offset;

  logic [SPAN-1:0][15:0] position_index;
  logic [SPAN-1:0]       position_present;
  logic [SPAN-1:0]       position_no_job;
  logic [SPAN-1:0][15:0] position_match;
  logic [SPAN-1:0]       position_joins;
  logic [SPAN-1:0][3:0]  position_join_slot;
  logic [SPAN-1:0][SPAN-1:0] position_equal;

  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      position_index[p]     = window_lanes[p];
      position_present[p]   = 2'(p / 4) < window_count;
      position_joins[p]     = 1'b0;
      position_join_slot[p] = '0;
      for (int s = 0; s < 16; s++) begin
        position_match[p][s] = tag_usable[s] && tags[s] == position_index[p];
      end
      for (int q = 0; q < 4; q++) begin
        if (p < 4 && !step_waiting && step_count > 3'(q) && step_job[q]
            && step_index[q] == position_index[p]) begin
          position_joins[p]     = 1'b1;
          position_join_slot[p] = position_join_slot[p] | step_slot[q];
        end
      end
      position_equal[p] = '0;
      for (int r = 0; r < p; r++) begin
        position_equal[p][r] = position_index[p] == position_index[r];
      end
      position_no_job[p] = &position_index[p];
    end
  end

  // Lane view
  logic [LANES-1:0][3:0]  lane_position;
  logic [LANES-1:0][1:0]  lane_word;
  logic [LANES-1:0][1:0]  lane_port;
  logic [LANES-1:0][1:0]  lane_step;
  logic [LANES-1:0][15:0] lane_index;
  logic [LANES-1:0]       lane_present;
  logic [LANES-1:0]       no_job;
  logic [LANES-1:0][15:0] match;
  logic [LANES-1:0]       hit;
  logic [LANES-1:0][3:0]  hit_slot;
  logic [LANES-1:0]       joins_step;
  logic [LANES-1:0][3:0]  step_join_slot;
  logic [LANES-1:0][LANES-1:0] lane_equal;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_position[l]  = {2'b00, offset} + 4'(l);
      lane_word[l]      = lane_position[l][3:2];
      lane_port[l]      = lane_position[l][1:0];
      lane_step[l]      = lane_word[l] + {1'b0, step_waiting};
      lane_index[l]     = '0;
      lane_present[l]   = 1'b0;
      no_job[l]         = 1'b0;
      match[l]          = '0;
      joins_step[l]     = 1'b0;
      step_join_slot[l] = '0;
      lane_equal[l]     = '0;
      for (int o = 0; o < 4; o++) begin
        if (offset_select[o]) begin
          lane_index[l]     = lane_index[l] | position_index[o + l];
          lane_present[l]   = lane_present[l] | position_present[o + l];
          no_job[l]         = no_job[l] | position_no_job[o + l];
          match[l]          = match[l] | position_match[o + l];
          joins_step[l]     = joins_step[l] | position_joins[o + l];
          step_join_slot[l] = step_join_slot[l] | position_join_slot[o + l];
          for (int j = 0; j < l; j++) begin
            lane_equal[l][j] = lane_equal[l][j] | position_equal[o + l][o + j];
          end
        end
      end
      hit[l]      = |match[l];
      hit_slot[l] = '0;
      for (int s = 0; s < 16; s++) begin
        if (match[l][s]) begin
          hit_slot[l] = hit_slot[l] | 4'(s);
        end
      end
    end
  end

  // Slots hit by any compared lane
  logic [SPAN-1:0] in_range;

  always_comb begin
    in_range   = '0;
    seen_slots = '0;
    for (int o = 0; o < 4; o++) begin
      for (int l = 0; l < LANES; l++) begin
        if (offset_select[o] && position_present[o + l]) begin
          in_range[o + l] = 1'b1;
        end
      end
    end
    for (int p = 0; p < SPAN; p++) begin
      if (in_range[p]) begin
        seen_slots = seen_slots | position_match[p];
      end
    end
  end

  // Lane classes and distinct misses
  logic [LANES-1:0] tag_hit;
  logic [LANES-1:0] tag_miss;
  logic [LANES-1:0] distinct_miss;
  logic [LANES-1:0] miss_before;
  logic [LANES-1:0] new_pair;
  logic [LANES-1:0] stop;
  logic [LANES-1:0] resolved;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tag_hit[l]  = !no_job[l] && !joins_step[l] && hit[l];
      tag_miss[l] = !no_job[l] && !joins_step[l] && !hit[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      distinct_miss[l] = tag_miss[l];
      miss_before[l]   = 1'b0;
      new_pair[l]      = !no_job[l] && !joins_step[l];
      for (int j = 0; j < l; j++) begin
        if (lane_equal[l][j]) begin
          if (tag_miss[j]) begin
            distinct_miss[l] = 1'b0;
          end
          if (lane_word[j] == lane_word[l]) begin
            new_pair[l] = 1'b0;
          end
        end
      end
    end
    for (int l = 1; l < LANES; l++) begin
      miss_before[l] = miss_before[l-1] || distinct_miss[l-1];
    end
  end

  // In-order resolution
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stop[l] = !lane_present[l];
      if (distinct_miss[l] && (miss_before[l] || !any_free)) begin
        stop[l] = 1'b1;
      end
      if (lane_port[l] == 2'd0 && lane_step[l] != 2'd0 && (fifo_full || lane_step[l] != 2'd1)) begin
        stop[l] = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      resolved[l] = !stop[l];
      for (int j = 0; j < l; j++) begin
        if (stop[j]) begin
          resolved[l] = 1'b0;
        end
      end
    end
  end

  // Allocation of the first distinct miss
  always_comb begin
    alloc_enable = 1'b0;
    alloc_index  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (distinct_miss[l] && !miss_before[l]) begin
        alloc_enable = resolved[l];
        alloc_index  = lane_index[l];
      end
    end
  end

  // Slot of each lane
  logic [LANES-1:0][3:0] lane_slot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (joins_step[l]) begin
        lane_slot[l] = step_join_slot[l];
      end else if (hit[l]) begin
        lane_slot[l] = hit_slot[l];
      end else begin
        lane_slot[l] = alloc_slot;
      end
    end
  end

  // New (step, slot) pairs, each adding one use. They are counted up a cycle
  // later, so only the lane bits sit at the end of the resolution path.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pair_hit[l]  = resolved[l] && new_pair[l] && tag_hit[l];
      pair_miss[l] = resolved[l] && new_pair[l] && tag_miss[l];
      pair_slot[l] = hit_slot[l];
    end
  end

  // Lanes resolved this cycle, by step and port
  logic [1:0][3:0]       new_valid;
  logic [1:0][3:0]       new_job;
  logic [1:0][3:0][3:0]  new_slot;
  logic [1:0][3:0][15:0] new_index;

  // Lane data is placed whether or not the lane resolves, because the step
  // count alone tells which lanes of the register hold meaning.
  always_comb begin
    new_valid    = '0;
    new_job      = '0;
    new_slot     = '0;
    new_index    = '0;
    window_shift = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_step[l] < 2'd2) begin
        new_valid[lane_step[l][0]][lane_port[l]] = resolved[l];
        new_job[lane_step[l][0]][lane_port[l]]   = !no_job[l];
        new_slot[lane_step[l][0]][lane_port[l]]  = lane_slot[l];
        new_index[lane_step[l][0]][lane_port[l]] = lane_index[l];
      end
      if (resolved[l] && lane_port[l] == 2'd3) begin
        window_shift = window_shift + 2'd1;
      end
    end
  end

  // Step leaving the register
  logic [3:0]       merged_job;
  logic [3:0][3:0]  merged_slot;
  logic [3:0][15:0] merged_index;
  logic             step_complete;
  logic             step_release;
  logic [2:0]       count_first;
  logic [2:0]       count_second;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (step_count > 3'(p)) begin
        merged_job[p]   = step_job[p];
        merged_slot[p]  = step_slot[p];
        merged_index[p] = step_index[p];
      end else begin
        merged_job[p]   = new_job[0][p];
        merged_slot[p]  = new_slot[0][p];
        merged_index[p] = new_index[0][p];
      end
    end
    count_first  = '0;
    count_second = '0;
    for (int p = 0; p < 4; p++) begin
      count_first  = count_first + {2'b00, new_valid[0][p]};
      count_second = count_second + {2'b00, new_valid[1][p]};
    end
  end

  assign step_complete = step_waiting || new_valid[0][3];
  assign step_release  = step_complete && !fifo_full;
  assign push_valid    = step_release && |merged_job;
  assign push_job      = merged_job;
  assign push_slot     = merged_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
      step_job   <= '0;
      step_slot  <= '0;
      step_index <= '0;
    end else if (step_release) begin
      step_count <= count_second;
      step_job   <= new_job[1];
      step_slot  <= new_slot[1];
      step_index <= new_index[1];
    end else begin
      step_count <= step_count + count_first;
      step_job   <= merged_job;
      step_slot  <= merged_slot;
      step_index <= merged_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(distinct_miss & resolved));
      assert (step_count <= 3'd4);
    end
  end

endmodule
