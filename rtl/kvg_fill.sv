// AXI read data input register and fill station, one 128-bit group per slice

module kvg_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         fill_write,
  input  logic [3:0]   fill_slot,
  input  logic [5:0]   fill_beat,
  output logic [3:0]   write_bank,
  output logic [7:0]   write_addr,
  output logic [511:0] write_data
);

  logic [511:0] input_data;

  // Input register
  kvg_data_register input_slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (beat_valid),
    .d           (beat_data[127:0]),
    .q           (input_data[127:0])
  );

  kvg_data_register input_slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (beat_valid),
    .d           (beat_data[255:128]),
    .q           (input_data[255:128])
  );

  kvg_data_register input_slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (beat_valid),
    .d           (beat_data[383:256]),
    .q           (input_data[383:256])
  );

  kvg_data_register input_slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (beat_valid),
    .d           (beat_data[511:384]),
    .q           (input_data[511:384])
  );

  // Fill station
  kvg_data_register station_slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (fill_write),
    .d           (input_data[127:0]),
    .q           (write_data[127:0])
  );

  kvg_data_register station_slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (fill_write),
    .d           (input_data[255:128]),
    .q           (write_data[255:128])
  );

  kvg_data_register station_slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (fill_write),
    .d           (input_data[383:256]),
    .q           (write_data[383:256])
  );

  kvg_data_register station_slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (fill_write),
    .d           (input_data[511:384]),
    .q           (write_data[511:384])
  );

  // Target bank and word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_bank[bank] <= fill_write && (fill_beat[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (fill_write) begin
      write_addr <= {fill_slot, fill_beat[5:2]};
    end
  end

endmodule
