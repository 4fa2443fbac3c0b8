module vas_top_req_queue
  import vas_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // port heads that hash to this bank
  input  logic [PORTS-1:0]                   offer,
  input  logic [PORTS-1:0][KEY_BITS-1:0]     offer_key,
  input  logic [PORTS-1:0][SEQ_BITS-1:0]     offer_seq,
  input  logic [PORTS-1:0][RTAG_BITS-1:0]    offer_rtag,
  output logic [PORTS-1:0]                   accept,

  // bank request pins
  output logic                               req_valid,
  output logic [KEY_BITS-1:0]                req_key,
  output logic [SEQ_BITS-1:0]                req_seq,
  output logic [RTAG_BITS-1:0]               req_rtag,
  output logic [1:0]                         req_port,
  input  logic                               req_ready
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = INDEX_BITS + 1;
  localparam int ITEM_BITS = KEY_BITS + SEQ_BITS + RTAG_BITS + 2;

  logic [DEPTH-1:0][ITEM_BITS-1:0]  items;
  logic [DEPTH-1:0]                 item_clk;
  logic [DEPTH-1:0]                 occupied;
  logic [COUNT_BITS-1:0]            count;
  logic [DEPTH-1:0]                 read_select;
  logic [INDEX_BITS-1:0]            write_index;
  logic [1:0]                       pointer;

  logic [PORTS-1:0][ITEM_BITS-1:0]  offer_item;
  logic [PORTS-1:0][1:0]            turn;
  logic [PORTS-1:0]                 first;
  logic [PORTS-1:0][1:0]            position;
  logic [PORTS-1:0]                 store;
  logic [PORTS-1:0][INDEX_BITS-1:0] store_index;
  logic [DEPTH-1:0][PORTS-1:0]      write_select;
  logic [DEPTH-1:0][ITEM_BITS-1:0]  write_item;
  logic [DEPTH-1:0]                 written;

  logic                             empty;
  logic [COUNT_BITS:0]              room;
  logic                             bypass;
  logic                             send;
  logic                             dequeue;
  logic [ITEM_BITS-1:0]             bypass_item;
  logic [ITEM_BITS-1:0]             send_item;
  logic [2:0]                       accept_count;
  logic [1:0]                       last_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      offer_item[p] = {offer_key[p], offer_seq[p], offer_rtag[p], 2'(p)};
    end
  end

  // choice of ports
  // The ports enter in round-robin order from the pointer while the queue has
  // room for them.  A slot that the bank takes in this cycle counts as room,
  // so a port waits only while its bank's queue stays full.
  assign empty = (count == '0);
  assign room = (COUNT_BITS + 1)'(DEPTH) - (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(req_ready);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      turn[p] = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (2'(q - pointer) < 2'(p - pointer)) begin
          turn[p] = turn[p] + 2'(offer[q]);
        end
      end
      accept[p] = offer[p] & ((COUNT_BITS + 1)'(turn[p]) < room);
    end
  end

  // the entering ports take their slots in port order
  always_comb begin
    accept_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      position[p] = accept_count[1:0];
      accept_count = accept_count + 3'(accept[p]);
    end
  end

  // An empty queue has room for every offer, so its first entering port is
  // the lowest one that offers.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      first[p] = offer[p];
      for (int q = 0; q < p; q++) begin
        first[p] = first[p] & ~offer[q];
      end
    end
  end

  assign bypass = empty & req_ready & (|offer);
  assign send = req_ready & (~empty | (|offer));
  assign dequeue = send & ~empty;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      store[p] = accept[p] & ~(bypass & first[p]);
      store_index[p] = write_index + INDEX_BITS'(position[p]) - INDEX_BITS'(bypass);
    end
    for (int i = 0; i < DEPTH; i++) begin
      write_item[i] = '0;
      for (int p = 0; p < PORTS; p++) begin
        write_select[i][p] = store[p] & (store_index[p] == INDEX_BITS'(i));
        write_item[i] = write_item[i] | ({ITEM_BITS{write_select[i][p]}} & offer_item[p]);
      end
      written[i] = |write_select[i];
    end
  end

  // entries
  // A free entry, or the head that the bank may take, is clocked whenever a
  // port offers to this bank.  It loads zero when it is not written, which
  // is harmless because it then stays free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_item
    vas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((~occupied[i] | (read_select[i] & req_ready)) & (|offer)),
      .test_enable (scan_en),
      .gated_clk   (item_clk[i])
    );

    logic [ITEM_BITS-1:0] item;

    always_ff @(posedge item_clk[i]) begin
      item <= write_item[i];
    end

    assign items[i] = item;
  end

  // pointers
  always_comb begin
    last_port = pointer;
    for (int offset = 0; offset < PORTS; offset++) begin
      if (accept[2'(pointer + 2'(offset))]) begin
        last_port = 2'(pointer + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      occupied <= '0;
      read_select <= DEPTH'(1);
      write_index <= '0;
      pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(accept_count) - COUNT_BITS'(send);
      occupied <= (occupied & ~(read_select & {DEPTH{dequeue}})) | written;
      if (dequeue) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      write_index <= write_index + INDEX_BITS'(accept_count) - INDEX_BITS'(bypass);
      if (|accept) begin
        pointer <= last_port + 2'd1;
      end
    end
  end

  // bank request, straight from the first port while the queue is empty
  always_comb begin
    bypass_item = '0;
    for (int p = 0; p < PORTS; p++) begin
      bypass_item = bypass_item | ({ITEM_BITS{first[p]}} & offer_item[p]);
    end
    send_item = empty ? bypass_item : '0;
    for (int i = 0; i < DEPTH; i++) begin
      send_item = send_item | ({ITEM_BITS{read_select[i] & ~empty}} & items[i]);
    end
  end

  assign req_valid = send;
  assign {req_key, req_seq, req_rtag, req_port} = send_item;

endmodule
