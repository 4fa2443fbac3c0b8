module vas_top_ret_port
  import vas_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // matching with the returns held in the bank queues
  input  logic [BANKS-1:0]                    request_next,
  output logic [BANKS-1:0]                    grant,
  input  logic [BANKS-1:0]                    accept,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]     queue_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]     queue_rtag,

  // returns that pass their empty queues by
  input  logic [BANKS-1:0]                    pass_request,
  output logic [BANKS-1:0]                    pass_grant,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]     ret_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]     ret_rtag,

  // return port pins
  output logic                                fe_valid,
  output logic [ATTR_BITS-1:0]                fe_data,
  output logic [RTAG_BITS-1:0]                fe_tag,
  input  logic                                fe_ready
);

  localparam int ITEM_BITS = ATTR_BITS + RTAG_BITS;

  logic [1:0]           pointer;
  logic [1:0]           pointer_next;
  logic [BANKS-1:0]     choice;
  logic [BANKS-1:0]     choice_next;
  logic                 space;
  logic                 incoming;
  logic [1:0]           granted_bank;
  logic [ITEM_BITS-1:0] incoming_item;

  logic                 output_valid;
  logic [ITEM_BITS-1:0] output_item;
  logic                 output_load;
  logic                 output_clk;

  logic                 second_valid;
  logic [ITEM_BITS-1:0] second_item;
  logic                 second_load;
  logic                 second_clk;

  // offer the port to one bank, round robin
  // The bank is chosen a cycle ahead, from the held returns and the pointer
  // of the next cycle, so the offer leaves a flip-flop.  The port offers
  // itself only while the second entry is empty, so the two entries hold a
  // return whatever fe_ready does in this cycle.
  assign space = ~second_valid;
  assign grant = space ? choice : '0;

  always_comb begin
    granted_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      granted_bank = granted_bank | ({2{choice[b]}} & 2'(b));
    end
  end

  assign pointer_next = (|accept) ? granted_bank + 2'd1 : pointer;

  always_comb begin
    choice_next = '0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (request_next[2'(pointer_next + 2'(offset))]) begin
        choice_next = '0;
        choice_next[2'(pointer_next + 2'(offset))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      choice <= '0;
    end else begin
      pointer <= pointer_next;
      choice <= choice_next;
    end
  end

  // A bank accepts only a port that offered itself to it, so at most one
  // accept arrives.  The pointer moves only when the offer was accepted.
  // A port that no held return took is free for one passing return, the
  // lowest bank first.  A return that does not pass is held and offered in
  // turn from the next cycle on.
  always_comb begin
    pass_grant = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (space && !(|accept) && pass_request[b]) begin
        pass_grant = '0;
        pass_grant[b] = 1'b1;
      end
    end
  end

  assign incoming = (|accept) | (|pass_grant);

  always_comb begin
    incoming_item = '0;
    for (int b = 0; b < BANKS; b++) begin
      incoming_item = incoming_item | ({ITEM_BITS{accept[b]}} & {queue_rtag[b], queue_data[b]});
      incoming_item = incoming_item | ({ITEM_BITS{pass_grant[b]}} & {ret_rtag[b], ret_data[b]});
    end
  end

  // output register and second entry
  assign output_load = (~output_valid | fe_ready) & (second_valid | incoming);
  assign second_load = output_valid & ~fe_ready & incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      output_valid <= second_valid | incoming | (output_valid & ~fe_ready);
      second_valid <= output_valid & ~fe_ready & (second_valid | incoming);
    end
  end

  vas_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_item <= second_valid ? second_item : incoming_item;
  end

  vas_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_item <= incoming_item;
  end

  assign fe_valid = output_valid;
  assign {fe_tag, fe_data} = output_item;

endmodule
