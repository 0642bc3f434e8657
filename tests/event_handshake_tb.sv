// Unit bench of the error event crossing after a core reset, at a given core and pclk period.
//
// The event crossing (kvg_event_sync) sits behind the core's reset synchronizer as in kvg. Each
// trial sends one report, cuts it with a core reset pulse of 0.4 core cycles at a swept delay
// after the request rises and at a swept phase of pclk, and raises a new event (a credit
// overflow of port 0) in the first core cycle after the synchronized release. The new event
// waits in the pending set until the settle count ends.
//
// Two things are checked in each trial:
// - function: the new event reaches the APB side exactly once, and the cut report at most once;
// - the rule of the specification (section Control): the APB side's acknowledge of the cut
//   report falls early enough that the core sees it low when the settle count ends. The margin
//   from that fall to the count's end must cover one pclk period, for a request synchronizer
//   that resolves an edge late (a simulation has no metastability), and three core cycles for
//   the acknowledge synchronizer.
//
// Plusargs: +period_ns (core), +pclk_ns, +phases (pclk phases a delay, default 8) and
// +step_ns (delay step, default 0.25). The delays cover six pclk periods. Each trial that fails
// prints a line (LOST, DUPLICATED or SHORT), and the summary line reads "event handshake: core
// P ns, pclk Q ns: N trials, L lost, D duplicated, S short of the rule, worst margin M ns against
// R ns"; $error ends the run when a trial fails.
`timescale 1ns/1ps

module event_handshake_tb;

  real period_ns;
  real pclk_ns;
  real step_ns;
  int  phases;

  logic clk;
  logic pclk;
  logic rst_n_pin;
  logic presetn_pin;
  logic core_rst_n;
  logic apb_rst_n;

  logic        stray_beat;
  logic [3:0]  credit_overflow;
  logic [15:0] marked_index;
  logic        event_valid;
  logic [3:0]  event_flags;
  logic [3:0]  event_overflow;
  logic [15:0] event_index;

  kvg_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (core_rst_n)
  );

  kvg_reset_sync apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn_pin),
    .rst_n_out (apb_rst_n)
  );

  kvg_event_sync dut (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .resp_error      (1'b0),
    .early_last      (1'b0),
    .missing_last    (1'b0),
    .stray_beat      (stray_beat),
    .credit_overflow (credit_overflow),
    .marked_index    (marked_index),
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .event_valid     (event_valid),
    .event_flags     (event_flags),
    .event_overflow  (event_overflow),
    .event_index     (event_index)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7692;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 10.0;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 0.25;
    if (!$value$plusargs("phases=%d", phases)) phases = 8;
  end

  initial begin
    clk = 1'b0;
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever begin
      #(pclk_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // Reports taken by the APB side in the current trial
  int  cut_reports;
  int  new_reports;
  bit  released;
  real acknowledge_fell;

  always @(posedge pclk) begin
    if (event_valid) begin
      if (event_flags[3]) cut_reports++;
      if (event_overflow[0]) begin
        new_reports++;
        if (!released) $display("trial error: the new event arrived before the release");
      end
    end
  end

  // The last fall of the acknowledge before the new report is taken
  always @(negedge dut.acknowledge) if (new_reports == 0) acknowledge_fell = $realtime;

  int  trials;
  int  lost;
  int  duplicated;
  int  short;
  real worst_margin;
  real required_margin;

  task automatic trial(int phase, int delay_step);
    real released_at;
    real settle_end;
    real margin;
    cut_reports = 0;
    new_reports = 0;
    released = 1'b0;

    // A report of a stray beat, sent at a chosen phase of pclk
    @(posedge pclk);
    #(pclk_ns * phase / phases);
    @(negedge clk);
    stray_beat = 1'b1;
    marked_index = 16'(trials);
    @(negedge clk);
    stray_beat = 1'b0;

    // The core reset cuts it
    wait (dut.request === 1'b1);
    #(step_ns * delay_step);
    rst_n_pin = 1'b0;
    #(period_ns * 0.4);
    rst_n_pin = 1'b1;
    released_at = $realtime;

    // A new event in the first cycle after the synchronized release. The settle count's top bit
    // is set at the 64th rising edge after the release.
    wait (core_rst_n === 1'b1);
    settle_end = $realtime + 64.0 * period_ns;
    @(negedge clk);
    released = 1'b1;
    credit_overflow = 4'b0001;
    @(negedge clk);
    credit_overflow = 4'b0000;

    // Both clocks settle: the new report's handshake ends within a few pclk periods
    repeat (24) @(posedge pclk);
    repeat (80) @(posedge clk);
    if (dut.request !== 1'b0 || dut.acknowledge !== 1'b0 || dut.settle_count[6] !== 1'b1) begin
      $display("trial error: phase %0d delay %0.2f ns: the handshake did not settle", phase, step_ns * delay_step);
      lost++;
    end

    if (new_reports != 1) begin
      $display("LOST phase %0d delay %0.2f ns: the new event arrived %0d times, the cut report %0d times",
               phase, step_ns * delay_step, new_reports, cut_reports);
      if (new_reports == 0) lost++;
      else duplicated++;
    end else if (cut_reports > 1) begin
      $display("DUPLICATED phase %0d delay %0.2f ns: the cut report arrived %0d times", phase, step_ns * delay_step, cut_reports);
      duplicated++;
    end

    // The stale acknowledge of the cut report must fall before the settle count ends
    if (acknowledge_fell > released_at) begin
      margin = settle_end - acknowledge_fell;
      if (margin < worst_margin) worst_margin = margin;
      if (margin < required_margin) begin
        $display("SHORT phase %0d delay %0.2f ns: the acknowledge fell %0.2f ns before the settle count ended",
                 phase, step_ns * delay_step, margin);
        short++;
      end
    end
    trials++;
  endtask

  initial begin
    int delays;
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    stray_beat = 1'b0;
    credit_overflow = 4'b0000;
    marked_index = 16'h0000;
    trials = 0;
    lost = 0;
    duplicated = 0;
    short = 0;
    worst_margin = 1.0e9;
    required_margin = pclk_ns + 3.0 * period_ns;
    acknowledge_fell = 0.0;
    #1;
    #40;
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    repeat (80) @(posedge clk);
    repeat (8) @(posedge pclk);

    delays = $rtoi(6.0 * pclk_ns / step_ns);
    for (int delay_step = 0; delay_step <= delays; delay_step++) begin
      for (int phase = 0; phase < phases; phase++) begin
        trial(phase, delay_step);
      end
    end

    $display("event handshake: core %0.4f ns, pclk %0.3f ns: %0d trials, %0d lost, %0d duplicated, %0d short of the rule, worst margin %0.2f ns against %0.2f ns",
             period_ns, pclk_ns, trials, lost, duplicated, short, worst_margin, required_margin);
    if (trials == 0 || lost != 0 || duplicated != 0 || short != 0) $error("event handshake failed");
    $finish;
  end

endmodule
