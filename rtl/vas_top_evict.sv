module vas_top_evict
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // tile sideband pins
  input  logic                 ts_close_valid,
  input  logic [TILE_BITS-1:0] ts_close_tile,
  output logic                 ts_tile_credit,

  // retire broadcast to the banks
  output logic                 retire_valid,
  output logic [SEQ_BITS-1:0]  retire_seq,
  output logic [SEQ_BITS-1:0]  retire_pointer,

  // running totals for the tile record
  input  logic [21:0]          record_refs,
  input  logic [20:0]          record_launches,
  input  logic [20:0]          record_parks,

  // tile record reads from the register port
  input  logic                 read_request,
  input  logic [TILE_BITS-1:0] read_slot,
  output logic                 read_issued,
  output logic                 read_done,
  output logic [63:0]          read_data
);

  localparam int CREDIT_BITS = $clog2(TILES) + 1;

  logic                   close_valid_q;
  logic [TILE_BITS-1:0]   close_tile_q;
  logic [TILES-1:0]       closed;
  logic [SEQ_BITS-1:0]    pointer;
  logic [TILE_BITS-1:0]   pointer_slot;
  logic                   retire_ready;
  logic                   retire;
  logic                   read_waited;
  logic [CREDIT_BITS-1:0] credits_owed;
  logic                   credit_q;

  logic                   sram_ce;
  logic                   sram_we;
  logic [TILE_BITS-1:0]   sram_addr;
  logic [63:0]            sram_wdata;
  logic [63:0]            sram_rdata;
  logic                   read_wait;

  // close capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid_q <= 1'b0;
    end else begin
      close_valid_q <= ts_close_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_tile_q <= ts_close_tile;
  end

  // closed bits and in-order retire
  // The generation of a slot is not stored, because it follows from the
  // retire pointer.  Slots before the pointer's slot are one lap ahead.
  // A record read that has waited one cycle behind a retire takes the next
  // cycle, and the retire waits for it.
  assign pointer_slot = pointer[TILE_BITS-1:0];
  assign retire_ready = closed[pointer_slot];
  assign retire = retire_ready & ~(read_request & read_waited);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
    end else begin
      for (int s = 0; s < TILES; s++) begin
        if (retire && pointer_slot == TILE_BITS'(s)) begin
          closed[s] <= 1'b0;
        end else if (close_valid_q && close_tile_q == TILE_BITS'(s)) begin
          closed[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      retire_valid <= 1'b0;
    end else begin
      pointer <= pointer + SEQ_BITS'(retire);
      retire_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_seq <= pointer;
  end

  assign retire_pointer = pointer;

  // tile credits
  // The initial 128 credits and one per retire leave one per cycle.  A
  // retire's credit is counted from the broadcast register, so it leaves two
  // cycles after the pointer moved, when every bank's copy of the pointer
  // has taken the retire as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CREDIT_BITS'(TILES);
      credit_q <= 1'b0;
    end else begin
      credits_owed <= credits_owed - CREDIT_BITS'(credits_owed != '0) + CREDIT_BITS'(retire_valid);
      credit_q <= (credits_owed != '0);
    end
  end

  assign ts_tile_credit = credit_q;

  // tile table port, retire write first; a read waits at most one cycle
  assign read_issued = read_request & ~retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_wait <= 1'b0;
      read_done <= 1'b0;
      read_waited <= 1'b0;
    end else begin
      sram_ce <= retire | read_request;
      sram_we <= retire;
      read_wait <= read_issued;
      read_done <= read_wait;
      read_waited <= read_request & retire;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= retire ? pointer_slot : read_slot;
    sram_wdata <= {record_parks, record_launches, record_refs};
  end

  vas_sram_128x64 u_tile_table (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  assign read_data = sram_rdata;

endmodule
