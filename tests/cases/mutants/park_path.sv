// The park records' path of vas_park: intake, free records, store and walk,
// wired as in vas_park. The launch queues and the attribute buffer share no
// signal with it, so a difference in the store shows at these ports first.
module park_path
  import vas_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [BANKS-1:0]                 bank_park_valid,
  input  logic [BANKS-1:0]                 bank_park_close,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_park_entry,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]  bank_park_rtag,
  input  logic [BANKS-1:0][1:0]            bank_park_port,
  input  logic [BANKS-1:0][TILE_BITS-1:0]  bank_park_tile,
  output logic [BANKS-1:0]                 bank_park_credit,

  output logic [BANKS-1:0]                 bank_wake_valid,
  output logic [BANKS-1:0][RTAG_BITS-1:0]  bank_wake_rtag,
  output logic [BANKS-1:0][1:0]            bank_wake_port,
  output logic [BANKS-1:0]                 bank_wake_last,
  input  logic [BANKS-1:0]                 bank_wake_credit,

  output logic                             stat_park
);

  logic                              even_valid;
  logic [RECORD_BITS-2:0]            even_index;
  logic                              odd_valid;
  logic [RECORD_BITS-2:0]            odd_index;
  logic                              even_take;
  logic                              odd_take;
  logic [1:0]                        write_valid;
  logic [1:0][RECORD_BITS-2:0]       write_index;
  logic [1:0][63:0]                  write_data;
  logic                              read_valid;
  logic [RECORD_BITS-1:0]            read_record;
  logic [63:0]                       even_data;
  logic [63:0]                       odd_data;
  logic [BANKS-1:0]                  start_ready;
  logic [BANKS-1:0]                  start_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0] start_head;
  logic [BANKS-1:0][RECORD_BITS-1:0] start_tail;

  vas_park_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_park_valid  (bank_park_valid),
    .bank_park_close  (bank_park_close),
    .bank_park_entry  (bank_park_entry),
    .bank_park_rtag   (bank_park_rtag),
    .bank_park_port   (bank_park_port),
    .bank_park_tile   (bank_park_tile),
    .bank_park_credit (bank_park_credit),
    .even_valid       (even_valid),
    .even_index       (even_index),
    .odd_valid        (odd_valid),
    .odd_index        (odd_index),
    .even_take        (even_take),
    .odd_take         (odd_take),
    .read_valid       (read_valid),
    .read_odd         (read_record[0]),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_data       (write_data),
    .start_ready      (start_ready),
    .start_valid      (start_valid),
    .start_head       (start_head),
    .start_tail       (start_tail),
    .stat_park        (stat_park)
  );

  vas_park_free u_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .even_take      (even_take),
    .odd_take       (odd_take),
    .release_valid  (read_valid),
    .release_record (read_record),
    .even_valid     (even_valid),
    .even_index     (even_index),
    .odd_valid      (odd_valid),
    .odd_index      (odd_index)
  );

  vas_park_store u_store (
    .clk          (clk),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_record  (read_record),
    .even_data    (even_data),
    .odd_data     (odd_data)
  );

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
    .bank_wake_valid  (bank_wake_valid),
    .bank_wake_rtag   (bank_wake_rtag),
    .bank_wake_port   (bank_wake_port),
    .bank_wake_last   (bank_wake_last),
    .bank_wake_credit (bank_wake_credit)
  );

endmodule
