// Counter copies for the APB clock. The APB side raises a request whenever
// the synchronized acknowledge is low, and the core answers by loading a held
// copy of both totals and raising the acknowledge. When the APB side sees
// the acknowledge it takes the held copy and drops the request, so a copy
// is never more than about ten APB cycles old.

module kvg_count_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tiles_fetched,
  input  logic [31:0] hits,
  input  logic        pclk,
  input  logic        prst_n,
  output logic [31:0] tiles_fetched_copy,
  output logic [31:0] hits_copy
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] held_tiles_fetched;
  logic [31:0] held_hits;

  // Core side
  kvg_sync2 request_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_tiles_fetched <= '0;
      held_hits          <= '0;
    end else if (request_sync && !acknowledge) begin
      held_tiles_fetched <= tiles_fetched;
      held_hits          <= hits;
    end
  end

  // APB side
  kvg_sync2 acknowledge_synchronizer (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      tiles_fetched_copy <= '0;
      hits_copy          <= '0;
    end else if (request && acknowledge_sync) begin
      tiles_fetched_copy <= held_tiles_fetched;
      hits_copy          <= held_hits;
    end
  end

endmodule
