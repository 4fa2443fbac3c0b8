module vas_top_ret_match
  import vas_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // held returns of the next cycle, by bank and port
  input  logic [BANKS-1:0][PORTS-1:0]  request_next,

  // pairs of the next cycle, one port per bank and one bank per port
  output logic [BANKS-1:0][PORTS-1:0]  match
);

  localparam int ROUNDS = 2;

  logic [PORTS-1:0][1:0]              port_pointer;
  logic [BANKS-1:0][1:0]              bank_pointer;

  logic [ROUNDS-1:0][BANKS-1:0][PORTS-1:0] take;
  logic [BANKS-1:0][PORTS-1:0]             match_next;

  // Each round, every free port offers itself to one free bank that holds a
  // return for it, round robin from its pointer, and every bank takes one of
  // the offers, round robin from its own.  The second round fills the pairs
  // that the first one left open.  A third round added a pair in at most
  // three cycles of a workload run, so it is left out.
  always_comb begin
    logic [BANKS-1:0]            bank_used;
    logic [PORTS-1:0]            port_used;
    logic [PORTS-1:0][BANKS-1:0] offer;
    bank_used = '0;
    port_used = '0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer[p] = '0;
        for (int offset = BANKS - 1; offset >= 0; offset--) begin
          if (!port_used[p] && !bank_used[2'(port_pointer[p] + 2'(offset))] &&
              request_next[2'(port_pointer[p] + 2'(offset))][p]) begin
            offer[p] = '0;
            offer[p][2'(port_pointer[p] + 2'(offset))] = 1'b1;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        take[round][b] = '0;
        for (int offset = PORTS - 1; offset >= 0; offset--) begin
          if (offer[2'(bank_pointer[b] + 2'(offset))][b]) begin
            take[round][b] = '0;
            take[round][b][2'(bank_pointer[b] + 2'(offset))] = 1'b1;
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_used[b] = bank_used[b] | (|take[round][b]);
        port_used = port_used | take[round][b];
      end
    end
  end

  always_comb begin
    match_next = '0;
    for (int round = 0; round < ROUNDS; round++) begin
      match_next = match_next | take[round];
    end
  end

  // pointers move past a partner of the first round only, which keeps the
  // pairs of a loaded crossbar apart from cycle to cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_pointer <= '0;
      bank_pointer <= '0;
      match <= '0;
    end else begin
      match <= match_next;
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (take[0][b][p]) begin
            port_pointer[p] <= 2'(b + 1);
            bank_pointer[b] <= 2'(p + 1);
          end
        end
      end
    end
  end

endmodule
