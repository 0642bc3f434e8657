// Crossbar for one 128-bit slice. Each port takes this slice from the bank
// whose read register holds its beat and registers it. The arbiter gives a
// port at most one bank per cycle, so the select is one-hot or zero and an
// AND-OR mux is enough. Every slice keeps its own copy of the banks' port
// masks, loaded beside the read registers, to keep the select nets local.

module kvg_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0][3:0]   access_ports,
  input  logic [3:0][127:0] bank_data,
  output logic [3:0][127:0] port_data
);

  logic [3:0][3:0]   bank_ports;
  logic [3:0][127:0] selected;
  logic [3:0]        load;

  // Local copy of the port masks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ports <= '0;
    end else begin
      bank_ports <= access_ports;
    end
  end

  // Bank select per port
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      selected[port] = '0;
      load[port]     = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        selected[port] = selected[port] | (bank_data[bank] & {128{bank_ports[bank][port]}});
        load[port]     = load[port] | bank_ports[bank][port];
      end
    end
  end

  // Crossbar registers
  kvg_data_register port0 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (load[0]),
    .d           (selected[0]),
    .q           (port_data[0])
  );

  kvg_data_register port1 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (load[1]),
    .d           (selected[1]),
    .q           (port_data[1])
  );

  kvg_data_register port2 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (load[2]),
    .d           (selected[2]),
    .q           (port_data[2])
  );

  kvg_data_register port3 (
    .clk         (clk),
    .test_enable (scan_en),
    .load        (load[3]),
    .d           (selected[3]),
    .q           (port_data[3])
  );

endmodule
