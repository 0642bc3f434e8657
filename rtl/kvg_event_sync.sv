// Error events from the core to the APB clock. The core ORs event pulses into
// a pending set, copies it into a held register and raises a request. The APB
// side captures the held set when the synchronized request rises and answers
// with an acknowledge. The core sends the next set only after the request and
// the synchronized acknowledge are both low again.

module kvg_event_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resp_error,
  input  logic        early_last,
  input  logic        missing_last,
  input  logic        stray_beat,
  input  logic [3:0]  credit_overflow,
  input  logic [15:0] marked_index,
  input  logic        pclk,
  input  logic        prst_n,
  output logic        event_valid,
  output logic [3:0]  event_flags,
  output logic [3:0]  event_overflow,
  output logic [15:0] event_index
);

  logic [3:0]  arriving_flags;
  logic        arriving_tile;
  logic [3:0]  pending_flags;
  logic [3:0]  pending_overflow;
  logic [15:0] pending_index;
  logic [3:0]  held_flags;
  logic [3:0]  held_overflow;
  logic [15:0] held_index;
  logic        request;
  logic        acknowledge_sync;
  logic        send;
  logic        request_sync;
  logic        acknowledge;
  logic        capture;

  assign arriving_flags = {stray_beat, missing_last, early_last, resp_error};
  assign arriving_tile  = resp_error | early_last | missing_last;
  assign send           = !request && !acknowledge_sync && (|pending_flags || |pending_overflow);

  // Pending set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_flags    <= '0;
      pending_overflow <= '0;
    end else if (send) begin
      pending_flags    <= arriving_flags;
      pending_overflow <= credit_overflow;
    end else begin
      pending_flags    <= pending_flags | arriving_flags;
      pending_overflow <= pending_overflow | credit_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_index <= '0;
    end else if (arriving_tile) begin
      pending_index <= marked_index;
    end
  end

  // Held set and request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_flags    <= '0;
      held_overflow <= '0;
      held_index    <= '0;
    end else if (send) begin
      held_flags    <= pending_flags;
      held_overflow <= pending_overflow;
      held_index    <= pending_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  kvg_sync2 acknowledge_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // APB side
  kvg_sync2 request_synchronizer (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      acknowledge <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      event_valid <= capture;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      event_flags    <= '0;
      event_overflow <= '0;
      event_index    <= '0;
    end else if (capture) begin
      event_flags    <= held_flags;
      event_overflow <= held_overflow;
      event_index    <= held_index;
    end
  end

endmodule
