// Step FIFO of 16 entries. A released step waits one cycle in a write
// register before it lands at the tail, and that register counts towards
// full. Each entry keeps one unfinished bit per lane, cleared when the job of
// that lane has its last beat granted, and the head leaves once all are clear
// and every port pointer has moved past it.

module kvg_step_fifo (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push_valid,
  input  logic [3:0]            push_job,
  input  logic [3:0][3:0]       push_slot,
  input  logic                  finish_valid,
  input  logic [3:0]            finish_entry,
  input  logic [3:0]            finish_mask,
  input  logic [3:0][4:0]       port_position,
  output logic                  full,
  output logic                  empty,
  output logic [4:0]            tail,
  output logic [15:0][3:0]      entry_job,
  output logic [15:0][3:0][3:0] entry_slot
);

  logic            write_valid;
  logic [3:0]      write_job;
  logic [3:0][3:0] write_slot;

  logic [4:0]       head;
  logic [4:0]       used;
  logic [15:0][3:0] unfinished;
  logic             head_passed;
  logic             pop;

  assign used  = tail - head;
  assign full  = used + {4'd0, write_valid} >= 5'd16;
  assign empty = used == 5'd0 && !write_valid;

  always_comb begin
    head_passed = 1'b1;
    for (int p = 0; p < 4; p++) begin
      if (port_position[p] == head) begin
        head_passed = 1'b0;
      end
    end
  end

  assign pop = used != 5'd0 && unfinished[head[3:0]] == 4'd0 && head_passed;

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_job   <= '0;
      write_slot  <= '0;
    end else begin
      write_valid <= push_valid;
      if (push_valid) begin
        write_job  <= push_job;
        write_slot <= push_slot;
      end
    end
  end

  // Storage and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_job  <= '0;
      entry_slot <= '0;
      unfinished <= '0;
      head       <= '0;
      tail       <= '0;
    end else begin
      if (finish_valid) begin
        unfinished[finish_entry] <= unfinished[finish_entry] & ~finish_mask;
      end
      if (write_valid) begin
        entry_job[tail[3:0]]  <= write_job;
        entry_slot[tail[3:0]] <= write_slot;
        unfinished[tail[3:0]] <= write_job;
        tail                  <= tail + 5'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (used <= 5'd16);
      assert (!(finish_valid && write_valid && finish_entry == tail[3:0]));
    end
  end

endmodule
