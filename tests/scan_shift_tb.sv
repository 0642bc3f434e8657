// Scan shift bench for a stitched netlist of kvg, driven through its ports alone
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RANDOM_BITS = 1024;
  localparam int WALK_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire idx_ready;
  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  wire m_axi_rready;
  wire [3:0] cons_valid;
  wire [3:0] cons_last;
  wire [3:0] cons_error;
  wire [511:0] cons0_data;
  wire [511:0] cons1_data;
  wire [511:0] cons2_data;
  wire [511:0] cons3_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  kvg dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(1'b0),
    .idx_data(64'd0),
    .idx_ready(idx_ready),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arready(1'b0),
    .m_axi_rvalid(1'b0),
    .m_axi_rdata(512'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rresp(2'd0),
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
    .cons0_data(cons0_data),
    .cons1_data(cons1_data),
    .cons2_data(cons2_data),
    .cons3_data(cons3_data),
    .cons0_credit(1'b0),
    .cons1_credit(1'b0),
    .cons2_credit(1'b0),
    .cons3_credit(1'b0),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic seen_bad [CHAINS];

  // Pattern of each chain
  // Each chain gets its own LFSR seed, so that a short between two chains shows. A lone one in
  // zeros follows the random part.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < RANDOM_BITS) begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          pattern[chain][cycle] = (cycle == RANDOM_BITS + WALK_BITS / 2);
        end
      end
    end
  endtask

  initial begin
    int passed;
    int failed;
    bit ok;

    ok = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("chain %0d FAIL: no +length%0d", chain, chain);
        ok = 1'b0;
        length[chain] = 0;
      end
      value = 0;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("chain %0d FAIL: no +invert%0d", chain, chain);
        ok = 1'b0;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!ok) begin
      $fatal(1, "scan shift: plusargs missing");
    end
    cycles = RANDOM_BITS + WALK_BITS + longest;
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic want;
          want = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== want) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = cycle;
              seen_bad[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // Verdicts
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = cycles - length[chain];
      if (mismatches[chain] == 0 && length[chain] > 0) begin
        $display("chain %0d pass: length %0d, %s, %0d bits checked", chain, length[chain],
                 invert[chain] ? "inverted" : "true", checked);
        passed++;
      end else begin
        $display("chain %0d FAIL: length %0d, %s, %0d of %0d bits wrong, first at cycle %0d (read %b)",
                 chain, length[chain], invert[chain] ? "inverted" : "true", mismatches[chain],
                 checked, first_bad[chain], seen_bad[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
