module vas_tb_shader
  import vas_pkg::*;
  import vas_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  longint                 cycle,

  input  logic                   launch_valid,
  input  logic [LAUNCH_BITS-1:0] launch_data,
  output logic                   launch_ready,

  output logic                   attr_valid,
  output logic [ATTR_BITS-1:0]   attr_data,
  output logic [SC_TAG_BITS-1:0] attr_tag,
  input  logic                   attr_credit
);

  launch_t held[$];
  launch_t strays[$];
  int mode;
  int delay_min;
  int delay_max;
  int ready_pct;
  int credits;
  int errors;
  bit trace;

  // counts since reset and since the script's mark
  longint launches;
  longint returns;
  longint strays_sent;
  longint credits_received;
  longint mark_launches;
  int key_launches[logic [KEY_BITS-1:0]];

  // credit timing
  longint first_credit_cycle;
  longint last_send_cycle;
  longint last_credit_cycle;
  longint stall_cycles;
  longint stall_from;

  logic                   previous_valid;
  logic                   previous_ready;
  logic [LAUNCH_BITS-1:0] previous_data;

  initial begin
    launch_ready = 1'b0;
    attr_valid = 1'b0;
    attr_data = '0;
    attr_tag = '0;
    mode = SHADER_AUTO;
    delay_min = 2;
    delay_max = 10;
    ready_pct = 100;
    errors = 0;
    trace = $test$plusargs("trace");
    clear();
  end

  function automatic void clear();
    held.delete();
    strays.delete();
    key_launches.delete();
    credits = 0;
    launches = 0;
    returns = 0;
    strays_sent = 0;
    credits_received = 0;
    mark_launches = 0;
    first_credit_cycle = -1;
    last_send_cycle = -1;
    last_credit_cycle = -1;
    stall_cycles = 0;
    stall_from = -1;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: shader model at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int held_count();
    return held.size();
  endfunction

  function automatic bit holds(input logic [KEY_BITS-1:0] key);
    foreach (held[i])
      if (held[i].key == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit release_key(input logic [KEY_BITS-1:0] key, input longint due);
    foreach (held[i])
      if (held[i].key == key && !held[i].released) begin
        held[i].released = 1'b1;
        held[i].due = due;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void release_all(input longint due);
    foreach (held[i])
      if (!held[i].released) begin
        held[i].released = 1'b1;
        held[i].due = due + longint'($urandom_range(delay_max, delay_min));
      end
  endfunction

  function automatic void send_stray(input logic [SC_TAG_BITS-1:0] tag, input longint due);
    launch_t item;
    item.key = '0;
    item.tag = tag;
    item.due = due;
    item.released = 1'b1;
    item.stray = 1'b1;
    strays.push_back(item);
  endfunction

  function automatic int key_count(input logic [KEY_BITS-1:0] key);
    return key_launches.exists(key) ? key_launches[key] : 0;
  endfunction

  function automatic void mark();
    mark_launches = launches;
    key_launches.delete();
  endfunction

  function automatic bit idle();
    if (strays.size() > 0 || attr_valid)
      return 1'b0;
    foreach (held[i])
      if (held[i].released || mode == SHADER_AUTO)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      launch_ready <= 1'b0;
      attr_valid <= 1'b0;
      clear();
    end else begin
      int due_count;
      int pick;

      // attribute credits, eight at most
      if (attr_credit) begin
        credits++;
        credits_received++;
        last_credit_cycle = cycle;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
        if (credits > ATTR_BUFFER_DEPTH)
          fail($sformatf("the block granted a credit beyond the %0d of its attribute buffer", ATTR_BUFFER_DEPTH));
      end

      // launch protocol and accepted launches
      if (previous_valid && !previous_ready && (!launch_valid || launch_data != previous_data))
        fail($sformatf("launch %h withdrawn or changed before it was taken", previous_data));
      if (launch_valid && launch_ready) begin
        launch_t item;
        item.key = launch_data[KEY_BITS-1:0];
        item.tag = launch_data[KEY_BITS +: SC_TAG_BITS];
        item.released = mode == SHADER_AUTO;
        item.due = cycle + longint'($urandom_range(delay_max, delay_min));
        item.stray = 1'b0;
        if (launch_data[LAUNCH_BITS-1:KEY_BITS+SC_TAG_BITS] != '0)
          fail($sformatf("launch %h has reserved bits set", launch_data));
        if (item.tag[5:4] != bank_of(item.key))
          fail($sformatf("launch of key %h names bank %0d, the key hashes to bank %0d",
                         item.key, item.tag[5:4], bank_of(item.key)));
        foreach (held[i]) begin
          if (held[i].key == item.key)
            fail($sformatf("key %h launched again while its launch (tag %h) is outstanding",
                           item.key, held[i].tag));
          if (held[i].tag == item.tag)
            fail($sformatf("launch tag %h reused while outstanding (keys %h and %h)",
                           item.tag, held[i].key, item.key));
        end
        held.push_back(item);
        if (trace)
          $display("trace %0d: launch key %h tag %h", cycle, item.key, item.tag);
        launches++;
        key_launches[item.key] = key_count(item.key) + 1;
      end
      previous_valid = launch_valid;
      previous_ready = launch_ready;
      previous_data = launch_data;

      // one return per cycle, against a credit, in any order
      attr_valid <= 1'b0;
      due_count = 0;
      foreach (held[i])
        if (held[i].released && held[i].due <= cycle)
          due_count++;
      if (strays.size() > 0 && strays[0].due <= cycle)
        due_count++;
      if (due_count > 0 && credits == 0) begin
        if (stall_from < 0)
          stall_from = cycle;
        stall_cycles++;
      end
      if (due_count > 0 && credits > 0) begin
        credits--;
        last_send_cycle = cycle;
        attr_valid <= 1'b1;
        if (strays.size() > 0 && strays[0].due <= cycle) begin
          attr_tag <= strays[0].tag;
          attr_data <= stray_data(strays[0].tag);
          void'(strays.pop_front());
          strays_sent++;
        end else begin
          pick = $urandom_range(due_count - 1, 0);
          foreach (held[i])
            if (held[i].released && held[i].due <= cycle) begin
              if (pick == 0) begin
                if (trace)
                  $display("trace %0d: return key %h tag %h", cycle, held[i].key, held[i].tag);
                attr_tag <= held[i].tag;
                attr_data <= attributes(held[i].key);
                held.delete(i);
                returns++;
                break;
              end
              pick--;
            end
        end
      end

      launch_ready <= $urandom_range(99, 0) < ready_pct;
    end
  end

endmodule
