module vas_tb_scoreboard
  import vas_pkg::*;
  import vas_tb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  longint                          cycle,

  input  logic [PORTS-1:0]                ref_valid,
  input  logic [PORTS-1:0][REF_BITS-1:0]  ref_data,
  input  logic [PORTS-1:0]                ref_ready,

  input  logic [PORTS-1:0]                ret_valid,
  input  logic [PORTS-1:0][ATTR_BITS-1:0] ret_data,
  input  logic [PORTS-1:0][RTAG_BITS-1:0] ret_tag,
  input  logic [PORTS-1:0]                ret_ready
);

  issued_t waiting[PORTS][logic [RTAG_BITS-1:0]];
  longint return_order[PORTS][logic [RTAG_BITS-1:0]];
  longint return_cycle[PORTS][logic [RTAG_BITS-1:0]];
  longint returned_count[PORTS];
  longint accepted;
  longint returned;
  longint voided;
  longint last_return_cycle;
  int errors;
  bit trace;

  // the last return of each port, for latency figures
  longint last_latency[PORTS];
  logic [RTAG_BITS-1:0] last_tag[PORTS];
  longint last_cycle[PORTS];

  logic [PORTS-1:0]                previous_valid;
  logic [PORTS-1:0]                previous_ready;
  logic [PORTS-1:0][ATTR_BITS-1:0] previous_data;
  logic [PORTS-1:0][RTAG_BITS-1:0] previous_tag;

  initial begin
    accepted = 0;
    returned = 0;
    voided = 0;
    last_return_cycle = 0;
    errors = 0;
    trace = $test$plusargs("trace");
    previous_valid = '0;
    previous_ready = '0;
    previous_data = '0;
    previous_tag = '0;
    for (int p = 0; p < PORTS; p++) begin
      returned_count[p] = 0;
      last_latency[p] = -1;
      last_tag[p] = '0;
      last_cycle[p] = -1;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: scoreboard at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++)
      count += waiting[p].size();
    return count;
  endfunction

  function automatic void list_outstanding(input int limit);
    int shown;
    shown = 0;
    for (int p = 0; p < PORTS; p++)
      foreach (waiting[p][tag]) begin
        if (shown < limit)
          $display("  port %0d rtag %h key %h accepted at cycle %0d, bank %0d", p, tag,
                   waiting[p][tag].key, waiting[p][tag].accept_cycle, bank_of(waiting[p][tag].key));
        shown++;
      end
  endfunction

  // 1 when every rtag of the port in [low, high] has returned, in increasing rtag order
  function automatic bit in_order(input int port, input logic [RTAG_BITS-1:0] low,
                                  input logic [RTAG_BITS-1:0] high, output string text);
    longint previous;
    previous = -1;
    text = "";
    for (logic [RTAG_BITS:0] tag = low; tag <= high; tag += 4) begin
      if (!return_order[port].exists(tag[RTAG_BITS-1:0])) begin
        text = $sformatf("rtag %h has not returned", tag);
        return 1'b0;
      end
      if (return_order[port][tag[RTAG_BITS-1:0]] < previous) begin
        text = $sformatf("rtag %h returned before an earlier reference", tag);
        return 1'b0;
      end
      previous = return_order[port][tag[RTAG_BITS-1:0]];
    end
    return 1'b1;
  endfunction

  // later references of the port, up to rtag high, that returned ahead of rtag; -1 until it returns
  function automatic int overtaken(input int port, input logic [RTAG_BITS-1:0] rtag,
                                   input logic [RTAG_BITS-1:0] high);
    int count;
    if (!return_order[port].exists(rtag))
      return -1;
    count = 0;
    for (logic [RTAG_BITS:0] tag = rtag + 4; tag <= high; tag += 4)
      if (return_order[port].exists(tag[RTAG_BITS-1:0]) &&
          return_order[port][tag[RTAG_BITS-1:0]] < return_order[port][rtag])
        count++;
    return count;
  endfunction

  function automatic longint returned_at(input int port, input logic [RTAG_BITS-1:0] rtag);
    return return_cycle[port].exists(rtag) ? return_cycle[port][rtag] : -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // transfers outstanding at a slice reset are void
      for (int p = 0; p < PORTS; p++) begin
        voided += waiting[p].size();
        waiting[p].delete();
      end
      accepted = 0;
      returned = 0;
      previous_valid = '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [RTAG_BITS-1:0] rtag;
        logic [KEY_BITS-1:0] key;

        // accepted references
        if (ref_valid[p] && ref_ready[p]) begin
          issued_t item;
          rtag = ref_data[p][RTAG_LSB +: RTAG_BITS];
          item.key = ref_data[p][KEY_LSB +: KEY_BITS];
          item.accept_cycle = cycle;
          if (waiting[p].exists(rtag))
            fail($sformatf("bench reused rtag %h on port %0d", rtag, p));
          waiting[p][rtag] = item;
          if (trace)
            $display("trace %0d: port %0d accepts rtag %h key %h bank %0d", cycle, p, rtag, item.key, bank_of(item.key));
          accepted++;
        end

        // returns: held while not taken, each exactly once, with the vertex's attributes
        if (previous_valid[p] && !previous_ready[p]) begin
          if (!ret_valid[p])
            fail($sformatf("port %0d return of rtag %h withdrawn before it was taken", p, previous_tag[p]));
          else if (ret_tag[p] != previous_tag[p] || ret_data[p] != previous_data[p])
            fail($sformatf("port %0d return of rtag %h changed before it was taken", p, previous_tag[p]));
        end
        if (ret_valid[p] && ret_ready[p]) begin
          rtag = ret_tag[p];
          if (!waiting[p].exists(rtag)) begin
            fail($sformatf("port %0d returned rtag %h, which is not outstanding on that port%s", p, rtag,
                           return_order[p].exists(rtag) ? " (a second return)" : ""));
          end else begin
            key = waiting[p][rtag].key;
            if (ret_data[p] != attributes(key))
              fail($sformatf("port %0d rtag %h (key %h, bank %0d, accepted at cycle %0d) returned wrong attributes\n  got      %h\n  expected %h",
                             p, rtag, key, bank_of(key), waiting[p][rtag].accept_cycle, ret_data[p], attributes(key)));
            if (trace)
              $display("trace %0d: port %0d returns rtag %h key %h after %0d cycles", cycle, p, rtag, key,
                       cycle - waiting[p][rtag].accept_cycle);
            last_latency[p] = cycle - waiting[p][rtag].accept_cycle;
            last_tag[p] = rtag;
            last_cycle[p] = cycle;
            waiting[p].delete(rtag);
            return_order[p][rtag] = returned_count[p];
            return_cycle[p][rtag] = cycle;
            returned_count[p]++;
            returned++;
            last_return_cycle = cycle;
          end
        end
      end
      previous_valid = ret_valid;
      previous_ready = ret_ready;
      previous_data = ret_data;
      previous_tag = ret_tag;
    end
  end

endmodule
