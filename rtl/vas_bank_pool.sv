module vas_bank_pool #(
  parameter int SIZE = 8,
  parameter int WIDTH = $clog2(SIZE + 1)
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       used,
  input  logic [1:0]       returned,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= WIDTH'(SIZE);
    end else begin
      count <= count + WIDTH'(returned) - WIDTH'(used);
    end
  end

endmodule
