module pairing_bound (
  input logic            clk,
  input logic [3:0][3:0] request_next,
  input logic [1:0]      pick_bank,
  input logic [1:0]      pick_port
);

  logic [3:0][3:0] match;
  logic [3:0][3:0] requested;
  logic            rst_n;
  logic            started;
  logic [1:0]      bank;
  logic [1:0]      port;
  logic            waiting;
  logic [7:0]      passed;

  vas_top_ret_match u_match (.clk(clk), .rst_n(rst_n), .request_next(request_next), .match(match));

  initial begin
    rst_n = 1'b0;
    started = 1'b0;
    waiting = 1'b0;
    passed = '0;
  end

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
    started <= 1'b1;
    requested <= request_next;
  end

  // the watched bank and port, any pair, fixed from the first cycle
  always_ff @(posedge clk)
    if (!started) begin
      bank <= pick_bank;
      port <= pick_port;
    end

  always_comb
    if (started) begin
      assume (bank == pick_bank);
      assume (port == pick_port);
    end

  // A held return stays until it is paired.  match holds the pairs taken in
  // the previous cycle.
  always_comb
    if (started && rst_n)
      for (int b = 0; b < 4; b++)
        for (int p = 0; p < 4; p++)
          if (requested[b][p] && !match[b][p])
            assume (request_next[b][p]);

  // cycles in a row in which the watched pair held a return and was not paired
  always_ff @(posedge clk) begin
    waiting <= rst_n && request_next[bank][port];
    passed <= (waiting && !match[bank][port]) ? passed + 8'd1 : 8'd0;
  end

  always_comb
    assert (passed <= `PAIRING_LIMIT);

endmodule
