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
  input  logic [PORTS-1:0]     match,
  input  logic [PORTS-1:0]     grant,
  output logic [PORTS-1:0]     accept,
  output logic [ATTR_BITS-1:0] send_data,
  output logic [RTAG_BITS-1:0] send_rtag,

  // a landed return that passes the queue by
  output logic [PORTS-1:0]     pass_request,
  input  logic [PORTS-1:0]     pass_grant,
  output logic [ATTR_BITS-1:0] pass_data,
  output logic [RTAG_BITS-1:0] pass_rtag
);

  // The landing register is one of the queue's places, so the bank's
  // RET_QUEUE_DEPTH credits cover it and the entries behind it.
  localparam int DEPTH = RET_QUEUE_DEPTH - 1;
  localparam int ITEM_BITS = ATTR_BITS + RTAG_BITS;
  localparam int CREDIT_BITS = $clog2(RET_QUEUE_DEPTH + 1);

  logic                            land_valid;
  logic [ITEM_BITS-1:0]            land_item;
  logic [1:0]                      land_port;
  logic                            land_clk;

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

  logic [DEPTH-1:0]                send_entry;
  logic [DEPTH-1:0]                read_entry;
  logic [ITEM_BITS-1:0]            send_item;
  logic                            passed;
  logic [CREDIT_BITS-1:0]          owed;
  logic [CREDIT_BITS-1:0]          due;
  logic                            store;

  // landing register
  // Every return from the bank lands here first, so the pins feed only
  // flip-flops and the matching sees registered state.  The credits leave
  // the landing register full only while no return can arrive.
  vas_clock_gate u_land_gate (
    .clk         (clk),
    .enable      (ret_valid),
    .test_enable (scan_en),
    .gated_clk   (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_item <= {ret_rtag, ret_data};
    land_port <= ret_port;
  end

  assign {pass_rtag, pass_data} = land_item;

  // entries
  // The landed return is written into the lowest free entry also when it
  // passes by, so the clock enable stays free of the matching.  The entry
  // only becomes valid when the return stays.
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
      .enable      (land_valid & allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (item_clk[i])
    );

    logic [ITEM_BITS-1:0] item;
    logic [1:0]           port;

    always_ff @(posedge item_clk[i]) begin
      item <= land_item;
      port <= land_port;
    end

    assign items[i] = item;
    assign entry_port[i] = port;
  end

  // age order, older[j][i] when entry j arrived before entry i
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (land_valid && allocate[k]) begin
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

  // the matching pairs each bank with at most one port
  assign accept = grant;

  // The data is read for the matched port whether or not the port has room,
  // which keeps the port's second entry off the wide read select.
  always_comb begin
    send_entry = '0;
    read_entry = '0;
    for (int p = 0; p < PORTS; p++) begin
      send_entry = send_entry | ({DEPTH{accept[p]}} & oldest[p]);
      read_entry = read_entry | ({DEPTH{match[p]}} & oldest[p]);
    end
    send_item = '0;
    for (int i = 0; i < DEPTH; i++) begin
      send_item = send_item | ({ITEM_BITS{read_entry[i]}} & items[i]);
    end
  end

  assign {send_rtag, send_data} = send_item;

  // pass-by
  // A landed return passes by only while the queue holds none for its port,
  // which keeps the returns of each port in order.  Held returns are matched
  // first, and the landed return takes a port that they leave free, so the
  // queue can send one return and pass another in the same cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pass_request[p] = land_valid & ~held[p] & (land_port == 2'(p));
    end
  end

  // A landed return that neither passes nor finds a free entry stays in the
  // landing register for another cycle.
  assign passed = |pass_grant;
  assign store = land_valid & ~passed & (|allocate);

  // next oldest entries
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      stored[p] = land_valid & (land_port == 2'(p)) & ~pass_grant[p] & ~(&valid);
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

  // the matching pairs banks and ports a cycle ahead from the held returns
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request_next[p] = (held[p] & ~accept[p]) | (accept[p] & (|following[p])) | stored[p];
    end
  end

  // A send and a pass in one cycle free two places, and ret_credit carries
  // one a cycle, so the second credit follows a cycle later.
  assign due = owed + CREDIT_BITS'(|accept) + CREDIT_BITS'(passed);

  // valid entries and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      valid <= '0;
      oldest <= '0;
      held <= '0;
      owed <= '0;
      ret_credit <= 1'b0;
    end else begin
      land_valid <= ret_valid | (land_valid & ~passed & ~store);
      valid <= (valid & ~send_entry) | (allocate & {DEPTH{store}});
      oldest <= oldest_next;
      held <= request_next;
      owed <= due - CREDIT_BITS'(due != '0);
      ret_credit <= (due != '0);
    end
  end

endmodule
