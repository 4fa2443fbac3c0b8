module vas_park_free
  import vas_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // records taken by parks
  input  logic                   even_take,
  input  logic                   odd_take,

  // records freed by walk reads
  input  logic                   release_valid,
  input  logic [RECORD_BITS-1:0] release_record,

  // pre-found free records, one queue per parity
  output logic                   even_valid,
  output logic [RECORD_BITS-2:0] even_index,
  output logic                   odd_valid,
  output logic [RECORD_BITS-2:0] odd_index
);

  localparam int HALF = RECORDS / 2;
  localparam int INDEX_BITS = RECORD_BITS - 1;

  logic                               released_valid;
  logic [RECORD_BITS-1:0]             released_record;
  logic [1:0]                         take;
  wire  [1:0]                         ready_valid;
  wire  [1:0][INDEX_BITS-1:0]         ready_index;

  // the release address is late in its cycle, so it is registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_valid <= 1'b0;
      released_record <= '0;
    end else begin
      released_valid <= release_valid;
      released_record <= release_record;
    end
  end

  assign take = {odd_take, even_take};

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic [HALF-1:0]       bitmap;
    logic [HALF-1:0]       found_onehot;
    logic [HALF-1:0]       release_onehot;
    logic [INDEX_BITS-1:0] found_index;
    logic                  found;
    logic                  fill;
    logic                  head_valid;
    logic [INDEX_BITS-1:0] head_index;
    logic                  spare_valid;
    logic [INDEX_BITS-1:0] spare_index;

    vas_park_find_first #(
      .WIDTH (HALF)
    ) u_find (
      .request (bitmap),
      .found   (found),
      .index   (found_index),
      .onehot  (found_onehot)
    );

    assign fill = found && !spare_valid;
    assign release_onehot = (released_valid && released_record[0] == 1'(parity)) ? HALF'(1) << released_record[RECORD_BITS-1:1] : '0;

    // free bitmap, the first LISTS records are the lists' empty tails after reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bitmap <= {{(HALF - LISTS / 2){1'b1}}, {(LISTS / 2){1'b0}}};
      end else begin
        bitmap <= (bitmap & ~({HALF{fill}} & found_onehot)) | release_onehot;
      end
    end

    // head entry and spare entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        head_index <= '0;
        spare_valid <= 1'b0;
        spare_index <= '0;
      end else if (take[parity]) begin
        if (spare_valid) begin
          head_index <= spare_index;
          spare_valid <= 1'b0;
        end else begin
          head_valid <= fill;
          head_index <= found_index;
        end
      end else if (!head_valid) begin
        head_valid <= fill;
        head_index <= found_index;
      end else if (fill) begin
        spare_valid <= 1'b1;
        spare_index <= found_index;
      end
    end

    assign ready_valid[parity] = head_valid;
    assign ready_index[parity] = head_index;
  end

  assign even_valid = ready_valid[0];
  assign even_index = ready_index[0];
  assign odd_valid = ready_valid[1];
  assign odd_index = ready_index[1];

endmodule
