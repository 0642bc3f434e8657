// Reset-domain crossing check of kvg, each reset alone against the capturing edges of its crossings
`timescale 1ns/1fs

module reset_crossing_tb;

  localparam real CLK_NS = 0.8333;
  localparam real CLK_START_NS = 0.25;
  localparam real PCLK_START_NS = 3.217;

  // A crossing register must hold from 65 ps before to 65 ps after the edge that captures it.
  // That covers the kit flop's worst setup (35.9 ps) and hold (52.1 ps) at SS over every slew of
  // its tables (DFFHQNx1_ASAP7_75t_L), plus the clock uncertainties of the targets (25 and 8 ps).
  localparam real SETUP_NS = 0.065;
  localparam real HOLD_NS = 0.065;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_BASE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR_INDEX = 12'h00C;
  localparam logic [11:0] REG_TILES_FETCHED = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;
  localparam logic [11:0] REG_LOOKAHEAD = 12'h018;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_0F1E;
  localparam logic [15:0] NO_TILE = 16'hFFFF;

  localparam int REPORT = 0;
  localparam int COUNT = 1;
  localparam int BASE = 2;

  localparam int SENT = 0;
  localparam int TAKEN = 1;
  localparam int CUT = 2;
  localparam int LOST = 3;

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
  real pclk_ns;

  // Results
  int round_number;
  int rounds_run;
  int rounds_failed;
  int round_faults;
  int window_faults;
  int outcome_faults;
  int bench_faults;
  int window_rounds;
  int outside_faults;
  int failure_lines;
  string first_failure;
  string first_of_case;
  int case_crossing = -1;

  // The crossing argument names the handshake that a failure concerns, or is -1
  function automatic void fail(string kind, string message, int crossing = -1);
    string line;
    round_faults++;
    if (round_number == 0) outside_faults++;
    if (kind == "window") window_faults++;
    else if (kind == "bench") bench_faults++;
    else outcome_faults++;
    line = $sformatf("round %0d at %.3f ns: %s", round_number, $realtime, message);
    if (first_failure == "") first_failure = line;
    if (first_of_case == "" && crossing >= 0 && crossing == case_crossing) first_of_case = line;
    if (failure_lines < 30) begin
      $display("FAIL %s", line);
      failure_lines++;
    end
  endfunction

  function automatic void start_round(int number);
    round_number = number;
    round_faults = 0;
  endfunction

  function automatic void end_round();
    rounds_run++;
    if (round_faults > 0) rounds_failed++;
  endfunction

  // Random numbers for faults and phases
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  // Core clock
  // Edge k rises at CLK_START_NS + k * CLK_NS, so the bench can place events against any edge.
  longint clk_index = -1;

  function automatic realtime clk_rise(longint index);
    return CLK_START_NS + index * CLK_NS;
  endfunction

  function automatic longint clk_nearest(realtime at);
    return longint'($floor((at - CLK_START_NS) / CLK_NS + 0.5));
  endfunction

  function automatic longint clk_after(realtime at);
    longint index;
    index = longint'($floor((at - CLK_START_NS) / CLK_NS)) + 1;
    while (clk_rise(index) <= at) index++;
    while (index > 0 && clk_rise(index - 1) > at) index--;
    return index;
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

  // APB clock
  // Rises at pclk_anchor + k * pclk_ns. A round moves the phase by lengthening one low phase by
  // less than a core cycle, at a time when no reset is near.
  realtime pclk_anchor;
  longint pclk_count;
  realtime realign_at;
  bit realign_asked;

  function automatic realtime pclk_rise_after(realtime at, int number);
    longint index;
    index = longint'($floor((at - pclk_anchor) / pclk_ns)) + 1;
    if (index < 0) index = 0;
    while (index > 0 && pclk_anchor + (index - 1) * pclk_ns > at) index--;
    while (pclk_anchor + index * pclk_ns <= at) index++;
    return pclk_anchor + (index + number - 1) * pclk_ns;
  endfunction

  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 10.0;
    pclk = 1'b0;
    pclk_anchor = PCLK_START_NS;
    pclk_count = 0;
    realign_asked = 1'b0;
    forever begin
      #(pclk_anchor + pclk_count * pclk_ns - $realtime);
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
      if (realign_asked) begin
        if (realign_at < $realtime + pclk_ns / 2.0 - 1.0e-6) $fatal(1, "reset crossing: pclk phase asked too late");
        pclk_anchor = realign_at;
        pclk_count = 0;
        realign_asked = 1'b0;
      end else begin
        pclk_count++;
      end
    end
  end

  // The next rise comes at the first core edge plus phase_ns that lies a full pclk period or more
  // after the present rise
  task automatic realign_pclk(real phase_ns);
    longint index;
    @(posedge pclk);
    index = clk_after($realtime + pclk_ns - phase_ns - 1.0e-6);
    realign_at = clk_rise(index) + phase_ns;
    realign_asked = 1'b1;
    @(posedge pclk);
    if ($realtime < realign_at - 1.0e-6 || $realtime > realign_at + 1.0e-6) begin
      fail("bench", $sformatf("pclk rose at %.6f ns, asked for %.6f ns", $realtime, realign_at));
    end
  endtask

  // Reset edges
  // Edges after a release are counted from 1, as the interface specification counts them
  int release_edges = -1;
  int apb_release_edges = -1;
  bit core_live;

  // Counter copy across rst_n
  bit settle_check;
  bit settle_holding;
  longint settle_first_edge;
  logic [63:0] settle_totals;

  // Sequencer, router and arrays
  typedef struct {
    logic [27:0] page;
    int sent;
    int last_beat;
    int resp_beat;
    bit hold;
    longint ready_edge;
  } burst_t;

  logic [63:0] words[$];
  bit traffic_on;
  bit faults_on;
  int tile_next;
  int tile_previous;
  int words_outstanding;
  bit word_taken;
  bit beat_taken;
  int allowed_pages[logic [27:0]];
  logic [27:0] entry_base;

  burst_t bursts[$];
  int ars_taken;
  int reads_checked;
  int copies_checked;
  bit stray_offered;
  logic [27:0] hold_page;
  bit hold_armed;
  longint hold_release_edge;
  bit memory_holding;

  int credits_due[3];
  int port3_due;
  int port3_credits;

  // Register copies as software sees them
  logic model_enable;
  logic [27:0] model_base;
  logic [31:0] model_status;
  logic [15:0] model_error_index;
  logic [27:0] base_expect;
  bit base_clear_pending;

  // Core totals seen, for the counter copies
  bit pairs_seen[logic [63:0]];
  bit tiles_seen[logic [31:0]];
  bit hits_seen[logic [31:0]];
  logic [63:0] last_pair;

  // Error reports
  typedef struct {
    logic [3:0] flags;
    logic [3:0] overflow;
    logic [15:0] index;
    realtime sent;
    int state;
    bit duplicate_allowed;
    bit in_flight_at_presetn;
  } report_t;

  report_t reports[$];
  int reports_sent;
  int reports_taken;
  int cut_taken;
  int cut_lost;
  int duplicates_taken;
  int stray_reports;

  // Entries into the enabled state
  int entries;
  longint entry_edge;
  bit entry_check;
  logic [27:0] entry_expected;
  longint idle_edge;
  longint watch_idle_from;

  function automatic logic [63:0] step_word(int tile, int previous);
    logic [15:0] lane;
    logic [15:0] other;
    lane = 16'(tile);
    other = previous < 0 ? NO_TILE : 16'(previous);
    return {NO_TILE, other, lane, lane};
  endfunction

  function automatic int new_tile();
    int tile;
    tile = tile_next;
    tile_next = tile_next == 65000 ? 1 : tile_next + 1;
    return tile;
  endfunction

  function automatic logic [63:0] next_word();
    int tile;
    logic [63:0] word;
    tile = new_tile();
    word = step_word(tile, tile_previous);
    tile_previous = tile;
    return word;
  endfunction

  // Capture windows
  realtime change_times[3][$];
  realtime edge_times[3][$];
  int edge_kinds[3][$];
  bit next_edge_pending[3];

  function automatic string crossing_name(int crossing);
    case (crossing)
      REPORT: return "held report (event_sync.held_flags, held_overflow, held_index)";
      COUNT: return "held totals (count_sync.held_tiles_fetched, held_hits)";
      default: return "BASE (apb.base)";
    endcase
  endfunction

  function automatic string edge_name(int crossing, int kind);
    string clock;
    clock = crossing == BASE ? "clk" : "pclk";
    case (kind)
      0: return $sformatf("the %s edge that captures it", clock);
      1: return $sformatf("the %s edge before the capturing one", clock);
      default: return $sformatf("the %s edge after the capturing one", clock);
    endcase
  endfunction

  function automatic void window_check(int crossing, realtime changed, realtime edge_at, int kind);
    real offset_ps;
    if (changed >= edge_at - SETUP_NS && changed <= edge_at + HOLD_NS) begin
      offset_ps = (changed - edge_at) * 1000.0;
      fail("window", $sformatf("%s changed at %.3f ns, %.0f ps %s %s at %.3f ns", crossing_name(crossing), changed,
                               offset_ps < 0.0 ? -offset_ps : offset_ps, offset_ps < 0.0 ? "before" : "after",
                               edge_name(crossing, kind), edge_at), crossing);
    end
  endfunction

  function automatic void window_edge(int crossing, realtime at, int kind);
    for (int number = 0; number < edge_times[crossing].size(); number++) begin
      if (edge_times[crossing][number] == at) return;
    end
    for (int number = 0; number < change_times[crossing].size(); number++) begin
      window_check(crossing, change_times[crossing][number], at, kind);
    end
    edge_times[crossing].push_back(at);
    edge_kinds[crossing].push_back(kind);
    if (edge_times[crossing].size() > 12) begin
      void'(edge_times[crossing].pop_front());
      void'(edge_kinds[crossing].pop_front());
    end
  endfunction

  function automatic void window_change(int crossing);
    realtime now;
    now = $realtime;
    if (change_times[crossing].size() > 0 && change_times[crossing][$] == now) return;
    for (int number = 0; number < edge_times[crossing].size(); number++) begin
      window_check(crossing, now, edge_times[crossing][number], edge_kinds[crossing][number]);
    end
    change_times[crossing].push_back(now);
    if (change_times[crossing].size() > 32) void'(change_times[crossing].pop_front());
  endfunction

  // A synchronizer ahead of the enable can resolve one edge early or late, so the edges on both
  // sides of a capturing edge count as capturing too
  function automatic void capture_edge(int crossing, realtime at, realtime previous);
    window_edge(crossing, at, 0);
    window_edge(crossing, previous, 1);
    next_edge_pending[crossing] = 1'b1;
  endfunction

  always @(dut.event_sync.held_flags or dut.event_sync.held_overflow or dut.event_sync.held_index) window_change(REPORT);
  always @(dut.count_sync.held_tiles_fetched or dut.count_sync.held_hits) window_change(COUNT);
  always @(dut.apb.base) window_change(BASE);

  // Capturing edges seen, for the rounds that aim at them
  realtime report_captures[$];
  realtime count_captures[$];

  function automatic bit captured_at(int crossing, realtime at);
    realtime seen[$];
    seen = crossing == REPORT ? report_captures : count_captures;
    foreach (seen[number]) begin
      if (seen[number] > at - 1.0e-6 && seen[number] < at + 1.0e-6) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core clock edge
  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_edges >= 0) release_edges++;
    core_live = rst_n === 1'b1 && release_edges >= 3;
    watch_core();
    if (core_live) begin
      take_word();
      take_address();
      take_beat();
      take_credits();
    end else begin
      word_taken = 1'b0;
      beat_taken = 1'b0;
    end
    watch_ports();
    drive_core();
  end

  task automatic watch_core();
    logic [63:0] pair;

    // Totals
    pair = {dut.tiles_fetched, dut.hits};
    if (!$isunknown(pair) && pair !== last_pair) begin
      pairs_seen[pair] = 1'b1;
      tiles_seen[pair[63:32]] = 1'b1;
      hits_seen[pair[31:0]] = 1'b1;
      last_pair = pair;
    end

    // BASE capture
    if (next_edge_pending[BASE]) begin
      next_edge_pending[BASE] = 1'b0;
      window_edge(BASE, $realtime, 2);
    end
    if (dut.control.enter === 1'b1 && dut.core_rst_n === 1'b1) begin
      capture_edge(BASE, $realtime, $realtime - CLK_NS);
      entries++;
      entry_edge = clk_index;
      entry_check = 1'b1;
      entry_expected = base_expect;
      entry_base = base_expect;
    end
    if (base_clear_pending && dut.core_enable === 1'b0) begin
      base_expect = 28'h0;
      base_clear_pending = 1'b0;
    end
    if (watch_idle_from >= 0 && clk_index >= watch_idle_from && idle_edge < 0 && dut.control.idle === 1'b1) idle_edge = clk_index;

    // Reports sent
    if (dut.event_sync.send === 1'b1 && dut.core_rst_n === 1'b1) begin
      report_t report;
      report.flags = dut.event_sync.pending_flags;
      report.overflow = dut.event_sync.pending_overflow;
      report.index = dut.event_sync.pending_index;
      report.sent = $realtime;
      report.state = SENT;
      report.duplicate_allowed = 1'b0;
      report.in_flight_at_presetn = 1'b0;
      reports.push_back(report);
      reports_sent++;
      if (release_edges >= 0 && release_edges < 67) begin
        fail("outcome", $sformatf("a report was sent at edge %0d after the core reset, before edge 67", release_edges), REPORT);
      end
    end
  endtask

  always @(negedge clk) begin
    if (entry_check) begin
      entry_check = 1'b0;
      if (dut.control.fetch.tile_base !== entry_expected) begin
        fail("outcome", $sformatf("the core entered the enabled state with BASE %07h, software wrote %07h",
                                  dut.control.fetch.tile_base, entry_expected), BASE);
      end
    end
    if (settle_holding && clk_index >= settle_first_edge) check_settle();
  end

  // From the first core edge of a reset through edge 66 after its release, the acknowledge stays
  // low and the held totals keep the value they had when rst_n fell. Only the first fault of a
  // reset is reported, since the rest follow from it.
  function automatic void check_settle();
    logic [63:0] totals;
    string at_edge;
    if (release_edges >= 67) begin
      settle_holding = 1'b0;
      return;
    end
    totals = {dut.count_sync.held_tiles_fetched, dut.count_sync.held_hits};
    at_edge = release_edges > 0 ? $sformatf("at clk edge %0d after rst_n rose", release_edges) : "at a clk edge in reset";
    if (dut.count_sync.acknowledge !== 1'b0) begin
      fail("outcome", $sformatf("count_sync.acknowledge %b %s, before edge 67 (request_sync %b, event_sync.settle_count %0d)",
                                dut.count_sync.acknowledge, at_edge, dut.count_sync.request_sync, dut.event_sync.settle_count), COUNT);
      settle_holding = 1'b0;
    end else if (totals !== settle_totals) begin
      fail("outcome", $sformatf("%s went from %0d and %0d to %0d and %0d %s, before edge 67", crossing_name(COUNT),
                                settle_totals[63:32], settle_totals[31:0], totals[63:32], totals[31:0], at_edge), COUNT);
      settle_holding = 1'b0;
    end
  endfunction

  task automatic take_word();
    word_taken = 1'b0;
    if (idx_valid && idx_ready === 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] index;
        index = idx_data[16 * lane +: 16];
        if (index != NO_TILE) allowed_pages[entry_base + {12'h0, index}] = 1;
      end
      void'(words.pop_front());
      words_outstanding++;
      word_taken = 1'b1;
    end
  endtask

  task automatic take_address();
    if ($isunknown(m_axi_arvalid) || (m_axi_arvalid === 1'b1 && $isunknown(m_axi_araddr))) begin
      fail("outcome", $sformatf("unknown AR: valid %b address %h", m_axi_arvalid, m_axi_araddr));
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      burst_t burst;
      burst.page = m_axi_araddr[39:12];
      if (!allowed_pages.exists(burst.page)) begin
        fail("outcome", $sformatf("ARADDR %010h is not BASE + index of a taken word (BASE at the last entry %07h)",
                                  m_axi_araddr, entry_base), BASE);
      end
      burst.sent = 0;
      burst.last_beat = 63;
      burst.resp_beat = -1;
      burst.hold = hold_armed && burst.page == hold_page;
      if (burst.hold) begin
        hold_armed = 1'b0;
      end else if (faults_on) begin
        int choice;
        choice = random_below(100);
        if (choice < 15) burst.resp_beat = random_below(64);
        else if (choice < 30) burst.last_beat = 1 + random_below(62);
      end
      burst.ready_edge = clk_index + 8 + random_below(8);
      bursts.push_back(burst);
      ars_taken++;
    end
  endtask

  task automatic take_beat();
    beat_taken = 1'b0;
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      beat_taken = 1'b1;
      if (stray_offered) begin
        stray_offered = 1'b0;
      end else if (bursts.size() > 0) begin
        bursts[0].sent++;
        if (m_axi_rlast) begin
          void'(bursts.pop_front());
          if (words_outstanding > 0) words_outstanding--;
        end
      end else begin
        fail("bench", "a beat was taken with no burst to send");
      end
    end
  endtask

  task automatic take_credits();
    if (cons_credit[3] && port3_credits < 31) port3_credits++;
  endtask

  task automatic watch_ports();
    for (int port = 0; port < 3; port++) begin
      if (cons_valid[port] === 1'b1 && cons_last[port] === 1'b1) credits_due[port]++;
    end
  endtask

  task automatic drive_core();
    if (rst_n !== 1'b1) return;

    // Sequencer
    if (idx_valid && !word_taken) begin
      idx_valid <= 1'b1;
    end else begin
      if (words.size() == 0 && traffic_on && words_outstanding < 3) words.push_back(next_word());
      if (words.size() > 0) begin
        idx_valid <= 1'b1;
        idx_data <= words[0];
      end else begin
        idx_valid <= 1'b0;
      end
    end

    // Router and memory
    m_axi_arready <= random_below(100) < 80;
    memory_holding = 1'b0;
    if (!(m_axi_rvalid && !beat_taken)) begin
      m_axi_rvalid <= 1'b0;
      if (bursts.size() > 0 && clk_index + 1 >= bursts[0].ready_edge) begin
        burst_t burst;
        burst = bursts[0];
        if (burst.hold && burst.sent == burst.last_beat && clk_index + 1 < hold_release_edge) begin
          memory_holding = 1'b1;
        end else begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= {448'h0, 4'h0, burst.page, 16'(burst.sent), 16'h0};
          m_axi_rlast <= burst.sent == burst.last_beat;
          m_axi_rresp <= burst.sent == burst.resp_beat ? 2'b10 : 2'b00;
        end
      end
    end

    // Arrays
    // A pulse held over the release is counted at edge 3, so nothing changes before it
    if (release_edges >= 3) begin
      logic [3:0] pulse;
      pulse = 4'b0000;
      for (int port = 0; port < 3; port++) begin
        if (release_edges >= 16 && credits_due[port] > 0) begin
          pulse[port] = 1'b1;
          credits_due[port]--;
        end
      end
      if (port3_due > 0) begin
        pulse[3] = 1'b1;
        port3_due--;
      end
      cons_credit <= pulse;
    end
  endtask

  // rst_n: the sequencer, the router and the arrays reset with the block
  always @(negedge rst_n) begin
    if (release_edges >= 0 || clk_index > 4) core_reset_event();
  end

  task automatic core_reset_event();
    release_edges = -1;
    core_live = 1'b0;
    words.delete();
    words_outstanding = 0;
    idx_valid = 1'b0;
    bursts.delete();
    m_axi_rvalid = 1'b0;
    stray_offered = 1'b0;
    hold_armed = 1'b0;
    cons_credit = 4'b0000;
    for (int port = 0; port < 3; port++) credits_due[port] = 0;
    port3_due = 0;
    port3_credits = 0;
    allowed_pages.delete();
    tile_previous = -1;
    foreach (reports[number]) if (reports[number].state == SENT) reports[number].state = CUT;
    if (settle_check) begin
      settle_holding = 1'b1;
      settle_first_edge = clk_index + 1;
      settle_totals = {dut.count_sync.held_tiles_fetched, dut.count_sync.held_hits};
    end
    #0.01;
    if (idx_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || cons_valid !== 4'b0000 ||
        cons_last !== 4'b0000 || cons_error !== 4'b0000) begin
      fail("outcome", "a core output did not fall at once with rst_n");
    end
  endtask

  // Release between edges. Something is offered on every input from the first cycle on: a
  // credit on port 3 and, if asked, a stray R beat, both taken at edge 3, and an index word.
  task automatic release_core(bit stray);
    rst_n = 1'b1;
    release_edges = 0;
    for (int port = 0; port < 3; port++) credits_due[port] = 8;
    cons_credit = 4'b1000;
    port3_due = 30;
    if (stray) begin
      stray_offered = 1'b1;
      m_axi_rvalid = 1'b1;
      m_axi_rlast = 1'b1;
      m_axi_rresp = 2'b00;
      m_axi_rdata = '0;
    end
    if (traffic_on) begin
      words.push_back(next_word());
      idx_valid = 1'b1;
      idx_data = words[0];
    end
  endtask

  // APB clock edge
  realtime pclk_previous;
  logic [31:0] expect_value;
  int expect_kind;
  int expect_topic;
  bit expect_error;
  bit expect_set;
  logic [63:0] last_copy;

  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_release_edges >= 0) apb_release_edges++;
    watch_apb_ready();
    watch_captures();
    watch_copies();
    watch_response();
    update_registers();
  end

  task automatic watch_apb_ready();
    logic expected;
    if (apb_release_edges < 0) return;
    expected = presetn === 1'b1 && apb_release_edges >= 4;
    if (apb_pready !== expected) begin
      fail("outcome", $sformatf("PREADY %b at pclk edge %0d after presetn rose", apb_pready, apb_release_edges));
    end
  endtask

  task automatic watch_captures();
    realtime now;
    now = $realtime;
    for (int crossing = REPORT; crossing <= COUNT; crossing++) begin
      if (next_edge_pending[crossing]) begin
        next_edge_pending[crossing] = 1'b0;
        window_edge(crossing, now, 2);
      end
    end
    if (dut.event_sync.capture === 1'b1 && dut.apb_rst_n === 1'b1) begin
      capture_edge(REPORT, now, pclk_previous);
      report_captures.push_back(now);
      if (report_captures.size() > 8) void'(report_captures.pop_front());
    end
    if (dut.count_sync.request === 1'b1 && dut.count_sync.acknowledge_sync === 1'b1 && dut.apb_rst_n === 1'b1) begin
      capture_edge(COUNT, now, pclk_previous);
      count_captures.push_back(now);
      if (count_captures.size() > 8) void'(count_captures.pop_front());
    end
    pclk_previous = now;
  endtask

  // Copies as the APB side holds them
  task automatic watch_copies();
    logic [63:0] copy;
    copy = {dut.apb_tiles_fetched, dut.apb_hits};
    if (dut.apb_rst_n !== 1'b1 || copy === last_copy) return;
    last_copy = copy;
    copies_checked++;
    if ($isunknown(copy)) begin
      fail("outcome", $sformatf("counter copies unknown: TILES_FETCHED %h HITS %h", copy[63:32], copy[31:0]), COUNT);
    end else if (!pairs_seen.exists(copy)) begin
      fail("outcome", $sformatf("counter copies TILES_FETCHED %0d HITS %0d are no pair of totals that the core held",
                                copy[63:32], copy[31:0]), COUNT);
    end
  endtask

  // Read data and PSLVERR against the registers at the edge that loads them
  task automatic watch_response();
    if (dut.apb_rst_n !== 1'b1) begin
      expect_set = 1'b0;
      return;
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) check_response();
    if (apb_psel === 1'b1 && !(apb_penable === 1'b1 && apb_pready === 1'b1)) begin
      logic [11:0] offset;
      offset = {apb_paddr[11:2], 2'b00};
      expect_set = 1'b1;
      expect_kind = 0;
      expect_topic = offset == REG_STATUS || offset == REG_ERROR_INDEX ? REPORT : offset == REG_BASE ? BASE : -1;
      expect_error = apb_pwrite === 1'b1 && offset == REG_BASE && model_enable;
      expect_value = 32'h0;
      if (apb_pwrite !== 1'b1) begin
        case (offset)
          REG_CTRL: expect_value = {31'h0, model_enable};
          REG_BASE: expect_value = {4'h0, model_base};
          REG_STATUS: begin
            expect_value = model_status;
            expect_kind = 1;
          end
          REG_ERROR_INDEX: expect_value = {16'h0, model_error_index};
          REG_TILES_FETCHED: expect_kind = 2;
          REG_HITS: expect_kind = 3;
          REG_LOOKAHEAD: expect_value = 32'd6;
          default: expect_error = 1'b1;
        endcase
      end
    end
  endtask

  task automatic check_response();
    string what;
    what = $sformatf("APB %s at %03h", apb_pwrite ? "write" : "read", apb_paddr);
    if (!expect_set) begin
      fail("bench", $sformatf("%s completed with no setup phase seen", what));
      return;
    end
    expect_set = 1'b0;
    if (apb_pslverr !== expect_error) fail("outcome", $sformatf("%s: PSLVERR %b, expected %b", what, apb_pslverr, expect_error));
    if (apb_pwrite === 1'b1) return;
    reads_checked++;
    if ($isunknown(apb_prdata)) begin
      fail("outcome", $sformatf("%s returned %h", what, apb_prdata));
      return;
    end
    case (expect_kind)
      1: begin
        if ((apb_prdata & ~32'h1) !== expect_value) begin
          fail("outcome", $sformatf("%s: STATUS %08h, expected %08h (busy aside)", what, apb_prdata, expect_value), REPORT);
        end
      end
      2: begin
        if (!tiles_seen.exists(apb_prdata)) begin
          fail("outcome", $sformatf("%s: TILES_FETCHED %0d is no total that the core held", what, apb_prdata), COUNT);
        end
      end
      3: begin
        if (!hits_seen.exists(apb_prdata)) begin
          fail("outcome", $sformatf("%s: HITS %0d is no total that the core held", what, apb_prdata), COUNT);
        end
      end
      default: begin
        if (apb_prdata !== expect_value) begin
          fail("outcome", $sformatf("%s: %08h, expected %08h", what, apb_prdata, expect_value), expect_topic);
        end
      end
    endcase
  endtask

  // Registers as the interface specification defines them
  task automatic update_registers();
    logic [31:0] cleared;
    logic [2:0] tile_clear;
    if (dut.apb_rst_n !== 1'b1) begin
      model_enable = 1'b0;
      model_base = 28'h0;
      model_status = 32'h0;
      model_error_index = 16'h0;
      return;
    end
    cleared = 32'h0;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1) begin
      case ({apb_paddr[11:2], 2'b00})
        REG_CTRL: model_enable = apb_pwdata[0];
        REG_BASE: begin
          if (!model_enable) begin
            model_base = apb_pwdata[27:0];
            base_expect = apb_pwdata[27:0];
            base_clear_pending = 1'b0;
          end
        end
        REG_STATUS: cleared = apb_pwdata & STATUS_STICKY;
        default: ;
      endcase
    end
    tile_clear = cleared[3:1];
    if (dut.apb_event_valid === 1'b1) begin
      logic [3:0] flags;
      logic [3:0] overflow;
      logic [15:0] index;
      flags = dut.apb_event_flags;
      overflow = dut.apb_event_overflow;
      index = dut.apb_event_index;
      take_report(flags, overflow, index);
      if (|flags[2:0] && !(|(model_status[3:1] & ~tile_clear))) model_error_index = index;
      model_status = (model_status & ~cleared) | {20'h0, overflow, 3'b000, flags, 1'b0};
    end else begin
      model_status = model_status & ~cleared;
    end
  endtask

  // A report taken into STATUS must be one that the core sent, whole. Reports travel one at a
  // time and in order, so a report passed over is lost unless rst_n cut it.
  function automatic string report_text(report_t report);
    return $sformatf("sent at %.3f ns, flags %b overflow %b index %04h%s", report.sent, report.flags, report.overflow,
                     report.index, report.in_flight_at_presetn ? ", in flight when presetn fell" : "");
  endfunction

  function automatic void take_report(logic [3:0] flags, logic [3:0] overflow, logic [15:0] index);
    string content;
    int match;
    content = $sformatf("flags %b overflow %b index %04h", flags, overflow, index);
    if ($isunknown({flags, overflow, index})) begin
      fail("outcome", $sformatf("report taken into STATUS is unknown: %s", content), REPORT);
      return;
    end
    if (apb_release_edges >= 0 && apb_release_edges < 6) begin
      fail("outcome", $sformatf("report taken into STATUS at pclk edge %0d after presetn rose, before edge 6", apb_release_edges), REPORT);
    end
    if (flags == 4'h0 && overflow == 4'h0) begin
      foreach (reports[number]) begin
        if (reports[number].state == CUT) begin
          reports[number].state = LOST;
          cut_lost++;
          return;
        end
      end
      fail("outcome", "an empty report was taken into STATUS with no report cut by rst_n", REPORT);
      return;
    end
    match = -1;
    foreach (reports[number]) begin
      if (match < 0 && (reports[number].state == SENT || reports[number].state == CUT) && reports[number].flags == flags &&
          reports[number].overflow == overflow && reports[number].index == index) begin
        match = number;
      end
    end
    if (match >= 0) begin
      for (int older = 0; older < match; older++) begin
        if (reports[older].state == CUT) begin
          reports[older].state = LOST;
          cut_lost++;
        end else if (reports[older].state == SENT) begin
          fail("outcome", $sformatf("report %s never reached STATUS, a later one did", report_text(reports[older])), REPORT);
          reports[older].state = LOST;
        end
      end
      if (reports[match].state == CUT) cut_taken++;
      reports[match].state = TAKEN;
      reports_taken++;
      if (flags[3]) stray_reports++;
      return;
    end
    foreach (reports[number]) begin
      if (reports[number].state == TAKEN && reports[number].duplicate_allowed &&
          reports[number].flags == flags && reports[number].overflow == overflow && reports[number].index == index) begin
        reports[number].duplicate_allowed = 1'b0;
        duplicates_taken++;
        return;
      end
    end
    fail("outcome", $sformatf("report taken into STATUS (%s) is no whole report that the core sent", content), REPORT);
  endfunction

  // Every report sent must reach STATUS, but one that rst_n cut
  function automatic void check_reports(string where);
    realtime limit;
    limit = $realtime - 40.0 * pclk_ns;
    foreach (reports[number]) begin
      if (reports[number].state == SENT && reports[number].sent < limit) begin
        fail("outcome", $sformatf("%s: report %s never reached STATUS", where, report_text(reports[number])), REPORT);
        reports[number].state = LOST;
      end
    end
    while (reports.size() > 0 && reports[0].state != SENT && reports[0].sent < limit - 200.0 * pclk_ns) void'(reports.pop_front());
  endfunction

  always @(negedge presetn) begin
    if (apb_release_edges >= 0) apb_reset_event();
  end

  task automatic apb_reset_event();
    apb_release_edges = -1;
    base_clear_pending = 1'b1;
    foreach (reports[number]) if (reports[number].state == SENT) reports[number].in_flight_at_presetn = 1'b1;
    for (int number = reports.size() - 1; number >= 0; number--) begin
      if (reports[number].state == TAKEN) begin
        reports[number].duplicate_allowed = 1'b1;
        break;
      end
    end
    #0.01;
    if (apb_pready !== 1'b0) fail("outcome", "PREADY did not fall at once with presetn");
  endtask

  // APB master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata, output bit error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    finish_transfer(rdata, error);
  endtask

  task automatic finish_transfer(output logic [31:0] rdata, output bit error);
    int waits;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > 100) begin
        fail("outcome", $sformatf("APB access to %03h never completed", apb_paddr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error);
  endtask

  task automatic apb_read(logic [11:0] address);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
  endtask

  // presetn rises with a read already in its setup phase, so the read is held over the release
  task automatic release_apb_with_read(logic [11:0] address);
    logic [31:0] rdata;
    bit error;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    apb_pwdata = 32'h0;
    presetn = 1'b1;
    apb_release_edges = 0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    finish_transfer(rdata, error);
  endtask

  task automatic read_registers();
    apb_read(REG_STATUS);
    apb_read(REG_ERROR_INDEX);
    apb_read(REG_TILES_FETCHED);
    apb_read(REG_HITS);
    apb_read(REG_CTRL);
    apb_read(REG_BASE);
  endtask

  // Power-up
  // Both resets start unknown and fall before the first clock edge, as in the four-state reset check
  task automatic power_up();
    rst_n = 1'bx;
    presetn = 1'bx;
    idx_valid = 1'b0;
    idx_data = 64'h0;
    m_axi_arready = 1'b0;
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
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(negedge clk);
    #0.1;
    release_core(1'b0);
    repeat (5) @(negedge pclk);
    release_apb_with_read(REG_BASE);
    if (dut.apb.base !== 28'h0) fail("outcome", $sformatf("BASE is %h after power-up", dut.apb.base), BASE);
    read_registers();
    apb_read(REG_LOOKAHEAD);
  endtask

  // Traffic on from the given BASE, with AXI faults if asked
  task automatic start_traffic(logic [27:0] base, bit faults);
    apb_write(REG_BASE, {4'h0, base});
    apb_write(REG_CTRL, 32'h1);
    faults_on = faults;
    traffic_on = 1'b1;
    repeat (400) @(posedge clk);
  endtask

  // Once the core has drained, the copies must equal its totals and every report must have arrived
  task automatic finish_traffic();
    int waits;
    traffic_on = 1'b0;
    faults_on = 1'b0;
    waits = 0;
    while ((words.size() > 0 || bursts.size() > 0 || dut.control.idle !== 1'b1) && waits < 20000) begin
      @(posedge clk);
      waits++;
    end
    if (waits >= 20000) fail("bench", "the core did not drain at the end of the run");
    repeat (60) @(posedge pclk);
    if (dut.apb_tiles_fetched !== dut.tiles_fetched || dut.apb_hits !== dut.hits) begin
      fail("outcome", $sformatf("copies TILES_FETCHED %0d HITS %0d against core totals %0d and %0d after 60 pclk cycles",
                                dut.apb_tiles_fetched, dut.apb_hits, dut.tiles_fetched, dut.hits), COUNT);
    end
    read_registers();
    check_reports("end of run");
  endtask

  // Raises a credit overflow on port 3, which never gets a job
  task automatic poke_port3();
    @(posedge clk);
    if (port3_credits >= 31 && port3_due == 0) port3_due = 1;
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS, STATUS_STICKY);
  endtask

  // Waits for the core to raise the report request or the copy acknowledge and gives the time of
  // the core edge at which it rose, or -1 if none came
  task automatic wait_handshake(int crossing, output realtime started);
    logic was;
    logic now_high;
    for (int waits = 0; waits < 4000; waits++) begin
      @(posedge clk);
      was = crossing == REPORT ? dut.event_sync.request : dut.count_sync.acknowledge;
      #0.001;
      now_high = crossing == REPORT ? dut.event_sync.request : dut.count_sync.acknowledge;
      if (was === 1'b0 && now_high === 1'b1) begin
        started = $realtime - 0.001;
        return;
      end
    end
    fail("bench", "no handshake started");
    started = -1.0;
  endtask

  // rst_n against a handshake
  // The round waits for the core to start a handshake (the report request, or the copy
  // acknowledge) and predicts the pclk edge that captures the held register, the third after the
  // start. Fine rounds put a pulse shorter than a core cycle just before a core edge from six
  // edges before that capture to one after it, with pclk's phase stepped across a core cycle,
  // so the reset's first edge and each of the edges after the release sweep the capture window.
  // Coarse rounds walk the reset's first edge from the start to two pclk periods after the
  // capture, with longer pulses too.
  localparam int PHASES = 42;
  localparam int FINE_FIRST = -6;
  localparam int FINE_LAST = 1;

  function automatic bit near_capture(realtime at, realtime capture);
    return at - capture >= -SETUP_NS && at - capture <= HOLD_NS;
  endfunction

  task automatic core_reset_round(int crossing, int index, int fine_rounds);
    real widths[3] = '{0.3, 1.9, 23.0};
    real placements[4] = '{0.15, 0.5, 0.85, 0.35};
    realtime started;
    realtime capture;
    realtime first_edge;
    realtime target;
    realtime fall;
    longint target_edge;
    real phase;
    real width;
    real placement;
    bit fine;

    fine = index < fine_rounds;
    if (fine) begin
      phase = ((index % PHASES) + 0.5) * CLK_NS / PHASES;
      width = 0.3;
      placement = 0.6;
    end else begin
      phase = fraction(index * 0.6180339887) * CLK_NS;
      width = widths[index % 3];
      placement = placements[index % 4];
    end
    realign_pclk(phase);
    if (crossing == REPORT) poke_port3();

    wait_handshake(crossing, started);
    if (started < 0.0) return;
    capture = pclk_rise_after(started, 3);
    first_edge = pclk_rise_after(started, 1);
    if (fine) target_edge = clk_nearest(capture) + FINE_FIRST + index / PHASES;
    else target_edge = clk_index + 1 + (index - fine_rounds);
    target = clk_rise(target_edge);
    fall = target - placement * CLK_NS;
    if (fall <= $realtime) fall = $realtime + 0.01;

    #(fall - $realtime);
    rst_n = 1'b0;
    #(width);
    release_core(index % 2 == 0);
    if (near_capture(target, capture)) begin
      window_rounds++;
    end else begin
      for (longint edge_number = clk_after($realtime); edge_number < clk_after($realtime) + 7; edge_number++) begin
        if (near_capture(clk_rise(edge_number), capture)) begin
          window_rounds++;
          break;
        end
      end
    end

    // First access after the release
    apb_read(REG_TILES_FETCHED);
    apb_read(REG_STATUS);

    if (target > first_edge + HOLD_NS && $realtime > capture && !captured_at(crossing, capture)) begin
      fail("bench", $sformatf("capture predicted at %.3f ns was not seen", capture));
    end
    while (release_edges < 80) @(posedge clk);
    check_reports("after rst_n");
    apb_read(REG_ERROR_INDEX);
    apb_read(REG_HITS);
    clear_status();
  endtask

  task automatic run_core_reset(int crossing);
    int fine_rounds;
    int coarse_rounds;
    fine_rounds = PHASES * (FINE_LAST - FINE_FIRST + 1);
    coarse_rounds = $rtoi($ceil(5.2 * pclk_ns / CLK_NS));
    start_traffic(28'h0100000, 1'b1);
    settle_check = crossing == COUNT;
    for (int index = 0; index < fine_rounds + coarse_rounds; index++) begin
      start_round(index + 1);
      core_reset_round(crossing, index, fine_rounds);
      end_round();
    end
    settle_check = 1'b0;
    start_round(0);
    finish_traffic();
  endtask

  // presetn against the report handshake
  // presetn falls at tenths of a pclk period from two periods before the capturing edge to three
  // after it, so every edge of the handshake, and the cycle after the capture above all, is
  // the first edge in reset in some round.
  task automatic apb_reset_round(int index, int offsets);
    real widths[3] = '{0.4, 13.0, 31.0};
    realtime started;
    realtime capture;
    realtime fall;
    real offset;

    realign_pclk(fraction(index * 0.3819660113) * CLK_NS);
    poke_port3();
    wait_handshake(REPORT, started);
    if (started < 0.0) return;
    capture = pclk_rise_after(started, 3);
    offset = (-2.0 + ((index % offsets) + 0.5) / 10.0) * pclk_ns;
    fall = capture + offset;
    if (fall <= $realtime) fall = $realtime + 0.01;
    if (fall > capture && fall < capture + pclk_ns) window_rounds++;

    #(fall - $realtime);
    presetn = 1'b0;
    #(widths[index % 3]);
    release_apb_with_read(REG_STATUS);
    apb_read(REG_ERROR_INDEX);
    apb_read(REG_BASE);
    apb_read(REG_CTRL);
    apb_write(REG_BASE, 32'h0300000 + index * 32'h0010000);
    apb_write(REG_CTRL, 32'h1);

    repeat (45) @(posedge pclk);
    check_reports("after presetn");
    read_registers();
    clear_status();
  endtask

  task automatic run_apb_reset();
    int offsets;
    offsets = 50;
    start_traffic(28'h0100000, 1'b1);
    for (int index = 0; index < offsets; index++) begin
      start_round(index + 1);
      apb_reset_round(index, offsets);
      end_round();
    end
    start_round(0);
    finish_traffic();
  endtask

  // presetn against the entry at the end of a drain
  // Software clears CTRL.enable, writes BASE and sets CTRL.enable while the core drains three
  // tiles, the last of which the memory holds before its last beat. The bench releases that beat
  // at a chosen edge, so the core becomes idle and enters at a known core edge. presetn falls
  // offset_ns before that edge, and pclk is placed to rise pclk_offset_ns after it.
  int drain_edges;
  int stale_entries;

  task automatic base_round(int index, real offset_ns, real pclk_offset_ns, bit calibrate);
    real widths[3] = '{0.6, 12.0, 27.0};
    logic [27:0] written;
    logic [27:0] following;
    int last_tile;
    longint enter_edge;
    longint release_edge;
    realtime enter_at;
    realtime fall;
    realtime rise;
    int waits;
    int entries_before;

    written = 28'h0200000 + index * 28'h0020000;
    following = written + 28'h0010000;

    // Three tiles, the last held before its last beat
    for (int number = 0; number < 3; number++) words.push_back(next_word());
    last_tile = tile_previous;
    hold_page = entry_base + 28'(last_tile);
    hold_armed = 1'b1;
    hold_release_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    waits = 0;
    while (!memory_holding && waits++ < 3000) @(posedge clk);
    if (!memory_holding) begin
      fail("bench", "the memory never came to hold the last beat");
      return;
    end
    repeat (150) @(posedge clk);

    // Software: enable off, BASE, enable on, while the core drains
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_BASE, {4'h0, written});
    apb_write(REG_CTRL, 32'h1);
    words.push_back(next_word());
    waits = 0;
    while (dut.core_enable !== 1'b1 && waits++ < 100) @(posedge clk);
    repeat (8) @(posedge clk);
    if (dut.control.idle !== 1'b0 || !memory_holding) fail("bench", "the core stopped draining before the last beat was released");

    // Times
    @(posedge pclk);
    if (calibrate) begin
      release_edge = clk_index + 20;
      enter_edge = -1;
      enter_at = 0.0;
    end else begin
      real span;
      real slip;
      enter_edge = clk_after($realtime + pclk_ns + 2.0);
      forever begin
        span = clk_rise(enter_edge) + pclk_offset_ns - ($realtime + pclk_ns);
        slip = span - $floor(span / pclk_ns) * pclk_ns;
        if (slip < CLK_NS) break;
        enter_edge++;
      end
      realign_at = $realtime + pclk_ns + slip;
      realign_asked = 1'b1;
      release_edge = enter_edge - drain_edges;
      enter_at = clk_rise(enter_edge);
    end
    entries_before = entries;
    idle_edge = -1;
    watch_idle_from = release_edge - 2;
    hold_release_edge = release_edge;

    if (calibrate) begin
      waits = 0;
      while (entries == entries_before && waits++ < 400) @(posedge clk);
      if (entries == entries_before) begin
        fail("bench", "no entry after the drain");
        return;
      end
      drain_edges = int'(entry_edge - release_edge);
      if (idle_edge != entry_edge || drain_edges < 1 || drain_edges > 40) begin
        fail("bench", $sformatf("drain took %0d edges, idle at %0d, entry at %0d", drain_edges, idle_edge, entry_edge));
      end
    end else begin
      fall = enter_at - offset_ns;
      #(fall - $realtime);
      presetn = 1'b0;
      rise = pclk_rise_after(fall, 1);
      #(widths[index % 3]);
      release_apb_with_read(REG_BASE);
      apb_read(REG_CTRL);
      if (entries > entries_before && entry_edge == enter_edge) begin
        stale_entries++;
        if (rise - enter_at >= -SETUP_NS && rise - enter_at <= HOLD_NS) window_rounds++;
      end
      if (idle_edge != enter_edge) begin
        fail("bench", $sformatf("the core became idle at edge %0d, predicted %0d", idle_edge, enter_edge));
      end
      apb_write(REG_BASE, {4'h0, following});
      apb_write(REG_CTRL, 32'h1);
      waits = 0;
      while (!(entries > entries_before && entry_base == following) && waits++ < 3000) @(posedge clk);
      if (entry_base != following) fail("outcome", "no entry after CTRL.enable was set again", BASE);
    end
    watch_idle_from = -1;

    // The waiting word is fetched
    waits = 0;
    while ((words.size() > 0 || words_outstanding > 0 || bursts.size() > 0) && waits++ < 3000) @(posedge clk);
    if (words.size() > 0 || words_outstanding > 0) fail("bench", "the last word was never fetched");
  endtask

  task automatic run_base();
    real offsets[10] = '{0.05, 0.25, 0.45, 0.65, 0.85, 1.05, 1.25, 1.45, 1.65, 1.85};
    int index;
    start_traffic(28'h0100000, 1'b1);
    traffic_on = 1'b0;
    repeat (300) @(posedge clk);
    start_round(0);
    base_round(0, 0.0, 0.0, 1'b1);
    index = 1;
    foreach (offsets[number]) begin
      real pclk_offset;
      pclk_offset = -(offsets[number] + 0.15);
      while (pclk_offset <= 0.25 + 1.0e-6) begin
        start_round(index);
        base_round(index, offsets[number], pclk_offset, 1'b0);
        end_round();
        index++;
        pclk_offset += 0.1;
      end
      for (int step = 0; step < 10; step++) begin
        start_round(index);
        base_round(index, offsets[number], -0.09 + 0.02 * step, 1'b0);
        end_round();
        index++;
      end
    end
    start_round(0);
    finish_traffic();
  endtask

  // After the four-state power-up with both resets, BASE reads 0 and an entry with no BASE write
  // fetches from page index
  task automatic run_power_up();
    int waits;
    start_round(1);
    apb_write(REG_CTRL, 32'h1);
    words.push_back(next_word());
    waits = 0;
    while ((words.size() > 0 || words_outstanding > 0 || bursts.size() > 0 || entries == 0) && waits++ < 3000) @(posedge clk);
    if (entries == 0) fail("outcome", "no entry after CTRL.enable was set", BASE);
    if (dut.control.fetch.tile_base !== 28'h0) fail("outcome", $sformatf("the core's BASE is %h", dut.control.fetch.tile_base), BASE);
    read_registers();
    end_round();
  endtask

  // Stops a run that hangs
  initial begin
    #5_000_000;
    $fatal(1, "reset crossing: %s stopped at %.0f ns", case_name, $realtime);
  end

  initial begin
    string label;
    string verdict;
    string counts;
    if (!$value$plusargs("case=%s", case_name)) case_name = "report_rst_n";
    first_failure = "";
    first_of_case = "";
    last_pair = '1;
    last_copy = '1;
    watch_idle_from = -1;
    entry_base = 28'h0;
    base_expect = 28'h0;
    tile_next = 1;
    tile_previous = -1;

    case (case_name)
      "report_rst_n", "count_rst_n": begin
        label = "with the reset's first edge or one of the seven after its release in the capture window";
        case_crossing = case_name == "report_rst_n" ? REPORT : COUNT;
      end
      "report_presetn": begin
        label = "with presetn in the pclk cycle after the capture";
        case_crossing = REPORT;
      end
      "base_presetn": begin
        label = "with an entry and the first pclk edge of presetn in its capture window";
        case_crossing = BASE;
      end
      "base_power_up": begin
        label = "";
        case_crossing = BASE;
      end
      default: $fatal(1, "reset crossing: unknown case %s", case_name);
    endcase

    start_round(0);
    power_up();
    case (case_name)
      "report_rst_n": run_core_reset(REPORT);
      "count_rst_n": run_core_reset(COUNT);
      "report_presetn": run_apb_reset();
      "base_presetn": run_base();
      default: run_power_up();
    endcase

    if (window_faults + outcome_faults + bench_faults == 0 && (label == "" || window_rounds > 0)) begin
      verdict = $sformatf("PASS: %0d rounds", rounds_run);
      if (label != "") verdict = $sformatf("%s, %0d %s", verdict, window_rounds, label);
    end else if (window_faults + outcome_faults + bench_faults == 0) begin
      verdict = $sformatf("FAIL: %0d rounds, none with %s", rounds_run, label);
    end else begin
      verdict = $sformatf("FAIL: %0d of %0d rounds%s (%0d in a capture window, %0d outcomes, %0d bench); first %s",
                          rounds_failed, rounds_run, outside_faults > 0 ? " and the run's own steps" : "", window_faults,
                          outcome_faults, bench_faults, first_of_case != "" ? first_of_case : first_failure);
    end
    counts = $sformatf("%0d reports sent, %0d taken, %0d cut by rst_n and taken, %0d cut and lost, %0d duplicates",
                       reports_sent, reports_taken, cut_taken, cut_lost, duplicates_taken);
    $display("statistics: %s, %0d with a stray beat; %0d entries, %0d aimed at by presetn (drain %0d edges); %0d ARs; %0d reads; %0d copies",
             counts, stray_reports, entries, stale_entries, drain_edges, ars_taken, reads_checked, copies_checked);
    $display("case %s pclk %.1f ns %s", case_name, pclk_ns, verdict);
    if (verdict.substr(0, 3) != "PASS") $fatal(1, "reset crossing: %s failed", case_name);
    $finish;
  end

endmodule
