// Simulation model of the kit's fakeram_256x128 macro (pins as its LEF and Liberty)

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [127:0] rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [127:0] wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [127:0] mem [0:255];

  // A write replaces the whole word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
