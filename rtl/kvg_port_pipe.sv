// Station and output register of one consumer port

module kvg_port_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         beat_error,
  input  logic [511:0] beat_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_error,
  output logic [511:0] out_data
);

  logic         crossbar_valid;
  logic         crossbar_last;
  logic         crossbar_error;
  logic         station_valid;
  logic         station_last;
  logic         station_error;
  logic [511:0] station_data;

  // Beside the crossbar register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crossbar_valid <= 1'b0;
      crossbar_last  <= 1'b0;
      crossbar_error <= 1'b0;
    end else begin
      crossbar_valid <= beat_valid;
      crossbar_last  <= beat_last;
      crossbar_error <= beat_error;
    end
  end

  // Station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid <= 1'b0;
      station_last  <= 1'b0;
      station_error <= 1'b0;
    end else begin
      station_valid <= crossbar_valid;
      station_last  <= crossbar_last;
      station_error <= crossbar_error;
    end
  end

  kvg_data_register station_slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (crossbar_valid),
    .d           (beat_data[127:0]),
    .q           (station_data[127:0])
  );

  kvg_data_register station_slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (crossbar_valid),
    .d           (beat_data[255:128]),
    .q           (station_data[255:128])
  );

  kvg_data_register station_slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (crossbar_valid),
    .d           (beat_data[383:256]),
    .q           (station_data[383:256])
  );

  kvg_data_register station_slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (crossbar_valid),
    .d           (beat_data[511:384]),
    .q           (station_data[511:384])
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid <= station_valid;
      out_last  <= station_last;
      out_error <= station_error;
    end
  end

  kvg_data_register output_slice0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (station_valid),
    .d           (station_data[127:0]),
    .q           (out_data[127:0])
  );

  kvg_data_register output_slice1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (station_valid),
    .d           (station_data[255:128]),
    .q           (out_data[255:128])
  );

  kvg_data_register output_slice2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (station_valid),
    .d           (station_data[383:256]),
    .q           (out_data[383:256])
  );

  kvg_data_register output_slice3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (station_valid),
    .d           (station_data[511:384]),
    .q           (out_data[511:384])
  );

endmodule
