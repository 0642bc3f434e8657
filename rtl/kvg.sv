// Isthmus-KVG key/value tile gather unit. The control block turns index
// words into AXI reads, fill writes and read grants for the four banks. The
// datapath writes each returned beat into the slot buffer and carries every
// granted read through the read, crossbar, station and output registers, so
// the beat reaches its ports six clock edges after the grant.

module kvg #(
  parameter int LOOKAHEAD = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idx_valid,
  input  logic [63:0]  idx_data,
  output logic         idx_ready,
  output logic         m_axi_arvalid,
  output logic [39:0]  m_axi_araddr,
  input  logic         m_axi_arready,
  input  logic         m_axi_rvalid,
  input  logic [511:0] m_axi_rdata,
  input  logic         m_axi_rlast,
  input  logic [1:0]   m_axi_rresp,
  output logic         m_axi_rready,
  output logic         cons0_valid,
  output logic         cons1_valid,
  output logic         cons2_valid,
  output logic         cons3_valid,
  output logic         cons0_last,
  output logic         cons1_last,
  output logic         cons2_last,
  output logic         cons3_last,
  output logic         cons0_error,
  output logic         cons1_error,
  output logic         cons2_error,
  output logic         cons3_error,
  output logic [511:0] cons0_data,
  output logic [511:0] cons1_data,
  output logic [511:0] cons2_data,
  output logic [511:0] cons3_data,
  input  logic         cons0_credit,
  input  logic         cons1_credit,
  input  logic         cons2_credit,
  input  logic         cons3_credit,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic apb_ready;
  logic south_gate_rst_n;
  logic west_gate_rst_n;
  logic north_gate_rst_n;
  logic east_gate_rst_n;

  logic        ctrl_enable;
  logic        apb_enable;
  logic [27:0] ctrl_base;
  logic        core_enable;
  logic        core_busy;
  logic        apb_busy;

  logic            control_idx_ready;
  logic            ar_valid;
  logic            fill_write;
  logic [3:0]      fill_slot;
  logic [5:0]      fill_beat;
  logic [3:0]      read_valid;
  logic [3:0][7:0] read_addr;
  logic [3:0][3:0] read_ports;
  logic [3:0]      read_last;
  logic [3:0]      read_error;

  logic        event_resp_error;
  logic        event_early_last;
  logic        event_missing_last;
  logic        event_stray_beat;
  logic [3:0]  event_credit_overflow;
  logic [15:0] event_marked_index;
  logic [31:0] tiles_fetched;
  logic [31:0] hits;

  logic        apb_event_valid;
  logic [3:0]  apb_event_flags;
  logic [3:0]  apb_event_overflow;
  logic [15:0] apb_event_index;
  logic [31:0] apb_tiles_fetched;
  logic [31:0] apb_hits;

  logic [3:0]   fill_bank;
  logic [7:0]   fill_addr;
  logic [511:0] fill_data;

  logic [3:0][3:0]        access_ports;
  logic [3:0][511:0]      bank_data;
  logic [3:0][3:0]        bank_ports;
  logic [3:0]             bank_last;
  logic [3:0]             bank_error;
  logic [3:0][3:0][127:0] crossbar_data;
  logic [3:0]             beat_valid;
  logic [3:0]             beat_last;
  logic [3:0]             beat_error;
  logic [3:0]             port_valid;
  logic [3:0]             port_last;
  logic [3:0]             port_error;

  // Resets
  kvg_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // Output gates take their own synchronizer copies, one per edge, so the
  // gates see a small local net instead of the core's reset tree. All copies
  // fall with rst_n; a copy that releases one edge late only delays outputs
  // whose registers are still at their reset value.
  kvg_reset_sync south_gate_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (south_gate_rst_n)
  );

  kvg_reset_sync west_gate_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (west_gate_rst_n)
  );

  kvg_reset_sync north_gate_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (north_gate_rst_n)
  );

  kvg_reset_sync east_gate_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (east_gate_rst_n)
  );

  kvg_reset_sync apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // Control
  // The APB registers reset at a pclk edge, which can come after the core has
  // left its own reset, so the enable is also cleared by the APB side's reset
  // synchronizer, whose output falls at once with presetn.
  assign apb_enable = ctrl_enable & apb_rst_n;

  kvg_sync2 enable_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_enable),
    .q     (core_enable)
  );

  kvg_control #(
    .LOOKAHEAD (LOOKAHEAD)
  ) control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .enable                (core_enable),
    .base                  (ctrl_base),
    .idx_valid             (idx_valid),
    .idx_data              (idx_data),
    .idx_ready             (control_idx_ready),
    .ar_valid              (ar_valid),
    .ar_addr               (m_axi_araddr),
    .ar_ready              (m_axi_arready),
    .r_valid               (m_axi_rvalid),
    .r_last                (m_axi_rlast),
    .r_resp                (m_axi_rresp),
    .fill_write            (fill_write),
    .fill_slot             (fill_slot),
    .fill_beat             (fill_beat),
    .credit                ({cons3_credit, cons2_credit, cons1_credit, cons0_credit}),
    .read_valid            (read_valid),
    .read_addr             (read_addr),
    .read_ports            (read_ports),
    .read_last             (read_last),
    .read_error            (read_error),
    .event_resp_error      (event_resp_error),
    .event_early_last      (event_early_last),
    .event_missing_last    (event_missing_last),
    .event_stray_beat      (event_stray_beat),
    .event_credit_overflow (event_credit_overflow),
    .event_marked_index    (event_marked_index),
    .tiles_fetched         (tiles_fetched),
    .hits                  (hits),
    .busy                  (core_busy)
  );

  // Fill path
  kvg_fill fill (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (m_axi_rvalid && core_rst_n),
    .beat_data  (m_axi_rdata),
    .fill_write (fill_write),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .write_bank (fill_bank),
    .write_addr (fill_addr),
    .write_data (fill_data)
  );

  // Slot buffer

  kvg_bank bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid[0]),
    .read_addr    (read_addr[0]),
    .read_ports   (read_ports[0]),
    .read_last    (read_last[0]),
    .read_error   (read_error[0]),
    .fill_write   (fill_bank[0]),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .access_ports (access_ports[0]),
    .data         (bank_data[0]),
    .data_ports   (bank_ports[0]),
    .data_last    (bank_last[0]),
    .data_error   (bank_error[0])
  );

  kvg_bank bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid[1]),
    .read_addr    (read_addr[1]),
    .read_ports   (read_ports[1]),
    .read_last    (read_last[1]),
    .read_error   (read_error[1]),
    .fill_write   (fill_bank[1]),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .access_ports (access_ports[1]),
    .data         (bank_data[1]),
    .data_ports   (bank_ports[1]),
    .data_last    (bank_last[1]),
    .data_error   (bank_error[1])
  );

  kvg_bank bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid[2]),
    .read_addr    (read_addr[2]),
    .read_ports   (read_ports[2]),
    .read_last    (read_last[2]),
    .read_error   (read_error[2]),
    .fill_write   (fill_bank[2]),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .access_ports (access_ports[2]),
    .data         (bank_data[2]),
    .data_ports   (bank_ports[2]),
    .data_last    (bank_last[2]),
    .data_error   (bank_error[2])
  );

  kvg_bank bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_valid   (read_valid[3]),
    .read_addr    (read_addr[3]),
    .read_ports   (read_ports[3]),
    .read_last    (read_last[3]),
    .read_error   (read_error[3]),
    .fill_write   (fill_bank[3]),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .access_ports (access_ports[3]),
    .data         (bank_data[3]),
    .data_ports   (bank_ports[3]),
    .data_last    (bank_last[3]),
    .data_error   (bank_error[3])
  );

  // Crossbar

  kvg_crossbar crossbar_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_ports (access_ports),
    .bank_data    ({bank_data[3][127:0], bank_data[2][127:0], bank_data[1][127:0], bank_data[0][127:0]}),
    .port_data    (crossbar_data[0])
  );

  kvg_crossbar crossbar_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_ports (access_ports),
    .bank_data    ({bank_data[3][255:128], bank_data[2][255:128], bank_data[1][255:128], bank_data[0][255:128]}),
    .port_data    (crossbar_data[1])
  );

  kvg_crossbar crossbar_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_ports (access_ports),
    .bank_data    ({bank_data[3][383:256], bank_data[2][383:256], bank_data[1][383:256], bank_data[0][383:256]}),
    .port_data    (crossbar_data[2])
  );

  kvg_crossbar crossbar_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .access_ports (access_ports),
    .bank_data    ({bank_data[3][511:384], bank_data[2][511:384], bank_data[1][511:384], bank_data[0][511:384]}),
    .port_data    (crossbar_data[3])
  );

  // Ports
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      beat_valid[port] = 1'b0;
      beat_last[port]  = 1'b0;
      beat_error[port] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        beat_valid[port] = beat_valid[port] | bank_ports[bank][port];
        beat_last[port]  = beat_last[port] | (bank_ports[bank][port] & bank_last[bank]);
        beat_error[port] = beat_error[port] | (bank_ports[bank][port] & bank_error[bank]);
      end
    end
  end

  kvg_port_pipe port0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid[0]),
    .beat_last  (beat_last[0]),
    .beat_error (beat_error[0]),
    .beat_data  ({crossbar_data[3][0], crossbar_data[2][0], crossbar_data[1][0], crossbar_data[0][0]}),
    .out_valid  (port_valid[0]),
    .out_last   (port_last[0]),
    .out_error  (port_error[0]),
    .out_data   (cons0_data)
  );

  kvg_port_pipe port1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid[1]),
    .beat_last  (beat_last[1]),
    .beat_error (beat_error[1]),
    .beat_data  ({crossbar_data[3][1], crossbar_data[2][1], crossbar_data[1][1], crossbar_data[0][1]}),
    .out_valid  (port_valid[1]),
    .out_last   (port_last[1]),
    .out_error  (port_error[1]),
    .out_data   (cons1_data)
  );

  kvg_port_pipe port2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid[2]),
    .beat_last  (beat_last[2]),
    .beat_error (beat_error[2]),
    .beat_data  ({crossbar_data[3][2], crossbar_data[2][2], crossbar_data[1][2], crossbar_data[0][2]}),
    .out_valid  (port_valid[2]),
    .out_last   (port_last[2]),
    .out_error  (port_error[2]),
    .out_data   (cons2_data)
  );

  kvg_port_pipe port3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid[3]),
    .beat_last  (beat_last[3]),
    .beat_error (beat_error[3]),
    .beat_data  ({crossbar_data[3][3], crossbar_data[2][3], crossbar_data[1][3], crossbar_data[0][3]}),
    .out_valid  (port_valid[3]),
    .out_last   (port_last[3]),
    .out_error  (port_error[3]),
    .out_data   (cons3_data)
  );

  // Register block and crossings
  kvg_apb_regs #(
    .LOOKAHEAD (LOOKAHEAD)
  ) apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pslverr        (apb_pslverr),
    .ready          (apb_ready),
    .enable         (ctrl_enable),
    .base           (ctrl_base),
    .busy           (apb_busy),
    .event_valid    (apb_event_valid),
    .event_flags    (apb_event_flags),
    .event_overflow (apb_event_overflow),
    .event_index    (apb_event_index),
    .tiles_fetched  (apb_tiles_fetched),
    .hits           (apb_hits)
  );

  kvg_sync2 busy_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy),
    .q     (apb_busy)
  );

  kvg_event_sync event_sync (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .resp_error      (event_resp_error),
    .early_last      (event_early_last),
    .missing_last    (event_missing_last),
    .stray_beat      (event_stray_beat),
    .credit_overflow (event_credit_overflow),
    .marked_index    (event_marked_index),
    .pclk            (pclk),
    .prst_n          (apb_rst_n),
    .event_valid     (apb_event_valid),
    .event_flags     (apb_event_flags),
    .event_overflow  (apb_event_overflow),
    .event_index     (apb_event_index)
  );

  kvg_count_sync count_sync (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tiles_fetched      (tiles_fetched),
    .hits               (hits),
    .pclk               (pclk),
    .prst_n             (apb_rst_n),
    .tiles_fetched_copy (apb_tiles_fetched),
    .hits_copy          (apb_hits)
  );

  // Outputs held low while in reset
  assign idx_ready     = control_idx_ready & west_gate_rst_n;
  assign m_axi_arvalid = ar_valid & south_gate_rst_n;
  assign m_axi_rready  = south_gate_rst_n;
  assign cons0_valid   = port_valid[0] & north_gate_rst_n;
  assign cons1_valid   = port_valid[1] & north_gate_rst_n;
  assign cons2_valid   = port_valid[2] & east_gate_rst_n;
  assign cons3_valid   = port_valid[3] & east_gate_rst_n;
  assign cons0_last    = port_last[0] & north_gate_rst_n;
  assign cons1_last    = port_last[1] & north_gate_rst_n;
  assign cons2_last    = port_last[2] & east_gate_rst_n;
  assign cons3_last    = port_last[3] & east_gate_rst_n;
  assign cons0_error   = port_error[0] & north_gate_rst_n;
  assign cons1_error   = port_error[1] & north_gate_rst_n;
  assign cons2_error   = port_error[2] & east_gate_rst_n;
  assign cons3_error   = port_error[3] & east_gate_rst_n;
  assign apb_pready    = apb_ready & apb_rst_n;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Read depth and one bank per port. The grant history is read only by the
  // assertions, so synthesis removes it.
  for (genvar port = 0; port < 4; port++) begin : depth_check
    logic [3:0] granted;
    logic [5:0] grant_history;

    for (genvar bank = 0; bank < 4; bank++) begin : grant
      assign granted[bank] = read_valid[bank] & read_ports[bank][port];
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        grant_history <= '0;
      end else begin
        grant_history <= {grant_history[4:0], |granted};
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst_n) begin
        assert ($onehot0(granted));
        assert (port_valid[port] == grant_history[5]);
      end
    end
  end

endmodule
