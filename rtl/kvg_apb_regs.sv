// APB register file in the pclk domain. Read data and the error response are
// registered in the setup phase and presented in the access phase, so every
// transfer completes with zero wait states. Writes take effect in the access
// phase, and an event arriving together with a write-one clear wins. The
// ready output rises one cycle after reset, so a transfer held over a reset
// release still gets its response registered first.

module kvg_apb_regs #(
  parameter int LOOKAHEAD = 6
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        ready,
  output logic        enable,
  output logic [27:0] base,
  input  logic        busy,
  input  logic        event_valid,
  input  logic [3:0]  event_flags,
  input  logic [3:0]  event_overflow,
  input  logic [15:0] event_index,
  input  logic [31:0] tiles_fetched,
  input  logic [31:0] hits
);

  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_BASE          = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_ERROR_INDEX   = 10'h003;
  localparam logic [9:0] WORD_TILES_FETCHED = 10'h004;
  localparam logic [9:0] WORD_HITS          = 10'h005;
  localparam logic [9:0] WORD_LOOKAHEAD     = 10'h006;

  logic [9:0]  word;
  logic        respond;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;
  logic [3:0]  status_flags;
  logic [3:0]  credit_overflow;
  logic [15:0] error_index;
  logic        tile_event;

  assign word         = paddr[11:2];
  assign respond      = psel && !(penable && ready);
  assign write_access = psel && penable && ready && pwrite;
  assign tile_event   = event_valid && |event_flags[2:0];

  // Read decode
  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (word)
      WORD_CTRL:          read_value = {31'b0, enable};
      WORD_BASE:          read_value = {4'b0, base};
      WORD_STATUS:        read_value = {20'b0, credit_overflow, 3'b0, status_flags, busy};
      WORD_ERROR_INDEX:   read_value = {16'b0, error_index};
      WORD_TILES_FETCHED: read_value = tiles_fetched;
      WORD_HITS:          read_value = hits;
      WORD_LOOKAHEAD:     read_value = 32'(LOOKAHEAD);
      default:            mapped = 1'b0;
    endcase
  end

  // Setup phase response, repeated while the access waits
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end else if (respond) begin
      prdata  <= (mapped && !pwrite) ? read_value : 32'b0;
      pslverr <= !mapped || (pwrite && word == WORD_BASE && enable);
    end
  end

  // Control and base
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_access && word == WORD_CTRL) begin
      enable <= pwdata[0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      base <= '0;
    end else if (write_access && word == WORD_BASE && !enable) begin
      base <= pwdata[27:0];
    end
  end

  // Sticky status
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      status_flags    <= '0;
      credit_overflow <= '0;
    end else begin
      if (write_access && word == WORD_STATUS) begin
        status_flags    <= (status_flags & ~pwdata[4:1]) | (event_valid ? event_flags : 4'b0);
        credit_overflow <= (credit_overflow & ~pwdata[11:8]) | (event_valid ? event_overflow : 4'b0);
      end else if (event_valid) begin
        status_flags    <= status_flags | event_flags;
        credit_overflow <= credit_overflow | event_overflow;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      error_index <= '0;
    end else if (tile_event) begin
      error_index <= event_index;
    end
  end

endmodule
