// Job start, credits and beat pointers. Each port walks the step FIFO with
// its own pointer and holds its next job ready in a register. A job, kept
// by its lowest port, starts when every port of its mask is free, has the
// same job next and holds a credit, and then asks for one beat a cycle once
// that beat is filled. Fill counts are copied into each job a cycle late,
// which matches the earliest grant of a beat, two cycles after R acceptance.

module kvg_delivery (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            credit,
  input  logic [15:0][3:0]      entry_job,
  input  logic [15:0][3:0][3:0] entry_slot,
  input  logic [4:0]            fifo_tail,
  input  logic [15:0][6:0]      fill_count,
  input  logic [15:0]           marked,
  input  logic                  fill_write,
  input  logic [1:0]            fill_bank,
  output logic [3:0][4:0]       port_position,
  output logic                  finish_valid,
  output logic [3:0]            finish_entry,
  output logic [3:0]            finish_mask,
  output logic [3:0]            finish_slot,
  output logic [3:0]            credit_overflow,
  output logic [3:0]            read_valid,
  output logic [3:0][7:0]       read_addr,
  output logic [3:0][3:0]       read_ports,
  output logic [3:0]            read_last,
  output logic [3:0]            read_error
);

  // Next job of each port
  logic [3:0]      next_valid;
  logic [3:0][4:0] next_position;
  logic [3:0][3:0] next_slot;
  logic [3:0][3:0] next_mask;
  logic [3:0]      next_leader;
  logic [3:0]      next_filled;

  // Jobs in progress, by lowest port
  logic [3:0]      job_active;
  logic [3:0][4:0] job_position;
  logic [3:0][3:0] job_slot;
  logic [3:0][3:0] job_mask;
  logic [3:0][5:0] job_beat;
  logic [3:0][6:0] job_filled;

  logic [3:0]      busy;
  logic [3:0][4:0] credits;
  logic [3:0]      credit_ok;

  // FIFO entry at each port pointer
  logic [3:0]      lookup_present;
  logic [3:0]      lookup_job;
  logic [3:0][3:0] lookup_slot;
  logic [3:0][3:0] lookup_mask;
  logic [3:0]      lookup_leader;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lookup_present[p] = port_position[p] != fifo_tail;
      lookup_job[p]     = entry_job[port_position[p][3:0]][p];
      lookup_slot[p]    = entry_slot[port_position[p][3:0]][p];
      lookup_leader[p]  = 1'b1;
      for (int q = 0; q < 4; q++) begin
        lookup_mask[p][q] = entry_job[port_position[p][3:0]][q]
                            && entry_slot[port_position[p][3:0]][q] == lookup_slot[p];
        if (q < p && lookup_mask[p][q]) begin
          lookup_leader[p] = 1'b0;
        end
      end
    end
  end

  // Job start
  logic [3:0] start;
  logic [3:0] take;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      start[j] = next_valid[j] && next_leader[j];
      for (int q = 0; q < 4; q++) begin
        if (next_mask[j][q] && (busy[q] || !next_valid[q] || next_position[q] != next_position[j]
                                || !credit_ok[q])) begin
          start[j] = 1'b0;
        end
      end
    end
    take = '0;
    for (int j = 0; j < 4; j++) begin
      if (start[j]) begin
        take = take | next_mask[j];
      end
    end
  end

  // Requests
  logic [3:0]      request;
  logic [3:0][1:0] request_bank;
  logic [3:0][3:0] request_slot;
  logic [3:0][5:0] request_beat;
  logic [3:0][3:0] request_ports;
  logic [3:0]      request_error;
  logic [3:0]      grant;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (job_active[j]) begin
        request[j]       = job_filled[j] > {1'b0, job_beat[j]};
        request_slot[j]  = job_slot[j];
        request_beat[j]  = job_beat[j];
        request_ports[j] = job_mask[j];
      end else begin
        request[j]       = start[j] && next_filled[j];
        request_slot[j]  = next_slot[j];
        request_beat[j]  = '0;
        request_ports[j] = next_mask[j];
      end
      request_bank[j]  = request_beat[j][1:0];
      request_error[j] = marked[request_slot[j]];
    end
  end

  // Age order of the requests: earlier step first, then lower port. Step
  // positions wrap, so the sign of their difference decides. All four pairs
  // of job and next positions are compared at once and picked afterwards,
  // which keeps the compare off the grant path.
  logic [3:0][3:0] ahead;

  function automatic logic earlier(logic [4:0] first, logic [4:0] second, logic lower);
    logic [4:0] distance;
    distance = first - second;
    return distance[4] || (distance == 5'd0 && lower);
  endfunction

  always_comb begin
    ahead = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (j != k) begin
          case ({job_active[j], job_active[k]})
            2'b11:   ahead[j][k] = earlier(job_position[j], job_position[k], j < k);
            2'b10:   ahead[j][k] = earlier(job_position[j], next_position[k], j < k);
            2'b01:   ahead[j][k] = earlier(next_position[j], job_position[k], j < k);
            default: ahead[j][k] = earlier(next_position[j], next_position[k], j < k);
          endcase
        end
      end
    end
  end

  kvg_bank_arbiter arbiter (
    .request          (request),
    .request_bank     (request_bank),
    .ahead            (ahead),
    .request_slot     (request_slot),
    .request_beat     (request_beat),
    .request_ports    (request_ports),
    .request_error    (request_error),
    .fill_write       (fill_write),
    .fill_bank        (fill_bank),
    .grant            (grant),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .read_ports       (read_ports),
    .read_last        (read_last),
    .read_error       (read_error)
  );

  // Last beat of a job
  logic [3:0] job_last;

  always_comb begin
    finish_valid    = 1'b0;
    finish_entry    = '0;
    finish_mask     = '0;
    finish_slot     = '0;
    for (int j = 0; j < 4; j++) begin
      job_last[j] = job_active[j] && grant[j] && &job_beat[j];
      if (job_last[j]) begin
        finish_valid    = 1'b1;
        finish_entry    = finish_entry | job_position[j][3:0];
        finish_mask     = finish_mask | job_mask[j];
        finish_slot     = finish_slot | job_slot[j];
      end
    end
  end

  // Port pointers and next jobs. A job just loaded reads as not filled for
  // one cycle, so the copy never stands for the slot it replaced.
  logic [3:0] reload;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reload[p] = (!next_valid[p] || take[p]) && lookup_present[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_position <= '0;
      next_valid    <= '0;
      next_position <= '0;
      next_slot     <= '0;
      next_mask     <= '0;
      next_leader   <= '0;
      next_filled   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!next_valid[p] || take[p]) begin
          next_valid[p] <= lookup_present[p] && lookup_job[p];
          if (reload[p]) begin
            port_position[p] <= port_position[p] + 5'd1;
            next_position[p] <= port_position[p];
            next_slot[p]     <= lookup_slot[p];
            next_mask[p]     <= lookup_mask[p];
            next_leader[p]   <= lookup_leader[p];
          end
        end
        next_filled[p] <= !reload[p] && fill_count[next_slot[p]] != 7'd0;
      end
    end
  end

  // Jobs in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active   <= '0;
      job_position <= '0;
      job_slot     <= '0;
      job_mask     <= '0;
      job_beat     <= '0;
      job_filled   <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (start[j]) begin
          job_active[j]   <= 1'b1;
          job_position[j] <= next_position[j];
          job_slot[j]     <= next_slot[j];
          job_mask[j]     <= next_mask[j];
          job_beat[j]     <= {5'd0, grant[j]};
          job_filled[j]   <= fill_count[next_slot[j]];
        end else begin
          if (grant[j]) begin
            job_beat[j] <= job_beat[j] + 6'd1;
          end
          if (job_last[j]) begin
            job_active[j] <= 1'b0;
          end
          job_filled[j] <= fill_count[job_slot[j]];
        end
      end
    end
  end

  // Port busy from start to last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~(finish_valid ? finish_mask : 4'd0)) | take;
    end
  end

  // Credits, saturating at 31
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_overflow[p] = credit[p] && !take[p] && credits[p] == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= '0;
      credit_ok <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        credit_ok[p] <= credit[p] || credits[p] > 5'd1 || (credits[p] == 5'd1 && !take[p]);
        if (credit[p] && !take[p] && credits[p] != 5'd31) begin
          credits[p] <= credits[p] + 5'd1;
        end else if (take[p] && !credit[p]) begin
          credits[p] <= credits[p] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(job_last));
      assert ((take & busy) == 4'd0);
      for (int p = 0; p < 4; p++) begin
        assert (credit_ok[p] == (credits[p] != 5'd0));
      end
      for (int b = 0; b < 4; b++) begin
        assert ($onehot0(grant & {request_bank[3] == 2'(b), request_bank[2] == 2'(b),
                                  request_bank[1] == 2'(b), request_bank[0] == 2'(b)}));
      end
    end
  end

endmodule
