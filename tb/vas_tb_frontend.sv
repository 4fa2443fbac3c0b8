module vas_tb_frontend
  import vas_pkg::*;
  import vas_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  longint               cycle,
  input  logic                 tile_credit,

  output logic                 ref_valid,
  output logic [REF_BITS-1:0]  ref_data,
  input  logic                 ref_ready,

  input  logic                 ret_valid,
  output logic                 ret_ready
);

  offer_t offers[$];
  int offer_pct;
  int ret_pct;
  int ret_period;
  int ret_phase;
  longint last_accept_cycle;
  longint accepted;
  int errors;

  initial begin
    ref_valid = 1'b0;
    ref_data = '0;
    ret_ready = 1'b0;
    offer_pct = 100;
    ret_pct = 100;
    ret_period = 0;
    ret_phase = 0;
    last_accept_cycle = -1;
    accepted = 0;
    errors = 0;
  end

  function automatic void push(input logic [REF_BITS-1:0] data, input longint release_cycle,
                               input bit on_credit = 1'b0);
    offer_t item;
    item.data = data;
    item.release_cycle = release_cycle;
    item.on_credit = on_credit;
    offers.push_back(item);
  endfunction

  function automatic int pending();
    return offers.size();
  endfunction

  // offers stay valid with their data until accepted
  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ret_ready <= 1'b0;
      offers.delete();
    end else begin
      bit busy;
      busy = ref_valid;
      if (ref_valid && ref_ready) begin
        void'(offers.pop_front());
        last_accept_cycle = cycle;
        accepted++;
        busy = 1'b0;
      end
      if (!busy) begin
        ref_valid <= 1'b0;
        if (offers.size() > 0) begin
          bit go;
          if (offers[0].on_credit)
            go = tile_credit;
          else
            go = offers[0].release_cycle <= cycle && $urandom_range(99, 0) < offer_pct;
          if (go) begin
            ref_valid <= 1'b1;
            ref_data <= offers[0].data;
          end
        end
      end
      // with a period set, ready is high in one cycle of every period
      if (ret_period > 0)
        ret_ready <= cycle % ret_period == longint'(ret_phase);
      else
        ret_ready <= $urandom_range(99, 0) < ret_pct;
    end
  end

endmodule
