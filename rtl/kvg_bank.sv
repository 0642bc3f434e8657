// One bank of the slot buffer, with a macro and a read register per slice and
// the grant's port mask, last and error carried beside the data. A grant in
// cycle c is registered at the end of c, read at the end of c+1 and held in
// the read registers from c+3. The fill station takes the macro pins in the
// cycle it writes this bank, and the arbiter never grants a read for that cycle.

module kvg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [7:0]   read_addr,
  input  logic [3:0]   read_ports,
  input  logic         read_last,
  input  logic         read_error,
  input  logic         fill_write,
  input  logic [7:0]   fill_addr,
  input  logic [511:0] fill_data,
  output logic [3:0]   access_ports,
  output logic [511:0] data,
  output logic [3:0]   data_ports,
  output logic         data_last,
  output logic         data_error
);

  logic       address_valid;
  logic [7:0] address;
  logic [3:0] address_ports;
  logic       address_last;
  logic       address_error;

  logic       access_valid;
  logic       access_last;
  logic       access_error;

  logic         macro_enable;
  logic [7:0]   macro_addr;
  logic [511:0] macro_data;

  // Address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_ports <= '0;
      address_last  <= 1'b0;
      address_error <= 1'b0;
    end else begin
      address_valid <= read_valid;
      address_ports <= read_ports;
      address_last  <= read_last;
      address_error <= read_error;
    end
  end

  // The arbiter's grant arrives late in the cycle, so the address is taken
  // with no enable or reset and only counts with address_valid
  always_ff @(posedge clk) begin
    address <= read_addr;
  end

  // Macro access
  assign macro_enable = fill_write | address_valid;
  assign macro_addr   = fill_write ? fill_addr : address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_ports <= '0;
      access_last  <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_valid <= address_valid;
      access_ports <= address_valid ? address_ports : 4'b0000;
      access_last  <= address_valid && address_last;
      access_error <= address_valid && address_last && address_error;
    end
  end

  kvg_sram_256x128 slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (fill_write),
    .addr        (macro_addr),
    .wdata       (fill_data[127:0]),
    .rdata       (macro_data[127:0])
  );

  kvg_sram_256x128 slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (fill_write),
    .addr        (macro_addr),
    .wdata       (fill_data[255:128]),
    .rdata       (macro_data[255:128])
  );

  kvg_sram_256x128 slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (fill_write),
    .addr        (macro_addr),
    .wdata       (fill_data[383:256]),
    .rdata       (macro_data[383:256])
  );

  kvg_sram_256x128 slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (fill_write),
    .addr        (macro_addr),
    .wdata       (fill_data[511:384]),
    .rdata       (macro_data[511:384])
  );

  // Read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ports <= '0;
      data_last  <= 1'b0;
      data_error <= 1'b0;
    end else begin
      data_ports <= access_ports;
      data_last  <= access_last;
      data_error <= access_error;
    end
  end

  kvg_data_register read_slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (access_valid),
    .d           (macro_data[127:0]),
    .q           (data[127:0])
  );

  kvg_data_register read_slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (access_valid),
    .d           (macro_data[255:128]),
    .q           (data[255:128])
  );

  kvg_data_register read_slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (access_valid),
    .d           (macro_data[383:256]),
    .q           (data[383:256])
  );

  kvg_data_register read_slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (access_valid),
    .d           (macro_data[511:384]),
    .q           (data[511:384])
  );

  // A read and the fill never meet on this bank
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_write && address_valid));
    end
  end

endmodule
