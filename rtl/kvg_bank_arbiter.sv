// Per-bank read arbitration. Every job asks for one bank a cycle, the bank
// being written by the fill this cycle grants nothing, and each other bank
// grants its oldest requester. The age order comes in as a matrix, in which
// ahead[j][k] is set when job j goes before job k.

module kvg_bank_arbiter (
  input  logic [3:0]           request,
  input  logic [3:0][1:0]      request_bank,
  input  logic [3:0][3:0]      ahead,
  input  logic [3:0][3:0]      request_slot,
  input  logic [3:0][5:0]      request_beat,
  input  logic [3:0][3:0]      request_ports,
  input  logic [3:0]           request_error,
  input  logic                 fill_write,
  input  logic [1:0]           fill_bank,
  output logic [3:0]           grant,
  output logic [3:0]           read_valid,
  output logic [3:0][7:0]      read_addr,
  output logic [3:0][3:0]      read_ports,
  output logic [3:0]           read_last,
  output logic [3:0]           read_error
);

  // Requests that can reach their bank
  logic [3:0] eligible;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      eligible[j] = request[j] && !(fill_write && fill_bank == request_bank[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      grant[j] = eligible[j];
      for (int k = 0; k < 4; k++) begin
        if (k != j && eligible[k] && request_bank[k] == request_bank[j] && ahead[k][j]) begin
          grant[j] = 1'b0;
        end
      end
    end
  end

  // Bank outputs
  always_comb begin
    read_valid = '0;
    read_addr  = '0;
    read_ports = '0;
    read_last  = '0;
    read_error = '0;
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (grant[j] && request_bank[j] == 2'(b)) begin
          read_valid[b] = 1'b1;
          read_addr[b]  = read_addr[b] | {request_slot[j], request_beat[j][5:2]};
          read_ports[b] = read_ports[b] | request_ports[j];
          read_last[b]  = read_last[b] | &request_beat[j];
          read_error[b] = read_error[b] | (request_error[j] && &request_beat[j]);
        end
      end
    end
  end

endmodule
