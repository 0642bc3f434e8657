// One 256-word by 128-bit SRAM macro with its own clock gate

module kvg_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;
  logic chip_enable;
  logic write_enable;

  kvg_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Scan shift must neither read nor write the array
  assign chip_enable  = enable & ~test_enable;
  assign write_enable = write & ~test_enable;

  fakeram_256x128 macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
