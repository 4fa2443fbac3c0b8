// clock of one cycle for every two formal steps
module park_stray_clock (
  input [3:0]   bank_park_valid,
  input [3:0]   bank_park_close,
  input [15:0]  bank_park_entry,
  input [115:0] bank_park_rtag,
  input [7:0]   bank_park_port,
  input [27:0]  bank_park_tile,
  input [3:0]   bank_wake_credit
);

  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  park_stray u_check (
    .clk              (clk),
    .bank_park_valid  (bank_park_valid),
    .bank_park_close  (bank_park_close),
    .bank_park_entry  (bank_park_entry),
    .bank_park_rtag   (bank_park_rtag),
    .bank_park_port   (bank_park_port),
    .bank_park_tile   (bank_park_tile),
    .bank_wake_credit (bank_wake_credit)
  );

endmodule
