module vas_bank_output
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 hit,
  input  logic [ATTR_BITS-1:0] hit_data,
  input  logic [RTAG_BITS-1:0] hit_rtag,
  input  logic [1:0]           hit_port,

  input  logic                 wake,
  input  logic [ATTR_BITS-1:0] wake_data,
  input  logic [RTAG_BITS-1:0] wake_rtag,
  input  logic [1:0]           wake_port,

  output logic                 ret_valid,
  output logic [ATTR_BITS-1:0] ret_data,
  output logic [RTAG_BITS-1:0] ret_rtag,
  output logic [1:0]           ret_port
);

  logic load;
  logic load_clk;

  // the gate stays open in reset so that the outputs clear
  assign load = hit | wake | !reset_n;

  vas_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= hit | wake;
    end
  end

  // attribute read data is used only after a hit, the one cycle it is defined
  always_ff @(posedge load_clk) begin
    if (!reset_n) begin
      ret_data <= '0;
      ret_rtag <= '0;
      ret_port <= '0;
    end else if (hit) begin
      ret_data <= hit_data;
      ret_rtag <= hit_rtag;
      ret_port <= hit_port;
    end else begin
      ret_data <= wake_data;
      ret_rtag <= wake_rtag;
      ret_port <= wake_port;
    end
  end

endmodule
