// Index queue of 128 words in two register file macros, even words in macro 0
// and odd words in macro 1. An accepted word waits one cycle in the intake
// register before it is written. Reads run in word order, at most one per
// macro in flight, and land in one output register per macro. A read is only
// issued when the output register will be empty by the time its data arrives,
// judged from the window fill alone, so nothing here waits on the look-ahead.

module kvg_index_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            accept,
  input  logic            idx_valid,
  input  logic [63:0]     idx_data,
  output logic            idx_ready,
  input  logic [1:0]      window_count,
  input  logic [1:0]      window_take,
  output logic [1:0]      out_valid,
  output logic [1:0][63:0] out_data,
  output logic            out_first,
  output logic            empty
);

  // Intake register
  logic        intake_valid;
  logic [63:0] intake_data;
  logic        intake_load;

  assign intake_load = idx_valid && idx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
      intake_data  <= '0;
    end else begin
      intake_valid <= intake_load;
      if (intake_load) begin
        intake_data <= idx_data;
      end
    end
  end

  // Word sequence numbers, bit 0 selects the macro
  logic [7:0] write_sequence;
  logic [7:0] read_sequence;
  logic [7:0] stored;
  logic [7:0] next_stored;

  assign stored = write_sequence - read_sequence;

  // Reads
  logic [1:0] in_flight;
  logic [1:0] leaving;
  logic [1:0] can_read;
  logic       read_first;
  logic       read_second;
  logic [1:0] read_enable;
  logic [1:0][5:0] read_addr;
  logic [1:0][63:0] read_data;
  logic       first_macro;

  assign first_macro = read_sequence[0];

  // Each macro's terms are written once, by comparing its number, so that no
  // net is assigned twice with a variable index and no false loop is read.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == out_first) begin
        leaving[m] = out_valid[m] && window_count != 2'd3;
      end else begin
        leaving[m] = out_valid[m] && out_valid[out_first] && window_count < 2'd2;
      end
    end
    for (int m = 0; m < 2; m++) begin
      can_read[m] = !in_flight[m] && (!out_valid[m] || leaving[m]);
    end
    read_first  = stored != 8'd0 && can_read[first_macro];
    read_second = read_first && stored > 8'd1 && can_read[!first_macro];
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == first_macro) begin
        read_enable[m] = read_first;
        read_addr[m]   = read_sequence[6:1];
      end else begin
        read_enable[m] = read_second;
        read_addr[m]   = read_sequence[6:1] + {5'd0, read_sequence[0]};
      end
    end
  end

  assign next_stored = stored + {7'd0, intake_valid} - {7'd0, read_first} - {7'd0, read_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sequence <= '0;
      read_sequence  <= '0;
      in_flight      <= '0;
      idx_ready      <= 1'b0;
    end else begin
      if (intake_valid) begin
        write_sequence <= write_sequence + 8'd1;
      end
      read_sequence <= read_sequence + {7'd0, read_first} + {7'd0, read_second};
      in_flight     <= read_enable;
      idx_ready     <= accept && (intake_load ? next_stored < 8'd127 : next_stored < 8'd128);
    end
  end

  // Macros
  for (genvar m = 0; m < 2; m++) begin : bank
    kvg_regfile_64x64 regfile (
      .clk          (clk),
      .test_enable  (scan_en),
      .write_enable (intake_valid && write_sequence[0] == 1'(m)),
      .write_addr   (write_sequence[6:1]),
      .write_data   (intake_data),
      .read_enable  (read_enable[m]),
      .read_addr    (read_addr[m]),
      .read_data    (read_data[m])
    );
  end

  // Output registers
  logic [1:0] taken;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (1'(m) == out_first) begin
        taken[m] = window_take != 2'd0;
      end else begin
        taken[m] = window_take == 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_flight | (out_valid & ~taken);
      out_first <= out_first ^ window_take[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (in_flight[m]) begin
          out_data[m] <= read_data[m];
        end
      end
    end
  end

  assign empty = !intake_valid && stored == 8'd0 && in_flight == 2'd0 && out_valid == 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((in_flight & out_valid & ~taken) == 2'd0);
      assert (stored <= 8'd128);
      assert (!(out_valid[!out_first] && !out_valid[out_first]));
    end
  end

endmodule
