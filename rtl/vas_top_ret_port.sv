module vas_top_ret_port
  import vas_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // matching with the returns held in the bank queues
  input  logic [BANKS-1:0]                    match,
  output logic [BANKS-1:0]                    grant,
  input  logic [BANKS-1:0]                    accept,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]     queue_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]     queue_rtag,

  // landed returns that pass their queues by
  input  logic [BANKS-1:0]                    pass_request,
  output logic [BANKS-1:0]                    pass_grant,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]     pass_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]     pass_rtag,

  // return port pins
  output logic                                fe_valid,
  output logic [ATTR_BITS-1:0]                fe_data,
  output logic [RTAG_BITS-1:0]                fe_tag,
  input  logic                                fe_ready
);

  localparam int ITEM_BITS = ATTR_BITS + RTAG_BITS;

  logic                 space;
  logic [BANKS-1:0]     pass_select;
  logic                 incoming;
  logic [ITEM_BITS-1:0] incoming_item;

  logic                 output_valid;
  logic [ITEM_BITS-1:0] output_item;
  logic                 output_load;
  logic                 output_clk;

  logic                 second_valid;
  logic [ITEM_BITS-1:0] second_item;
  logic                 second_load;
  logic                 second_clk;

  // The bank is chosen a cycle ahead by the matching, so the offer leaves a
  // flip-flop.  The port offers itself only while the second entry is empty,
  // so the two entries hold a return whatever fe_ready does in this cycle.
  assign space = ~second_valid;
  assign grant = space ? match : '0;

  // A port that no held return took is free for one landed return, the
  // lowest bank first.  A landed return that does not pass is held and
  // offered in turn from the next cycle on.
  always_comb begin
    pass_select = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (!(|match) && pass_request[b]) begin
        pass_select = '0;
        pass_select[b] = 1'b1;
      end
    end
  end

  assign pass_grant = space ? pass_select : '0;
  assign incoming = (|accept) | (|pass_grant);

  // The item is selected as if the port had room, which keeps the second
  // entry off the wide select.  Nothing is loaded when it has none.
  always_comb begin
    incoming_item = '0;
    for (int b = 0; b < BANKS; b++) begin
      incoming_item = incoming_item | ({ITEM_BITS{match[b]}} & {queue_rtag[b], queue_data[b]});
      incoming_item = incoming_item | ({ITEM_BITS{pass_select[b]}} & {pass_rtag[b], pass_data[b]});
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
