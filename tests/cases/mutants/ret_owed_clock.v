// clock of one cycle for every two formal steps
module ret_owed_clock (
  input [3:0]    send,
  input [1023:0] send_data,
  input [115:0]  send_rtag,
  input [7:0]    send_port,
  input [3:0]    fe_ready
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  ret_owed u_check (
    .clk       (clk),
    .send      (send),
    .send_data (send_data),
    .send_rtag (send_rtag),
    .send_port (send_port),
    .fe_ready  (fe_ready)
  );

endmodule
