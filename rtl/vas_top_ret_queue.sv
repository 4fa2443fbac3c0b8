module vas_top_ret_queue
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // bank return pins
  input  logic                 ret_valid,
  input  logic [ATTR_BITS-1:0] ret_data,
  input  logic [RTAG_BITS-1:0] ret_rtag,
  input  logic [1:0]           ret_port,
  output logic                 ret_credit,

  // matching of held returns with the ports
  output logic [PORTS-1:0]     request_next,
  input  logic [PORTS-1:0]     grant,
  output logic [PORTS-1:0]     accept,
  output logic [ATTR_BITS-1:0] send_data,
  output logic [RTAG_BITS-1:0] send_rtag,

  // an arriving return that passes the empty queue by
  output logic [PORTS-1:0]     pass_request,
  input  logic [PORTS-1:0]     pass_grant
);

  localparam int DEPTH = RET_QUEUE_DEPTH;
  localparam int ITEM_BITS = ATTR_BITS + RTAG_BITS;

  logic [DEPTH-1:0]                valid;
  logic [DEPTH-1:0][1:0]           entry_port;
  logic [DEPTH-1:0][ITEM_BITS-1:0] items;
  logic [DEPTH-1:0]                item_clk;
  logic [DEPTH-1:0][DEPTH-1:0]     older;
  logic [DEPTH-1:0]                allocate;

  logic [PORTS-1:0]                held;
  logic [PORTS-1:0][DEPTH-1:0]     oldest;
  logic [PORTS-1:0][DEPTH-1:0]     following;
  logic [PORTS-1:0][DEPTH-1:0]     oldest_next;
  logic [PORTS-1:0]                stored;

  logic [1:0]                      pointer;
  logic [1:0]                      accepted_port;
  logic [DEPTH-1:0]                send_entry;
  logic [ITEM_BITS-1:0]            send_item;
  logic                            passed;
  logic                            store;

  // entries
  // Every return is written into the lowest free entry, also one that passes
  // by, so the clock enable stays free of the matching.  The entry only
  // becomes valid when the return stays.
  always_comb begin
    allocate = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        allocate = '0;
        allocate[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_item
    vas_clock_gate u_gate (
      .clk         (clk),
      .enable      (ret_valid & allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (item_clk[i])
    );

    logic [ITEM_BITS-1:0] item;
    logic [1:0]           port;

    always_ff @(posedge item_clk[i]) begin
      item <= {ret_rtag, ret_data};
      port <= ret_port;
    end

    assign items[i] = item;
    assign entry_port[i] = port;
  end

  // age order, older[j][i] when entry j arrived before entry i
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (ret_valid && allocate[k]) begin
        for (int j = 0; j < DEPTH; j++) begin
          older[k][j] <= 1'b0;
          older[j][k] <= (j != k);
        end
      end
    end
  end

  // oldest held return of each port
  // The oldest entry of each port is kept in a register, so the matching
  // starts from flip-flops.  The next one is found among the rest in
  // advance.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        following[p][i] = valid[i] & (entry_port[i] == 2'(p)) & ~oldest[p][i];
      end
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          following[p][i] = following[p][i] & ~(valid[j] & (entry_port[j] == 2'(p)) & ~oldest[p][j] & older[j][i]);
        end
      end
    end
  end

  // accept one granting port, round robin
  always_comb begin
    accept = '0;
    accepted_port = '0;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (grant[2'(pointer + 2'(offset))]) begin
        accept = '0;
        accept[2'(pointer + 2'(offset))] = 1'b1;
        accepted_port = 2'(pointer + 2'(offset));
      end
    end
  end

  always_comb begin
    send_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      send_entry = send_entry | ({DEPTH{accept[p]}} & oldest[p]);
    end
    send_item = '0;
    for (int i = 0; i < DEPTH; i++) begin
      send_item = send_item | ({ITEM_BITS{send_entry[i]}} & items[i]);
    end
  end

  assign {send_rtag, send_data} = send_item;

  // pass-by
  // A return passes by only while the queue is empty, which keeps the
  // returns of each port in order.  Held returns are matched first, and an
  // arriving return takes a port that they leave free.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pass_request[p] = ret_valid & ~(|valid) & (ret_port == 2'(p));
    end
  end

  assign passed = |pass_grant;
  assign store = ret_valid & ~passed;

  // next oldest entries
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stored[p] = store & (ret_port == 2'(p));
      if (accept[p] || !held[p]) begin
        oldest_next[p] = accept[p] ? following[p] : '0;
        if (oldest_next[p] == '0 && stored[p]) begin
          oldest_next[p] = allocate;
        end
      end else begin
        oldest_next[p] = oldest[p];
      end
    end
  end

  // The ports choose their banks a cycle ahead from the held returns.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request_next[p] = |oldest_next[p];
    end
  end

  // valid entries, pointer and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      oldest <= '0;
      held <= '0;
      pointer <= '0;
      ret_credit <= 1'b0;
    end else begin
      valid <= (valid & ~send_entry) | (allocate & {DEPTH{store}});
      oldest <= oldest_next;
      held <= request_next;
      if (|accept) begin
        pointer <= accepted_port + 2'd1;
      end
      ret_credit <= (|accept) | passed;
    end
  end

endmodule
