// Reset-skew check of kvg, races D5 to D8
`timescale 1ns/1fs

module reset_skew_tb;

  // pclk runs at exactly a fifteenth of clk, so a pclk edge keeps its place against the core edges
  localparam real PCLK_NS = 12.5;
  localparam real CLK_NS = PCLK_NS / 15.0;
  localparam real CLK_START_NS = 0.25;

  // Held totals must be steady from 65 ps before to 65 ps after a pclk edge that can take them,
  // as in the crossing check
  localparam real WINDOW_NS = 0.065;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BASE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_INDEX = 12'h00C;
  localparam logic [11:0] REG_TILES_FETCHED = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;

  localparam logic [31:0] STATUS_ERRORS = 32'h0000_0F1E;
  localparam logic [31:0] STATUS_RESP_ERROR = 32'h0000_0002;
  localparam logic [15:0] NO_TILE = 16'hFFFF;
  localparam logic [15:0] REPORT_TILE = 16'h0AAA;
  localparam logic [15:0] PENDING_TILE = 16'h0BBB;
  localparam logic [27:0] BASE_PAGE = 28'h0100000;
  localparam logic [27:0] OLD_BASE = 28'h1234567;
  localparam logic [31:0] OLD_HITS = 32'h0001_2345;
  localparam logic [31:0] OLD_TILES = 32'h0001_0ABC;

  // Ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic idx_valid;
  logic [63:0] idx_data;
  wire idx_ready;

  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  logic m_axi_arready;
  logic m_axi_rvalid;
  logic [511:0] m_axi_rdata;
  logic m_axi_rlast;
  logic [1:0] m_axi_rresp;
  wire m_axi_rready;

  wire [3:0] cons_valid;
  wire [3:0] cons_last;
  wire [3:0] cons_error;
  wire [511:0] cons_data [4];
  logic [3:0] cons_credit;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  kvg dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(idx_valid),
    .idx_data(idx_data),
    .idx_ready(idx_ready),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arready(m_axi_arready),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rready(m_axi_rready),
    .cons0_valid(cons_valid[0]),
    .cons1_valid(cons_valid[1]),
    .cons2_valid(cons_valid[2]),
    .cons3_valid(cons_valid[3]),
    .cons0_last(cons_last[0]),
    .cons1_last(cons_last[1]),
    .cons2_last(cons_last[2]),
    .cons3_last(cons_last[3]),
    .cons0_error(cons_error[0]),
    .cons1_error(cons_error[1]),
    .cons2_error(cons_error[2]),
    .cons3_error(cons_error[3]),
    .cons0_data(cons_data[0]),
    .cons1_data(cons_data[1]),
    .cons2_data(cons_data[2]),
    .cons3_data(cons_data[3]),
    .cons0_credit(cons_credit[0]),
    .cons1_credit(cons_credit[1]),
    .cons2_credit(cons_credit[2]),
    .cons3_credit(cons_credit[3]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  string case_name;

  // Results
  int rounds_run;
  int rounds_failed;
  int race_rounds;
  int bench_faults;
  int failure_lines;
  string first_failure;

  function automatic void bench_fault(int round, string message);
    bench_faults++;
    if (first_failure == "") first_failure = $sformatf("round %0d, bench: %s", round, message);
    $display("FAIL round %0d, bench: %s", round, message);
  endfunction

  function automatic void round_done(int round, bit passed, string setting, string outcome);
    rounds_run++;
    if ($test$plusargs("every_round")) $display("round %0d %s, %s: %s", round, passed ? "PASS" : "FAIL", setting, outcome);
    if (passed) return;
    rounds_failed++;
    if (first_failure == "") first_failure = $sformatf("round %0d, %s: %s", round, setting, outcome);
    if (failure_lines < 12) begin
      $display("FAIL round %0d, %s: %s", round, setting, outcome);
      failure_lines++;
    end
  endfunction

  // Clocks
  longint clk_index = -1;
  longint pclk_index = -1;
  real pclk_offset = 0.4;

  function automatic realtime clk_rise(longint index);
    return CLK_START_NS + index * CLK_NS;
  endfunction

  function automatic realtime pclk_rise(longint index);
    return clk_rise(15 * index) + pclk_offset;
  endfunction

  function automatic longint clk_after(realtime at);
    longint index;
    index = longint'($floor((at - CLK_START_NS) / CLK_NS));
    while (index > 0 && clk_rise(index) > at) index--;
    while (clk_rise(index) <= at) index++;
    return index;
  endfunction

  function automatic realtime pclk_rise_after(realtime at, int number);
    longint index;
    index = longint'($floor((at - CLK_START_NS - pclk_offset) / PCLK_NS));
    while (index > 0 && pclk_rise(index) > at) index--;
    while (pclk_rise(index) <= at) index++;
    return pclk_rise(index + number - 1);
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_rise(clk_index + 1) - $realtime);
      clk_index++;
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
    end
  end

  // A change of pclk_offset takes effect at the next rise and must stay below one core cycle
  initial begin
    pclk = 1'b0;
    forever begin
      #(pclk_rise(pclk_index + 1) - $realtime);
      pclk_index++;
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
    end
  end

  // Skewed reset trees
  // Each group of the race reads a copy of the synchronizer output delayed by its own amount.
  // The copies are transport delays, so a pulse shorter than the delay still arrives whole.
  real delay_a_ns;
  real delay_b_ns;
  real delay_c_ns;
  logic core_reset_a = 1'b0;
  logic core_reset_b = 1'b0;
  logic core_reset_c = 1'b0;
  logic apb_reset_a = 1'b0;
  logic apb_reset_b = 1'b0;

  always @(dut.core_rst_n) begin
    if (delay_a_ns > 0.0) core_reset_a <= #(delay_a_ns) dut.core_rst_n;
    else core_reset_a = dut.core_rst_n;
    if (delay_b_ns > 0.0) core_reset_b <= #(delay_b_ns) dut.core_rst_n;
    else core_reset_b = dut.core_rst_n;
    if (delay_c_ns > 0.0) core_reset_c <= #(delay_c_ns) dut.core_rst_n;
    else core_reset_c = dut.core_rst_n;
  end

  always @(dut.apb_rst_n) begin
    if (delay_a_ns > 0.0) apb_reset_a <= #(delay_a_ns) dut.apb_rst_n;
    else apb_reset_a = dut.apb_rst_n;
    if (delay_b_ns > 0.0) apb_reset_b <= #(delay_b_ns) dut.apb_rst_n;
    else apb_reset_b = dut.apb_rst_n;
  end

  function automatic string skew_text(bit late_b, real spread_ns, string group_a, string group_b);
    return $sformatf("%s %0.0f ps after %s", late_b ? group_b : group_a, spread_ns * 1000.0, late_b ? group_a : group_b);
  endfunction

  // Only while the resets are steady
  task automatic set_skew(bit late_b, real spread_ns);
    delay_a_ns = late_b ? 0.0 : spread_ns;
    delay_b_ns = late_b ? spread_ns : 0.0;
    delay_c_ns = 0.0;
  endtask

  // Sequencer, router and arrays
  typedef struct {
    logic [15:0] tile;
    int beat;
    int last_beat;
    int resp_beat;
    longint ready_edge;
  } burst_t;

  logic [63:0] words[$];
  burst_t bursts[$];
  int credits_due;
  logic [15:0] slverr_tile = NO_TILE;
  logic [15:0] early_last_tile = NO_TILE;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin

      // Taken at this edge
      if (idx_valid && idx_ready === 1'b1) void'(words.pop_front());
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        burst_t burst;
        burst.tile = 16'(m_axi_araddr[39:12] - BASE_PAGE);
        burst.beat = 0;
        burst.last_beat = burst.tile == early_last_tile ? 1 : 63;
        burst.resp_beat = burst.tile == slverr_tile ? 63 : -1;
        // The early RLAST must arrive after the report before it has been sent
        burst.ready_edge = clk_index + (burst.tile == early_last_tile ? 80 : 6);
        bursts.push_back(burst);
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (m_axi_rlast) void'(bursts.pop_front());
        else bursts[0].beat++;
      end

      // Next cycle
      idx_valid <= words.size() > 0;
      if (words.size() > 0) idx_data <= words[0];
      m_axi_rvalid <= 1'b0;
      if (bursts.size() > 0 && clk_index >= bursts[0].ready_edge) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rlast <= bursts[0].beat == bursts[0].last_beat;
        m_axi_rresp <= bursts[0].beat == bursts[0].resp_beat ? 2'b10 : 2'b00;
        m_axi_rdata <= {480'h0, bursts[0].tile, 16'(bursts[0].beat)};
      end
      cons_credit <= {3'b000, credits_due > 0};
      if (credits_due > 0) credits_due--;
    end
  end

  // The router and the arrays share rst_n
  always @(negedge rst_n) begin
    words.delete();
    bursts.delete();
    credits_due = 0;
    idx_valid = 1'b0;
    m_axi_rvalid = 1'b0;
    cons_credit = 4'b0000;
  end

  function automatic logic [63:0] step(logic [15:0] tile);
    return {NO_TILE, NO_TILE, NO_TILE, tile};
  endfunction

  // Totals the core held in this round
  bit hits_held[logic [31:0]];
  bit tiles_held[logic [31:0]];

  always @(posedge clk) begin
    if (!$isunknown(dut.hits)) hits_held[dut.hits] = 1'b1;
    if (!$isunknown(dut.tiles_fetched)) tiles_held[dut.tiles_fetched] = 1'b1;
  end

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    // Back to back with a transfer that has just completed at this edge
    if (!(pclk === 1'b1 && $realtime == pclk_rise(pclk_index))) @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 || ++waits > 40) break;
    end
    read_data = apb_pready === 1'b1 ? apb_prdata : 32'hxxxx_xxxx;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // Both resets, so that every round starts from the same state
  task automatic restart(real spread_ns, bit late_b);
    int waits;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    slverr_tile = NO_TILE;
    early_last_tile = NO_TILE;
    #3.0;
    set_skew(late_b, spread_ns);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits++ < 10) @(posedge pclk);
    repeat (80) @(posedge clk);
    hits_held.delete();
    tiles_held.delete();
  endtask

  task automatic start_fetch(logic [15:0] first, logic [15:0] second);
    apb_write(REG_BASE, {4'h0, BASE_PAGE});
    apb_write(REG_CTRL, 32'h1);
    credits_due = 8;
    words.push_back(step(first));
    if (second != NO_TILE) words.push_back(step(second));
  endtask

  // Gives the core edge at which the report request rose, or -1
  task automatic wait_request(output realtime started);
    started = -1.0;
    for (int waits = 0; waits < 2000; waits++) begin
      @(posedge clk);
      #0.001;
      if (dut.event_sync.request === 1'b1) begin
        started = $realtime - 0.001;
        return;
      end
    end
  endtask

  function automatic string report_text(logic [31:0] status, logic [31:0] index);
    return $sformatf("STATUS %08h, ERROR_INDEX %04h", status & ~32'h1, index[15:0]);
  endfunction

  // D5: rst_n while a report is in flight
  // The report of REPORT_TILE is sent and the APB side synchronizes its request while an early
  // RLAST at PENDING_TILE waits in the pending set. rst_n falls before_ns ahead of core edge E,
  // which is shift edges from K3, the last core edge before P3, the pclk edge that captures the
  // held set.
  task automatic report_rst_n_round(int round, int shift, real before_ns, bit late_b, real spread_ns);
    realtime started;
    realtime capture;
    realtime fall;
    longint target;
    logic [31:0] status;
    logic [31:0] index;
    string setting;
    bit passed;

    restart(spread_ns, late_b);
    slverr_tile = REPORT_TILE;
    early_last_tile = PENDING_TILE;
    start_fetch(REPORT_TILE, PENDING_TILE);
    wait_request(started);
    if (started < 0.0) begin
      bench_fault(round, "no report request rose");
      return;
    end
    capture = pclk_rise_after(started, 3);
    target = clk_after(capture - CLK_NS) + shift;
    fall = clk_rise(target) - before_ns;
    setting = $sformatf("rst_n falls %0.0f ps before core edge K3%+0d, K3 being the last before P3, %s", before_ns * 1000.0, shift,
                        skew_text(late_b, spread_ns, "request", "pending set and settle count"));
    if (fall <= $realtime + 0.01) return;

    #(fall - $realtime);
    if (before_ns < spread_ns && fall > pclk_rise_after(started, 1) && fall < capture &&
        dut.event_sync.pending_flags[1] === 1'b1) race_rounds++;
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;

    repeat (100) @(posedge clk);
    apb_read(REG_STATUS, status);
    apb_read(REG_ERROR_INDEX, index);
    status &= STATUS_ERRORS;
    passed = (status == 32'h0 && index == 32'h0) || (status == STATUS_RESP_ERROR && index == {16'h0, REPORT_TILE});
    round_done(round, passed, setting, $sformatf("%s, where the report of %04h is whole (STATUS 00000002, ERROR_INDEX %04h) or absent",
                                                 report_text(status, index), REPORT_TILE, REPORT_TILE));
  endtask

  task automatic run_report_rst_n();
    real befores[6] = '{0.01, 0.05, 0.10, 0.14, 0.19, 0.30};
    real spreads[2] = '{0.15, 0.20};
    int round;
    round = 0;
    foreach (spreads[spread]) begin
      for (int late_b = 0; late_b < 2; late_b++) begin
        for (int shift = -31; shift <= 1; shift++) begin
          foreach (befores[choice]) begin
            report_rst_n_round(++round, shift, befores[choice], late_b, spreads[spread]);
          end
        end
      end
    end
  endtask

  // D6: rst_n against the loads of the held totals
  // The core totals are set to OLD_TILES and OLD_HITS, which the APB side copies. In the first
  // rounds a first rst_n is timed so that its load edge L (edge 67) has a pclk edge pclk_offset after
  // it, and a second rst_n falls offset_ns from L. In the rounds after them, rst_n reaches the
  // acknowledge at core edge E and the request synchronizer and settle count one edge later, while
  // a take is pending. HITS and TILES_FETCHED are read back to back throughout.
  int load_edge = -1;
  bit reading;
  string hits_fault;
  string tiles_fault;

  task automatic read_copies();
    logic [31:0] value;
    while (reading) begin
      apb_read(REG_HITS, value);
      if (!hits_held.exists(value) && hits_fault == "") hits_fault = $sformatf("HITS read %08h", value);
      apb_read(REG_TILES_FETCHED, value);
      if (!tiles_held.exists(value) && tiles_fault == "") tiles_fault = $sformatf("TILES_FETCHED read %08h", value);
    end
  endtask

  // Capture windows of the held totals
  // The pclk edge at which the copies take the held totals counts as capturing, and so do the
  // edges on each side of it, because the acknowledge synchronizer can resolve one edge early or
  // late.
  bit watch_windows;
  string window_fault;
  realtime held_changes[$];
  realtime capture_edges[$];
  int capture_kinds[$];
  realtime pclk_before = -1.0;
  bit capture_next;

  function automatic string capture_name(int kind);
    case (kind)
      0: return "the pclk edge that takes them";
      1: return "the pclk edge before the take";
      default: return "the pclk edge after the take";
    endcase
  endfunction

  function automatic void window_check(realtime changed, realtime edge_at, int kind);
    real offset_ps;
    if (changed < edge_at - WINDOW_NS || changed > edge_at + WINDOW_NS || window_fault != "") return;
    offset_ps = (changed - edge_at) * 1000.0;
    window_fault = $sformatf("held totals (count_sync.held_tiles_fetched, held_hits) changed at %.3f ns, %0.0f ps %s %s at %.3f ns",
                             changed, offset_ps < 0.0 ? -offset_ps : offset_ps, offset_ps < 0.0 ? "before" : "after",
                             capture_name(kind), edge_at);
  endfunction

  function automatic void capture_edge(realtime at, int kind);
    foreach (capture_edges[number]) begin
      if (capture_edges[number] == at) return;
    end
    foreach (held_changes[number]) window_check(held_changes[number], at, kind);
    capture_edges.push_back(at);
    capture_kinds.push_back(kind);
    if (capture_edges.size() > 8) begin
      void'(capture_edges.pop_front());
      void'(capture_kinds.pop_front());
    end
  endfunction

  always @(dut.count_sync.held_tiles_fetched or dut.count_sync.held_hits) begin
    if (watch_windows) begin
      foreach (capture_edges[number]) window_check($realtime, capture_edges[number], capture_kinds[number]);
      held_changes.push_back($realtime);
      if (held_changes.size() > 8) void'(held_changes.pop_front());
    end
  end

  // Values before the edge, since the copy registers update after this block has run
  always @(posedge pclk) begin
    if (watch_windows) begin
      if (capture_next) begin
        capture_next = 1'b0;
        capture_edge($realtime, 2);
      end
      if (dut.count_sync.request === 1'b1 && dut.count_sync.acknowledge_sync === 1'b1 && dut.apb_rst_n === 1'b1) begin
        capture_edge($realtime, 0);
        if (pclk_before >= 0.0) capture_edge(pclk_before, 1);
        capture_next = 1'b1;
      end
      pclk_before = $realtime;
    end
  end

  // The totals are forced for one cycle, because traffic would take 74,565 hits to reach OLD_HITS
  task automatic set_totals();
    logic [31:0] value;
    @(negedge clk);
    force dut.control.event_collect.hits = OLD_HITS;
    force dut.control.event_collect.tiles_fetched = OLD_TILES;
    @(negedge clk);
    release dut.control.event_collect.hits;
    release dut.control.event_collect.tiles_fetched;
    repeat (30) @(posedge pclk);
    apb_read(REG_HITS, value);
    if (value !== OLD_HITS) bench_fault(0, $sformatf("HITS read %08h after the totals were set", value));
  endtask

  task automatic start_reading();
    hits_fault = "";
    tiles_fault = "";
    reading = 1'b1;
    fork
      read_copies();
    join_none
  endtask

  task automatic stop_reading();
    repeat (150) @(posedge clk);
    repeat (6) @(posedge pclk);
    reading = 1'b0;
    wait fork;
  endtask

  // A window fault is reported ahead of the values read
  function automatic void copies_done(int round, string setting, string reset_name);
    string read_text;
    string outcome;
    read_text = hits_fault == "" ? tiles_fault : tiles_fault == "" ? hits_fault : {hits_fault, " and ", tiles_fault};
    outcome = $sformatf("%s, totals that the core never held (HITS %08h and TILES_FETCHED %08h before the %s, %s after it)",
                        read_text, OLD_HITS, OLD_TILES, reset_name, held_after());
    if (window_fault != "") begin
      outcome = read_text == "" ? {window_fault, " while a take was pending"} : {window_fault, " while a take was pending, and ", outcome};
    end
    round_done(round, read_text == "" && window_fault == "", setting, outcome);
    window_fault = "";
  endfunction

  // Releases rst_n so that the load edge of the settle count is the given core edge
  task automatic first_reset(longint load_at);
    realtime rise;
    rise = clk_rise(load_at - load_edge + 1) - 0.3;
    rst_n = 1'b0;
    #(rise - $realtime);
    rst_n = 1'b1;
  endtask

  function automatic longint load_target();
    longint target;
    target = clk_index + load_edge + 10;
    return target + (15 - target % 15) % 15;
  endfunction

  task automatic calibrate_load();
    longint released;
    restart(0.0, 1'b0);
    rst_n = 1'b0;
    #1.0;
    @(negedge clk);
    rst_n = 1'b1;
    released = clk_index + 1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge clk);
      #0.001;
      if (dut.count_sync.acknowledge === 1'b1) begin
        load_edge = int'(clk_index - released + 1);
        return;
      end
    end
    bench_fault(0, "no copy acknowledge after rst_n");
  endtask

  task automatic count_rst_n_round(int round, real offset_ns, real phase_ns, bit late_b, real spread_ns);
    longint load_at;
    realtime fall;
    string setting;

    pclk_offset = phase_ns;
    restart(spread_ns, late_b);
    set_totals();
    load_at = load_target();
    start_reading();
    first_reset(load_at);
    fall = clk_rise(load_at) + offset_ns;
    setting = $sformatf("second rst_n falls %0.0f ps %s load edge %0d, pclk %0.0f ps after it, %s",
                        (offset_ns < 0.0 ? -offset_ns : offset_ns) * 1000.0, offset_ns < 0.0 ? "before" : "after",
                        load_edge, phase_ns * 1000.0,
                        skew_text(late_b, spread_ns, "held totals' bits 15:0", "bits 31:16 and the acknowledge"));
    if (offset_ns < 0.0 && -offset_ns < spread_ns) race_rounds++;

    #(fall - $realtime);
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;

    stop_reading();
    copies_done(round, setting, "first reset");
  endtask

  // Gives the time of the core edge at which the copy acknowledge next rises, or -1
  task automatic wait_acknowledge(output realtime rose);
    bit low;
    rose = -1.0;
    low = 1'b0;
    for (int waits = 0; waits < 400; waits++) begin
      @(posedge clk);
      #0.001;
      if (dut.count_sync.acknowledge === 1'b0) begin
        low = 1'b1;
      end else if (low && dut.count_sync.acknowledge === 1'b1) begin
        rose = $realtime - 0.001;
        return;
      end
    end
  endtask

  // rst_n falls before_ns ahead of core edge E, which is shift edges from K3, the core edge nearest
  // P3. P3 is the third pclk edge after the acknowledge rose, at which the APB side takes the copy,
  // and pclk runs within the capture window of a core edge.
  task automatic count_order_round(int round, int shift, real before_ns, real phase_ns, real spread_ns);
    realtime rose;
    realtime take;
    realtime fall;
    real lead_ns;
    longint target;
    string setting;

    pclk_offset = phase_ns;
    restart(0.0, 1'b0);

    // Request synchronizer and settle count late
    delay_c_ns = spread_ns;
    set_totals();
    start_reading();
    wait_acknowledge(rose);
    if (rose < 0.0) begin
      reading = 1'b0;
      wait fork;
      bench_fault(round, "no copy acknowledge rose");
      return;
    end
    take = pclk_rise_after(rose, 3);
    target = clk_after(take - CLK_NS / 2.0) + shift;
    fall = clk_rise(target) - before_ns;
    lead_ns = take - clk_rise(clk_after(take - CLK_NS / 2.0));
    setting = $sformatf("rst_n falls %0.0f ps before core edge K3%+0d, P3 %0.0f ps %s K3, %s", before_ns * 1000.0, shift,
                        (lead_ns < 0.0 ? -lead_ns : lead_ns) * 1000.0, lead_ns < 0.0 ? "before" : "after",
                        skew_text(1'b1, spread_ns, "the acknowledge", "the request synchronizer and settle count"));
    if (fall <= $realtime + 0.01) begin
      reading = 1'b0;
      wait fork;
      return;
    end

    #(fall - $realtime);
    if (before_ns < spread_ns && dut.count_sync.acknowledge === 1'b1 && dut.count_sync.request === 1'b1) race_rounds++;
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;

    stop_reading();
    copies_done(round, setting, "reset");
  endtask

  function automatic string held_after();
    string hits_text;
    string tiles_text;
    hits_text = "";
    tiles_text = "";
    foreach (hits_held[value]) begin
      if (value != OLD_HITS) hits_text = {hits_text, hits_text == "" ? "" : " ", $sformatf("%08h", value)};
    end
    foreach (tiles_held[value]) begin
      if (value != OLD_TILES) tiles_text = {tiles_text, tiles_text == "" ? "" : " ", $sformatf("%08h", value)};
    end
    return {"HITS ", hits_text, " and TILES_FETCHED ", tiles_text};
  endfunction

  task automatic run_count_rst_n();
    real offsets[15] = '{-1.70, -0.90, -0.40, -0.30, -0.22, -0.19, -0.16, -0.14, -0.10, -0.05, -0.02, 0.03, 0.10, 0.45, 0.90};
    real phases[3] = '{0.4, 0.1, 0.7};
    real spreads[2] = '{0.15, 0.20};
    real befores[3] = '{0.02, 0.12, 0.19};
    real near_phases[2] = '{0.03, 0.80};
    int round;
    calibrate_load();
    if (load_edge < 0) return;
    round = 0;
    foreach (spreads[spread]) begin
      for (int late_b = 0; late_b < 2; late_b++) begin
        foreach (phases[phase]) begin
          foreach (offsets[offset]) begin
            count_rst_n_round(++round, offsets[offset], phases[phase], late_b, spreads[spread]);
          end
        end
      end
    end

    // The acknowledge first, from its rise to the end of the handshake
    foreach (spreads[spread]) begin
      foreach (near_phases[phase]) begin
        for (int shift = -32; shift <= 4; shift++) begin
          foreach (befores[choice]) begin
            count_order_round(++round, shift, befores[choice], near_phases[phase], spreads[spread]);
          end
        end
      end
    end
    pclk_offset = 0.4;
  endtask

  // D7: a presetn pulse against BASE
  // BASE holds OLD_BASE with CTRL.enable at 0. presetn falls offset_ns from pclk edge P.
  task automatic base_presetn_round(int round, real offset_ns, real width_ns, bit late_b, real spread_ns);
    realtime target;
    realtime fall;
    logic [31:0] value;
    logic [31:0] enable;
    string setting;
    int waits;

    restart(spread_ns, late_b);
    apb_write(REG_BASE, {4'h0, OLD_BASE});
    apb_read(REG_BASE, value);
    if (value !== {4'h0, OLD_BASE}) bench_fault(round, $sformatf("BASE read %08h after it was written", value));
    target = pclk_rise_after($realtime + 2.0 * PCLK_NS, 1);
    fall = target + offset_ns;
    setting = $sformatf("presetn low for %0.0f ps from %0.0f ps %s a pclk edge, %s", width_ns * 1000.0,
                        (offset_ns < 0.0 ? -offset_ns : offset_ns) * 1000.0, offset_ns < 0.0 ? "before" : "after",
                        skew_text(late_b, spread_ns, "BASE and CTRL", "reset_seen"));
    if (pclk_rise_after(fall, 1) - fall < spread_ns) race_rounds++;

    #(fall - $realtime);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;

    waits = 0;
    while (apb_pready !== 1'b1 && waits++ < 10) @(posedge pclk);
    apb_read(REG_BASE, value);
    apb_read(REG_CTRL, enable);
    round_done(round, value === 32'h0 && enable === 32'h0, setting,
               $sformatf("BASE read %08h and CTRL %08h after the release, where both must read 0", value, enable));
  endtask

  task automatic run_base_presetn();
    real widths[3] = '{0.1, 0.3, 2.0};
    real spreads[2] = '{0.15, 0.20};
    int round;
    round = 0;
    foreach (spreads[spread]) begin
      for (int late_b = 0; late_b < 2; late_b++) begin
        foreach (widths[width]) begin
          for (int step = 0; step <= 30; step++) begin
            real offset;
            offset = step == 24 ? 0.01 : -1.2 + 0.05 * step;
            base_presetn_round(++round, offset, widths[width], late_b, spreads[spread]);
          end
        end
      end
    end
  endtask

  // D8: presetn against the pclk edge P4 at which STATUS takes a report
  task automatic report_presetn_round(int round, real offset_ns, real width_ns, bit late_b, real spread_ns);
    realtime started;
    realtime taking;
    realtime fall;
    logic [31:0] status;
    logic [31:0] index;
    string setting;
    bit in_flight;
    bit passed;

    restart(spread_ns, late_b);
    slverr_tile = REPORT_TILE;
    start_fetch(REPORT_TILE, NO_TILE);
    wait_request(started);
    if (started < 0.0) begin
      bench_fault(round, "no report request rose");
      return;
    end
    taking = pclk_rise_after(started, 4);
    fall = taking + offset_ns;
    in_flight = fall < taking;
    setting = $sformatf("presetn low for %0.1f ns from %0.0f ps %s P4, %s", width_ns,
                        (offset_ns < 0.0 ? -offset_ns : offset_ns) * 1000.0, offset_ns < 0.0 ? "before" : "after",
                        skew_text(late_b, spread_ns, "STATUS and ERROR_INDEX", "the acknowledge"));
    if (fall <= $realtime + 0.01) return;
    if (in_flight && taking - fall < spread_ns) race_rounds++;

    // STATUS must take the report at P4 when no reset comes first
    if (!in_flight) begin
      #(taking - 0.001 - $realtime);
      if (dut.apb_event_valid !== 1'b1) bench_fault(round, "no report was waiting for STATUS at P4");
    end

    #(fall - $realtime);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;

    repeat (60) @(posedge pclk);
    apb_read(REG_STATUS, status);
    apb_read(REG_ERROR_INDEX, index);
    status &= STATUS_ERRORS;
    if (in_flight) begin
      passed = status == STATUS_RESP_ERROR && index == {16'h0, REPORT_TILE};
      round_done(round, passed, setting, $sformatf("%s after the release, where the report in flight must arrive (STATUS 00000002, ERROR_INDEX %04h)",
                                                   report_text(status, index), REPORT_TILE));
    end else begin
      passed = (status == 32'h0 && index == 32'h0) || (status == STATUS_RESP_ERROR && index == {16'h0, REPORT_TILE});
      round_done(round, passed, setting, $sformatf("%s after the release, where the report taken before presetn is whole or cleared",
                                                   report_text(status, index)));
    end
  endtask

  task automatic run_report_presetn();
    real coarse[8] = '{-25.0, -20.0, -14.0, -9.0, -4.0, -2.0, 3.0, 8.0};
    real widths[2] = '{0.4, 20.0};
    real spreads[2] = '{0.15, 0.20};
    int round;
    round = 0;
    foreach (spreads[spread]) begin
      for (int late_b = 0; late_b < 2; late_b++) begin
        foreach (widths[width]) begin
          for (int step = 0; step < 27 + 8; step++) begin
            real offset;
            if (step >= 27) offset = coarse[step - 27];
            else offset = step == 20 ? 0.01 : -1.0 + 0.05 * step;
            report_presetn_round(++round, offset, widths[width], late_b, spreads[spread]);
          end
        end
      end
    end
  endtask

  // Stops a run that hangs
  initial begin
    #10_000_000;
    $fatal(1, "reset skew: %s stopped at %.0f ns", case_name, $realtime);
  end

  initial begin
    string verdict;
    if (!$value$plusargs("case=%s", case_name)) case_name = "d5_report_rst_n";
    first_failure = "";
    delay_a_ns = 0.0;
    delay_b_ns = 0.0;
    delay_c_ns = 0.0;
    idx_valid = 1'b0;
    idx_data = 64'h0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rlast = 1'b0;
    m_axi_rresp = 2'b00;
    cons_credit = 4'b0000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Group wires of the case
    case (case_name)
      "d5_report_rst_n": begin
        force dut.event_sync.rst_n_d5_a = core_reset_a;
        force dut.event_sync.rst_n_d5_b = core_reset_b;
        force dut.event_sync.rst_n_settle = core_reset_b;
      end
      "d6_count_rst_n": begin
        force dut.count_sync.rst_n_d6_a = core_reset_a;
        force dut.count_sync.rst_n_d6_b = core_reset_b;
        force dut.count_sync.rst_n_d6_c = core_reset_c;
        force dut.event_sync.rst_n_settle = core_reset_c;
        watch_windows = 1'b1;
      end
      "d7_base_presetn": begin
        force dut.apb.rst_n_d7_a = apb_reset_a;
        force dut.apb.rst_n_d7_b = apb_reset_b;
      end
      "d8_report_presetn": begin
        force dut.apb.rst_n_d8_a = apb_reset_a;
        force dut.event_sync.prst_n_d8_b = apb_reset_b;
      end
      default: $fatal(1, "reset skew: unknown case %s", case_name);
    endcase

    case (case_name)
      "d5_report_rst_n": run_report_rst_n();
      "d6_count_rst_n": run_count_rst_n();
      "d7_base_presetn": run_base_presetn();
      default: run_report_presetn();
    endcase

    if (rounds_failed + bench_faults == 0 && race_rounds > 0) begin
      verdict = $sformatf("PASS: %0d rounds, %0d with the reset's fall within the spread before the edge of the race",
                          rounds_run, race_rounds);
    end else if (rounds_failed + bench_faults == 0) begin
      verdict = $sformatf("FAIL: %0d rounds, none with the reset's fall within the spread before the edge of the race", rounds_run);
    end else begin
      verdict = $sformatf("FAIL: %0d of %0d rounds%s (%0d at the race); first %s", rounds_failed, rounds_run,
                          bench_faults > 0 ? $sformatf(" and %0d bench faults", bench_faults) : "", race_rounds, first_failure);
    end
    $display("case %s %s", case_name, verdict);
    if (verdict.substr(0, 3) != "PASS") $fatal(1, "reset skew: %s failed", case_name);
    $finish;
  end

endmodule
