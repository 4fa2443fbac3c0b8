module vas_park_round_robin #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] above;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] pick;

  // requests above the last grant go first, then the lowest request
  assign masked = request & above;
  assign pick = (masked != '0) ? masked : request;
  assign grant = pick & (~pick + COUNT'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance) begin
      above <= ~((grant << 1) - COUNT'(1));
    end
  end

endmodule
