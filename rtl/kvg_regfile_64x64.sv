// One 64-word by 64-bit register file macro, both clocks gated

module kvg_regfile_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;
  logic macro_write_enable;
  logic macro_read_enable;

  kvg_clock_gate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  kvg_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Scan shift must neither read nor write the array
  assign macro_write_enable = write_enable & ~test_enable;
  assign macro_read_enable  = read_enable & ~test_enable;

  fakeregfile_64x64 macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_write_enable),
    .ren_in    (macro_read_enable),
    .waddr_in  (write_addr),
    .raddr_in  (read_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
