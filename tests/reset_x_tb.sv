// Four-state reset bench for the control outputs of kvg
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.8333;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 5;
  localparam int SETTLE_EDGES = 2;
  localparam int RUN_PCLK_CYCLES = 100;
  localparam int OUTPUTS = 17;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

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
  wire [15:0] scan_out;

  // Idle inputs
  kvg dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(1'b0),
    .idx_data(64'd0),
    .idx_ready(idx_ready),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arready(1'b1),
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // Edge counts
  // The expected values read these counts rather than the reset inputs, so a reset that changes
  // in the same time step as a sample cannot race it.
  int core_edges = 0;
  int apb_edges = 0;
  int core_low_edges = 0;
  int apb_low_edges = 0;
  bit core_acted = 1'b0;
  bit apb_acted = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edges++;
    end else begin
      core_edges = 0;
      if (rst_n === 1'b0) begin
        core_low_edges++;
      end
    end
    if (core_low_edges >= SETTLE_EDGES) begin
      core_acted = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      apb_edges++;
    end else begin
      apb_edges = 0;
      if (presetn === 1'b0) begin
        apb_low_edges++;
      end
    end
    if (apb_low_edges >= SETTLE_EDGES) begin
      apb_acted = 1'b1;
    end
  end

  // Expected values
  // m_axi_rready rises after the second clk edge of the release, apb_pready after the third
  // pclk edge. Every other control output stays low with idle inputs and CTRL.enable at 0.
  function automatic logic expected(int index);
    case (index)
      2: return core_edges >= 2;
      15: return apb_edges >= 3;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_apb(int index);
    return index >= 15;
  endfunction

  function automatic logic observed(int index);
    case (index)
      0: return idx_ready;
      1: return m_axi_arvalid;
      2: return m_axi_rready;
      3, 4, 5, 6: return cons_valid[index - 3];
      7, 8, 9, 10: return cons_last[index - 7];
      11, 12, 13, 14: return cons_error[index - 11];
      15: return apb_pready;
      default: return apb_pslverr;
    endcase
  endfunction

  function automatic string output_name(int index);
    case (index)
      0: return "idx_ready";
      1: return "m_axi_arvalid";
      2: return "m_axi_rready";
      3, 4, 5, 6: return $sformatf("cons%0d_valid", index - 3);
      7, 8, 9, 10: return $sformatf("cons%0d_last", index - 7);
      11, 12, 13, 14: return $sformatf("cons%0d_error", index - 11);
      15: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  // Sampling
  int unknown [OUTPUTS];
  int wrong [OUTPUTS];
  int samples [OUTPUTS];
  realtime first_bad [OUTPUTS];
  logic first_value [OUTPUTS];
  logic first_expected [OUTPUTS];

  task automatic sample_outputs(bit apb_side);
    for (int index = 0; index < OUTPUTS; index++) begin
      logic value;
      logic want;
      if (is_apb(index) != apb_side || !(apb_side ? apb_acted : core_acted)) begin
        continue;
      end
      value = observed(index);
      want = expected(index);
      samples[index]++;
      if (value !== want) begin
        if (unknown[index] + wrong[index] == 0) begin
          first_bad[index] = $realtime;
          first_value[index] = value;
          first_expected[index] = want;
        end
        if ($isunknown(value)) begin
          unknown[index]++;
        end else begin
          wrong[index]++;
        end
      end
    end
  endtask

  always @(negedge clk) sample_outputs(1'b0);
  always @(negedge pclk) sample_outputs(1'b1);

  // Reset sequence
  // Both resets fall before the first clock edge, so every register starts unknown but no edge
  // sees an unknown reset.
  initial begin
    string order;
    int passed;
    int failed;

    if (!$value$plusargs("order=%s", order)) begin
      order = "core_first";
    end
    if (order != "core_first" && order != "apb_first") begin
      $fatal(1, "reset x: unknown +order=%s", order);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      wrong[index] = 0;
      samples[index] = 0;
    end

    #(CLK_PERIOD_NS / 4);
    rst_n = 1'b0;
    presetn = 1'b0;
    if (order == "core_first") begin
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (APB_RESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
    end else begin
      repeat (APB_RESET_CYCLES) @(negedge pclk);
      presetn = 1'b1;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (RUN_PCLK_CYCLES) @(negedge pclk);

    // Verdicts
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] > 0 && unknown[index] == 0 && wrong[index] == 0) begin
        $display("%s %s pass: %0d samples", order, output_name(index), samples[index]);
        passed++;
      end else begin
        $display("%s %s FAIL: %0d samples, %0d unknown, %0d wrong, first at %.3f ns (%b, expected %b)",
                 order, output_name(index), samples[index], unknown[index], wrong[index],
                 first_bad[index], first_value[index], first_expected[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "reset x: %0d outputs failed", failed);
    end
    $finish;
  end

endmodule
