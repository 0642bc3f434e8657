// 128-bit data register behind its own clock gate

module kvg_data_register (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic [127:0] d,
  output logic [127:0] q
);

  logic gated_clk;

  kvg_clock_gate clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
