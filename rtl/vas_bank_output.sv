module vas_bank_output
  import vas_pkg::*;
#(
  parameter int REGISTER_BITS = 1
) (
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,

  input  logic                                     send_ok,
  output logic                                     sent,
  input  logic                                     hit,
  input  logic [ATTR_BITS-1:0]                     hit_data,
  input  logic [RTAG_BITS-1:0]                     hit_rtag,
  input  logic [1:0]                               hit_port,
  output logic                                     hit_full,
  output logic                                     hit_due,

  input  logic                                     wake,
  input  logic [WAKE_REGISTERS-1:0][ATTR_BITS-1:0] wake_data,
  input  logic [REGISTER_BITS-1:0]                 wake_register,
  input  logic [RTAG_BITS-1:0]                     wake_rtag,
  input  logic [1:0]                               wake_port,

  output logic                                     ret_valid,
  output logic [ATTR_BITS-1:0]                     ret_data,
  output logic [RTAG_BITS-1:0]                     ret_rtag,
  output logic [1:0]                               ret_port
);

  localparam int DEPTH = HIT_BUFFER_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ITEM_BITS = ATTR_BITS + RTAG_BITS + 2;
  localparam int WAIT_BITS = $clog2(HIT_WAIT_LIMIT + 1);

  logic [COUNT_BITS-1:0]           count;
  logic [INDEX_BITS-1:0]           write_index;
  logic [INDEX_BITS-1:0]           read_index;
  logic [DEPTH-1:0][ITEM_BITS-1:0] items;
  logic [ITEM_BITS-1:0]            head_item;
  logic                            held;
  logic                            send_held;
  logic                            send_hit;
  logic                            push;
  logic                            load;
  logic                            load_clk;
  logic [WAIT_BITS-1:0]            hit_wait;
  logic [WAIT_BITS-1:0]            hit_wait_next;
  logic                            hit_lost;

  // A woken quad takes the output ahead of a hit, and the hit waits in the
  // buffer for the next cycle without a hit, which misses, parks and bubbles
  // leave.  A full buffer sends its oldest hit and takes the new one, and
  // the woken quad waits.  Nothing leaves without a free entry in the top's
  // return queue, and a hit then waits in the buffer as well.  The bank
  // holds woken quads back while hit_due is high, so that the oldest
  // buffered hit takes the next credit.
  assign held = (count != '0);
  assign hit_full = (count == COUNT_BITS'(DEPTH));
  assign send_held = send_ok & !wake & held;
  assign send_hit = send_ok & !wake & !held & hit;
  assign push = hit & !send_hit;
  assign sent = wake | send_held | send_hit;

  // oldest buffered hit held off the output by woken quads
  // The count rises only while the buffer holds a hit and falls to zero only
  // when the oldest leaves, so it is never above the limit. hit_due comes
  // from a register of its own because it joins the admission path.
  assign hit_lost = held & send_ok & wake;
  assign hit_wait_next = send_held ? '0 : hit_wait + WAIT_BITS'(hit_lost);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_wait <= '0;
      hit_due <= 1'b0;
    end else begin
      hit_wait <= hit_wait_next;
      hit_due <= (hit_wait_next == WAIT_BITS'(HIT_WAIT_LIMIT));
    end
  end

  // buffered hits, oldest first
  for (genvar i = 0; i < DEPTH; i++) begin : g_item
    logic                 item_clk;
    logic [ITEM_BITS-1:0] item;

    vas_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
      item <= {hit_rtag, hit_port, hit_data};
    end

    assign items[i] = item;
  end

  assign head_item = items[read_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send_held);
      if (push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (send_held) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
    end
  end

  // output register
  // the gate stays open in reset so that the outputs clear
  assign load = wake | send_held | send_hit | !reset_n;

  vas_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= wake | send_held | send_hit;
    end
  end

  // attribute read data is used only after a hit, the one cycle it is defined
  always_ff @(posedge load_clk) begin
    if (!reset_n) begin
      ret_data <= '0;
      ret_rtag <= '0;
      ret_port <= '0;
    end else if (wake) begin
      ret_data <= wake_data[wake_register];
      ret_rtag <= wake_rtag;
      ret_port <= wake_port;
    end else if (send_held) begin
      {ret_rtag, ret_port, ret_data} <= head_item;
    end else begin
      ret_data <= hit_data;
      ret_rtag <= hit_rtag;
      ret_port <= hit_port;
    end
  end

endmodule
