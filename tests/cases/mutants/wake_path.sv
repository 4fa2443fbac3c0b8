// The bank's wake queue samples the wake pins in every cycle and stores
// them one cycle after wake_valid, so its head is the point where a change
// to the pins outside wake_valid would first show.
module wake_path
  import vas_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [BANKS-1:0]                  start_valid,
  input  logic [BANKS-1:0][RECORD_BITS-1:0] start_head,
  input  logic [BANKS-1:0][RECORD_BITS-1:0] start_tail,
  output logic [BANKS-1:0]                  start_ready,

  input  logic [63:0]                       even_data,
  input  logic [63:0]                       odd_data,
  output logic                              read_valid,
  output logic [RECORD_BITS-1:0]            read_record,

  input  logic [BANKS-1:0]                  pop,
  output logic [BANKS-1:0]                  received,
  output logic [BANKS-1:0]                  head_valid,
  output logic [BANKS-1:0][RTAG_BITS-1:0]   head_rtag,
  output logic [BANKS-1:0][1:0]             head_port,
  output logic [BANKS-1:0]                  head_last,
  input  logic [BANKS-1:0]                  wake_credit
);

  logic [BANKS-1:0]                wake_valid;
  logic [BANKS-1:0][RTAG_BITS-1:0] wake_rtag;
  logic [BANKS-1:0][1:0]           wake_port;
  logic [BANKS-1:0]                wake_last;
  logic [BANKS-1:0][RTAG_BITS-1:0] queue_rtag;
  logic [BANKS-1:0][1:0]           queue_port;
  logic [BANKS-1:0]                queue_last;

  vas_park_walk u_walk (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (start_valid),
    .start_head       (start_head),
    .start_tail       (start_tail),
    .start_ready      (start_ready),
    .even_data        (even_data),
    .odd_data         (odd_data),
    .read_valid       (read_valid),
    .read_record      (read_record),
    .bank_wake_valid  (wake_valid),
    .bank_wake_rtag   (wake_rtag),
    .bank_wake_port   (wake_port),
    .bank_wake_last   (wake_last),
    .bank_wake_credit (wake_credit)
  );

  // The bank pops only a valid head (wake_go needs wake_head_valid) and
  // reads the head fields only with that pop, so they are compared while
  // the head is valid.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vas_bank_wake_queue u_wake_queue (
      .clk        (clk),
      .reset_n    (rst_n),
      .wake_valid (wake_valid[b]),
      .wake_rtag  (wake_rtag[b]),
      .wake_port  (wake_port[b]),
      .wake_last  (wake_last[b]),
      .received   (received[b]),
      .pop        (pop[b] & head_valid[b]),
      .head_valid (head_valid[b]),
      .head_rtag  (queue_rtag[b]),
      .head_port  (queue_port[b]),
      .head_last  (queue_last[b])
    );

    assign head_rtag[b] = head_valid[b] ? queue_rtag[b] : '0;
    assign head_port[b] = head_valid[b] ? queue_port[b] : '0;
    assign head_last[b] = head_valid[b] & queue_last[b];
  end

endmodule
