// vas_bank with its neighbours' credit rules: the top returns a return
// credit, and vas_park a launch or park credit, only for an item that the
// bank sent at least two cycles before, and vas_park wakes a quad only
// against a wake credit. Every other input is free.
module bank_path
  import vas_pkg::*;
(
  input  logic                   gpu_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,

  input  logic                   req_valid,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [SEQ_BITS-1:0]    req_seq,
  input  logic [RTAG_BITS-1:0]   req_rtag,
  input  logic [1:0]             req_port,
  output logic                   req_ready,

  output logic                   ret_valid,
  output logic [ATTR_BITS-1:0]   ret_data,
  output logic [RTAG_BITS-1:0]   ret_rtag,
  output logic [1:0]             ret_port,
  input  logic                   ret_credit_offer,

  output logic                   launch_valid,
  output logic [KEY_BITS-1:0]    launch_key,
  output logic [ENTRY_BITS-1:0]  launch_entry,
  input  logic                   launch_credit_offer,

  output logic                   park_valid,
  output logic                   park_close,
  output logic [ENTRY_BITS-1:0]  park_entry,
  output logic [RTAG_BITS-1:0]   park_rtag,
  output logic [1:0]             park_port,
  output logic [TILE_BITS-1:0]   park_tile,
  input  logic                   park_credit_offer,

  input  logic                   attr_valid,
  input  logic [ENTRY_BITS-1:0]  attr_entry,
  input  logic [ATTR_BITS-1:0]   attr_data,
  output logic                   attr_done,

  input  logic                   wake_offer,
  input  logic [RTAG_BITS-1:0]   wake_rtag,
  input  logic [1:0]             wake_port,
  input  logic                   wake_last,
  output logic                   wake_credit,

  input  logic                   retire_valid,
  input  logic [SEQ_BITS-1:0]    retire_seq,

  output logic                   stray
);

  logic       ret_credit;
  logic       launch_credit;
  logic       park_credit;
  logic       wake_valid;
  logic [2:0] sent_q;
  logic       wake_credit_q;
  logic [2:0][4:0] owed;
  logic [2:0] wake_count;

  assign ret_credit = ret_credit_offer & (owed[0] != '0);
  assign launch_credit = launch_credit_offer & (owed[1] != '0);
  assign park_credit = park_credit_offer & (owed[2] != '0);
  assign wake_valid = wake_offer & (wake_count != '0);

  // items sent, seen a cycle late, and the credits that they owe
  always_ff @(posedge gpu_clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      owed <= '0;
      wake_credit_q <= 1'b0;
      wake_count <= 3'(WAKE_QUEUE_DEPTH);
    end else begin
      sent_q <= {park_valid, launch_valid, ret_valid};
      owed[0] <= owed[0] + 5'(sent_q[0]) - 5'(ret_credit);
      owed[1] <= owed[1] + 5'(sent_q[1]) - 5'(launch_credit);
      owed[2] <= owed[2] + 5'(sent_q[2]) - 5'(park_credit);
      wake_credit_q <= wake_credit;
      wake_count <= wake_count - 3'(wake_valid) + 3'(wake_credit_q);
    end
  end

  vas_bank u_bank (
    .gpu_clk       (gpu_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .req_valid     (req_valid),
    .req_key       (req_key),
    .req_seq       (req_seq),
    .req_rtag      (req_rtag),
    .req_port      (req_port),
    .req_ready     (req_ready),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_rtag      (ret_rtag),
    .ret_port      (ret_port),
    .ret_credit    (ret_credit),
    .launch_valid  (launch_valid),
    .launch_key    (launch_key),
    .launch_entry  (launch_entry),
    .launch_credit (launch_credit),
    .park_valid    (park_valid),
    .park_close    (park_close),
    .park_entry    (park_entry),
    .park_rtag     (park_rtag),
    .park_port     (park_port),
    .park_tile     (park_tile),
    .park_credit   (park_credit),
    .attr_valid    (attr_valid),
    .attr_entry    (attr_entry),
    .attr_data     (attr_data),
    .attr_done     (attr_done),
    .wake_valid    (wake_valid),
    .wake_rtag     (wake_rtag),
    .wake_port     (wake_port),
    .wake_last     (wake_last),
    .wake_credit   (wake_credit),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .stray         (stray)
  );

endmodule
