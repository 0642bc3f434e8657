// Three-word index window in front of the look-ahead

module kvg_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            shift,
  input  logic [1:0]            out_valid,
  input  logic [1:0][63:0]      out_data,
  input  logic                  out_first,
  output logic [2:0][3:0][15:0] words,
  output logic [1:0]            count,
  output logic [1:0]            take
);

  logic [1:0]      kept;
  logic [1:0]      available;
  logic [1:0]      room;
  logic [1:0][63:0] incoming;

  assign kept = count - shift;
  assign room = 2'd3 - kept;

  always_comb begin
    incoming[0] = out_data[out_first];
    incoming[1] = out_data[!out_first];
    if (!out_valid[out_first]) begin
      available = 2'd0;
    end else if (!out_valid[!out_first]) begin
      available = 2'd1;
    end else begin
      available = 2'd2;
    end
    take = available < room ? available : room;
  end

  // Shift out resolved words, then append in order
  logic [2:0][63:0] shifted;
  logic [2:0][63:0] updated;

  assign shifted = words >> (64 * shift);

  always_comb begin
    for (int w = 0; w < 3; w++) begin
      if (2'(w) < kept) begin
        updated[w] = shifted[w];
      end else if (2'(w) == kept && take != 2'd0) begin
        updated[w] = incoming[0];
      end else if (2'(w) == kept + 2'd1 && take == 2'd2) begin
        updated[w] = incoming[1];
      end else begin
        updated[w] = words[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words <= '0;
      count <= '0;
    end else begin
      words <= updated;
      count <= kept + take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (shift <= count);
    end
  end

endmodule
