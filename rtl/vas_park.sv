module vas_park
  import vas_pkg::*;
(
  input  logic                                 gpu_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [PARK_CHAINS-1:0]               scan_in,
  output logic [PARK_CHAINS-1:0]               scan_out,

  // shader cores
  output logic                                 sc_launch_valid,
  output logic [LAUNCH_BITS-1:0]               sc_launch_data,
  input  logic                                 sc_launch_ready,
  input  logic                                 sc_attr_valid,
  input  logic [ATTR_BITS-1:0]                 sc_attr_data,
  input  logic [SC_TAG_BITS-1:0]               sc_attr_tag,
  output logic                                 sc_attr_credit,

  // launches from the banks
  input  logic [BANKS-1:0]                     bank_launch_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]       bank_launch_key,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_launch_entry,
  output logic [BANKS-1:0]                     bank_launch_credit,

  // parks from the banks
  input  logic [BANKS-1:0]                     bank_park_valid,
  input  logic [BANKS-1:0]                     bank_park_close,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_park_entry,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]      bank_park_rtag,
  input  logic [BANKS-1:0][1:0]                bank_park_port,
  input  logic [BANKS-1:0][TILE_BITS-1:0]      bank_park_tile,
  output logic [BANKS-1:0]                     bank_park_credit,

  // attribute writes, one data copy per bank column
  output logic [BANKS-1:0]                     bank_attr_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_attr_entry,
  output logic [ATTR_BITS-1:0]                 attr_west_data,
  output logic [ATTR_BITS-1:0]                 attr_east_data,
  input  logic [BANKS-1:0]                     bank_attr_done,

  // woken quads
  output logic [BANKS-1:0]                     bank_wake_valid,
  output logic [BANKS-1:0][RTAG_BITS-1:0]      bank_wake_rtag,
  output logic [BANKS-1:0][1:0]                bank_wake_port,
  output logic [BANKS-1:0]                     bank_wake_last,
  input  logic [BANKS-1:0]                     bank_wake_credit,

  // event strobes for the counters
  output logic                                 stat_launch,
  output logic                                 stat_park
);

  logic                                 local_rst_n;

  logic                                 even_valid;
  logic [RECORD_BITS-2:0]               even_index;
  logic                                 odd_valid;
  logic [RECORD_BITS-2:0]               odd_index;
  logic                                 even_take;
  logic                                 odd_take;

  logic [1:0]                           write_valid;
  logic [1:0][RECORD_BITS-2:0]          write_index;
  logic [1:0][63:0]                     write_data;
  logic                                 read_valid;
  logic [RECORD_BITS-1:0]               read_record;
  logic [63:0]                          even_data;
  logic [63:0]                          odd_data;

  logic [BANKS-1:0]                     start_ready;
  logic [BANKS-1:0]                     start_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0]    start_head;
  logic [BANKS-1:0][RECORD_BITS-1:0]    start_tail;

  // reset, registered once at the partition edge
  always_ff @(posedge gpu_clk) begin
    local_rst_n <= rst_n;
  end

  assign scan_out = '0;

  // launch queues and arbiter
  vas_park_launch u_launch (
    .clk                (gpu_clk),
    .rst_n              (local_rst_n),
    .scan_en            (scan_en),
    .bank_launch_valid  (bank_launch_valid),
    .bank_launch_key    (bank_launch_key),
    .bank_launch_entry  (bank_launch_entry),
    .bank_launch_credit (bank_launch_credit),
    .sc_launch_valid    (sc_launch_valid),
    .sc_launch_data     (sc_launch_data),
    .sc_launch_ready    (sc_launch_ready),
    .stat_launch        (stat_launch)
  );

  // park queues and lists
  vas_park_intake u_intake (
    .clk              (gpu_clk),
    .rst_n            (local_rst_n),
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

  // free records
  vas_park_free u_free (
    .clk            (gpu_clk),
    .rst_n          (local_rst_n),
    .even_take      (even_take),
    .odd_take       (odd_take),
    .release_valid  (read_valid),
    .release_record (read_record),
    .even_valid     (even_valid),
    .even_index     (even_index),
    .odd_valid      (odd_valid),
    .odd_index      (odd_index)
  );

  // record store
  vas_park_store u_store (
    .clk          (gpu_clk),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_valid   (read_valid),
    .read_record  (read_record),
    .even_data    (even_data),
    .odd_data     (odd_data)
  );

  // wake walker
  vas_park_walk u_walk (
    .clk              (gpu_clk),
    .rst_n            (local_rst_n),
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

  // attribute buffer
  vas_park_attr u_attr (
    .clk             (gpu_clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .sc_attr_valid   (sc_attr_valid),
    .sc_attr_data    (sc_attr_data),
    .sc_attr_tag     (sc_attr_tag),
    .sc_attr_credit  (sc_attr_credit),
    .bank_attr_valid (bank_attr_valid),
    .bank_attr_entry (bank_attr_entry),
    .attr_west_data  (attr_west_data),
    .attr_east_data  (attr_east_data),
    .bank_attr_done  (bank_attr_done)
  );

endmodule
