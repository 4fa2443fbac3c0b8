// The mutant of vas_top 30 writes the odd SRAM at the address of every odd
// walk read. This check marks such a record when the walk reads it and
// clears the mark when a park writes it, and asserts that the walk never
// reads a marked record, so that the mutant's reads return the design's data.
// PROBE 1 fails on any odd read and PROBE 2 on a second read of a record,
// which tell whether a bound reaches them.
// A bank parks only against a park credit, as its park pool allows.
module park_stray
  import vas_pkg::*;
#(
  parameter int PROBE = 0
) (
  input  logic                             clk,
  input  logic [BANKS-1:0]                 bank_park_valid,
  input  logic [BANKS-1:0]                 bank_park_close,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_park_entry,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]  bank_park_rtag,
  input  logic [BANKS-1:0][1:0]            bank_park_port,
  input  logic [BANKS-1:0][TILE_BITS-1:0]  bank_park_tile,
  input  logic [BANKS-1:0]                 bank_wake_credit
);

  localparam int HALF = RECORDS / 2;

  logic [1:0] cycle = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = cycle >= 2'd2;

  logic [BANKS-1:0]      park_valid;
  logic [BANKS-1:0]      park_credit;
  logic [BANKS-1:0]      park_credit_q;
  logic [BANKS-1:0][3:0] park_count;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vas_bank_pool #(
      .SIZE (PARK_QUEUE_DEPTH)
    ) u_park_pool (
      .clk      (clk),
      .reset_n  (rst_n),
      .used     (2'(park_valid[b])),
      .returned (2'(park_credit_q[b])),
      .count    (park_count[b])
    );

    assign park_valid[b] = bank_park_valid[b] & (park_count[b] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        park_credit_q[b] <= 1'b0;
      end else begin
        park_credit_q[b] <= park_credit[b];
      end
    end
  end

  park_path u_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bank_park_valid  (park_valid),
    .bank_park_close  (bank_park_close),
    .bank_park_entry  (bank_park_entry),
    .bank_park_rtag   (bank_park_rtag),
    .bank_park_port   (bank_park_port),
    .bank_park_tile   (bank_park_tile),
    .bank_park_credit (park_credit),
    .bank_wake_valid  (),
    .bank_wake_rtag   (),
    .bank_wake_port   (),
    .bank_wake_last   (),
    .bank_wake_credit (bank_wake_credit),
    .stat_park        ()
  );

  // odd SRAM accesses, as vas_park_store makes them
  logic            odd_read;
  logic            odd_write;
  logic [7:0]      read_index;
  logic [7:0]      write_index;
  logic [HALF-1:0] marked;
  logic [HALF-1:0] read_once;

  assign odd_read = u_path.read_valid && u_path.read_record[0];
  assign odd_write = u_path.write_valid[1];
  assign read_index = u_path.read_record[RECORD_BITS-1:1];
  assign write_index = u_path.write_index[1];

  // A park write in the cycle of the read goes to the read's address in the
  // design as well, so the record then holds the same data in both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
      read_once <= '0;
    end else if (odd_read) begin
      marked[read_index] <= !odd_write;
      read_once[read_index] <= 1'b1;
    end else if (odd_write) begin
      marked[write_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && odd_read) begin
      assert (!marked[read_index]);
      if (PROBE == 1) begin
        assert (1'b0);
      end
      if (PROBE == 2) begin
        assert (!read_once[read_index]);
      end
    end
  end

endmodule
