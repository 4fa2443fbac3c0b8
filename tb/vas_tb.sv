module vas_tb;

  import vas_pkg::*;
  import vas_tb_pkg::*;

  localparam int HOT = 32;
  localparam int SCRIPT_WORDS = 16384;
  localparam longint QUIET_TIMEOUT = 20000;
  localparam longint DRAIN_TIMEOUT = 40000;

  localparam int PROFILE_WORKLOAD = 1;
  localparam int PROFILE_NARROW = 2;
  localparam int PROFILE_WIDE = 3;
  localparam int PROFILE_PARKS_AT_BOUND = 4;
  localparam int PROFILE_PARKS_ABOVE = 5;
  localparam int PROFILE_SCATTER = 6;

  localparam real CFG_PERIOD = 5.0;

  // clocks and resets

  real gpu_period;
  logic gpu_clk;
  logic cfg_clk;
  logic gpu_rst_n;
  logic cfg_rst_n;
  longint cycle;
  longint cfg_cycle;

  initial begin
    gpu_period = 1.176;
    void'($value$plusargs("period_ns=%f", gpu_period));
    gpu_clk = 1'b0;
    forever #(gpu_period / 2.0) gpu_clk = ~gpu_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #0.37;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    cycle = 0;
    cfg_cycle = 0;
    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  always @(posedge gpu_clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // dut

  logic [PORTS-1:0]                fe_valid;
  logic [PORTS-1:0][REF_BITS-1:0]  fe_data;
  logic [PORTS-1:0]                fe_ready;
  logic [PORTS-1:0]                ret_valid;
  logic [PORTS-1:0][ATTR_BITS-1:0] ret_data;
  logic [PORTS-1:0][RTAG_BITS-1:0] ret_tag;
  logic [PORTS-1:0]                ret_ready;
  logic [PORTS-1:0]                model_valid;
  logic [PORTS-1:0][REF_BITS-1:0]  model_data;
  logic [PORTS-1:0]                fire;
  logic [PORTS-1:0][TILE_BITS-1:0] fire_tile;

  logic                   sc_launch_valid;
  logic [LAUNCH_BITS-1:0] sc_launch_data;
  logic                   sc_launch_ready;
  logic                   sc_attr_valid;
  logic [ATTR_BITS-1:0]   sc_attr_data;
  logic [SC_TAG_BITS-1:0] sc_attr_tag;
  logic                   sc_attr_credit;
  logic                   model_attr_valid;
  logic [ATTR_BITS-1:0]   model_attr_data;
  logic [SC_TAG_BITS-1:0] model_attr_tag;

  logic                   ts_close_valid;
  logic [TILE_BITS-1:0]   ts_close_tile;
  logic                   ts_tile_credit;
  logic                   model_close_valid;
  logic [TILE_BITS-1:0]   model_close_tile;

  logic                   reg_req;
  logic                   reg_we;
  logic [15:0]            reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  logic [SCAN_CHAINS-1:0] scan_out;

  // inputs driven while the block is held in reset, which it must ignore
  logic                   junk;
  logic [REF_BITS-1:0]    junk_word;

  assign fe_valid = junk ? '1 : model_valid;
  assign fe_data = junk ? {PORTS{junk_word}} : model_data;
  assign sc_attr_valid = junk ? 1'b1 : model_attr_valid;
  assign sc_attr_data = junk ? {4{junk_word}} : model_attr_data;
  assign sc_attr_tag = junk ? junk_word[5:0] : model_attr_tag;
  assign ts_close_valid = junk ? 1'b1 : model_close_valid;
  assign ts_close_tile = junk ? junk_word[12:6] : model_close_tile;

  assign fire = fe_valid & fe_ready;
  always_comb
    for (int p = 0; p < PORTS; p++)
      fire_tile[p] = fe_data[p][TILE_LSB +: TILE_BITS];

  vas_top dut (
    .gpu_clk         (gpu_clk),
    .cfg_clk         (cfg_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fe_ref0_valid   (fe_valid[0]),
    .fe_ref0_data    (fe_data[0]),
    .fe_ref0_ready   (fe_ready[0]),
    .fe_ref1_valid   (fe_valid[1]),
    .fe_ref1_data    (fe_data[1]),
    .fe_ref1_ready   (fe_ready[1]),
    .fe_ref2_valid   (fe_valid[2]),
    .fe_ref2_data    (fe_data[2]),
    .fe_ref2_ready   (fe_ready[2]),
    .fe_ref3_valid   (fe_valid[3]),
    .fe_ref3_data    (fe_data[3]),
    .fe_ref3_ready   (fe_ready[3]),
    .fe_ret0_valid   (ret_valid[0]),
    .fe_ret0_data    (ret_data[0]),
    .fe_ret0_tag     (ret_tag[0]),
    .fe_ret0_ready   (ret_ready[0]),
    .fe_ret1_valid   (ret_valid[1]),
    .fe_ret1_data    (ret_data[1]),
    .fe_ret1_tag     (ret_tag[1]),
    .fe_ret1_ready   (ret_ready[1]),
    .fe_ret2_valid   (ret_valid[2]),
    .fe_ret2_data    (ret_data[2]),
    .fe_ret2_tag     (ret_tag[2]),
    .fe_ret2_ready   (ret_ready[2]),
    .fe_ret3_valid   (ret_valid[3]),
    .fe_ret3_data    (ret_data[3]),
    .fe_ret3_tag     (ret_tag[3]),
    .fe_ret3_ready   (ret_ready[3]),
    .sc_launch_valid (sc_launch_valid),
    .sc_launch_data  (sc_launch_data),
    .sc_launch_ready (sc_launch_ready),
    .sc_attr_valid   (sc_attr_valid),
    .sc_attr_data    (sc_attr_data),
    .sc_attr_tag     (sc_attr_tag),
    .sc_attr_credit  (sc_attr_credit),
    .ts_close_valid  (ts_close_valid),
    .ts_close_tile   (ts_close_tile),
    .ts_tile_credit  (ts_tile_credit),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // neighbour models, reset with the render slice

  vas_tb_frontend u_fe0 (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle), .tile_credit(ts_tile_credit),
    .ref_valid(model_valid[0]), .ref_data(model_data[0]), .ref_ready(fe_ready[0]),
    .ret_valid(ret_valid[0]), .ret_ready(ret_ready[0])
  );

  vas_tb_frontend u_fe1 (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle), .tile_credit(ts_tile_credit),
    .ref_valid(model_valid[1]), .ref_data(model_data[1]), .ref_ready(fe_ready[1]),
    .ret_valid(ret_valid[1]), .ret_ready(ret_ready[1])
  );

  vas_tb_frontend u_fe2 (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle), .tile_credit(ts_tile_credit),
    .ref_valid(model_valid[2]), .ref_data(model_data[2]), .ref_ready(fe_ready[2]),
    .ret_valid(ret_valid[2]), .ret_ready(ret_ready[2])
  );

  vas_tb_frontend u_fe3 (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle), .tile_credit(ts_tile_credit),
    .ref_valid(model_valid[3]), .ref_data(model_data[3]), .ref_ready(fe_ready[3]),
    .ret_valid(ret_valid[3]), .ret_ready(ret_ready[3])
  );

  vas_tb_shader u_shader (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle),
    .launch_valid(sc_launch_valid), .launch_data(sc_launch_data), .launch_ready(sc_launch_ready),
    .attr_valid(model_attr_valid), .attr_data(model_attr_data), .attr_tag(model_attr_tag),
    .attr_credit(sc_attr_credit)
  );

  vas_tb_tiles u_tiles (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle),
    .close_valid(model_close_valid), .close_tile(model_close_tile), .tile_credit(ts_tile_credit),
    .ref_fire(fire), .ref_tile(fire_tile)
  );

  vas_tb_regs u_regs (
    .clk(cfg_clk), .rst_n(cfg_rst_n), .gpu_cycle(cycle),
    .req(reg_req), .we(reg_we), .addr(reg_addr), .wdata(reg_wdata), .ack(reg_ack), .rdata(reg_rdata)
  );

  vas_tb_scoreboard u_score (
    .clk(gpu_clk), .rst_n(gpu_rst_n), .cycle(cycle),
    .ref_valid(fe_valid), .ref_data(fe_data), .ref_ready(fe_ready),
    .ret_valid(ret_valid), .ret_data(ret_data), .ret_tag(ret_tag), .ret_ready(ret_ready)
  );

  // errors and verdict

  int errors;
  longint pairing_checked;
  longint pairing_worst;
  bit verbose;
  bit access_result;
  bit write_done;
  string test;
  int seed;
  longint cycle_limit;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: %s at cycle %0d: %s", test, cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_score.errors + u_shader.errors + u_tiles.errors + u_regs.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%s: %0d cycles, %0d references accepted, %0d returned, %0d launches", test, cycle,
             u_score.accepted, u_score.returned, u_shader.launches);
    $display("%s: %0d hits held at the top, passed over by their port for at most %0d cycles", test,
             pairing_checked, pairing_worst);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s, %0d errors", test, total);
    $finish;
  endtask

  // stop after many errors, and at the cycle limit
  initial begin
    forever begin
      @(negedge gpu_clk);
      if (total_errors() >= 20)
        finish_run();
      if (cycle_limit > 0 && cycle >= cycle_limit) begin
        fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // reset monitors

  longint gpu_low_edges;
  longint gpu_since_release;
  longint first_attr_credit;
  longint first_tile_credit;
  int attr_credit_run;
  int tile_credit_run;
  bit credit_check_done;
  longint cfg_low_edges;

  initial begin
    gpu_low_edges = 0;
    gpu_since_release = 0;
    cfg_low_edges = 0;
    credit_check_done = 1'b1;
    errors = 0;
    junk = 1'b0;
    junk_word = '0;
    cycle_limit = 0;
  end

  always @(negedge gpu_clk)
    junk_word <= {$urandom, $urandom};

  // no output may offer or accept a transfer while the gpu_clk logic is in reset.  The partitions
  // take reset through the synchronizer, the top's distribution register and their own register,
  // so their outputs are low from the fourth edge after gpu_rst_n falls, and every output stays
  // low through the fourth edge after it rises.  At power-up gpu_rst_n is low from time zero
  // without a falling edge, so the synchronizer clears only on the first clock edge and the check
  // starts one edge later.
  bit powered;
  initial powered = 1'b0;

  always @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      gpu_low_edges++;
      gpu_since_release = 0;
    end else begin
      if (gpu_low_edges > 0) begin
        gpu_since_release = 1;
        first_attr_credit = -1;
        first_tile_credit = -1;
        attr_credit_run = 0;
        tile_credit_run = 0;
        credit_check_done = 1'b0;
      end else if (gpu_since_release > 0) begin
        gpu_since_release++;
      end
      gpu_low_edges = 0;
    end

    if (gpu_rst_n)
      powered = 1'b1;
    if (gpu_low_edges >= (powered ? 4 : 5) || (gpu_since_release >= 1 && gpu_since_release <= 4)) begin
      if (fe_ready != '0 || ret_valid != '0 || sc_launch_valid || sc_attr_credit || ts_tile_credit)
        fail($sformatf("an output offers or accepts a transfer in reset (edge %0d %s gpu_rst_n %s): fe_ref ready %b, fe_ret valid %b, launch valid %b, attribute credit %b, tile credit %b",
                       gpu_low_edges > 0 ? gpu_low_edges : gpu_since_release, gpu_low_edges > 0 ? "since" : "after",
                       gpu_low_edges > 0 ? "fell" : "rose", fe_ready, ret_valid, sc_launch_valid, sc_attr_credit,
                       ts_tile_credit));
    end

    // initial credits: one per cycle from the first cycle out of reset, eight and 128 in a row.
    // The top leaves reset on the third edge and the partitions on the fourth, so the first
    // credit is seen on edge 5 or 6, or 7 when the release meets the synchronizer's setup window.
    if (!credit_check_done && gpu_since_release > 4) begin
      if (sc_attr_credit) begin
        if (first_attr_credit < 0)
          first_attr_credit = gpu_since_release;
        if (attr_credit_run >= 0 && gpu_since_release == first_attr_credit + attr_credit_run)
          attr_credit_run++;
      end
      if (ts_tile_credit) begin
        if (first_tile_credit < 0)
          first_tile_credit = gpu_since_release;
        if (gpu_since_release == first_tile_credit + tile_credit_run)
          tile_credit_run++;
      end
      if (gpu_since_release == 160) begin
        credit_check_done = 1'b1;
        if (first_attr_credit < 5 || first_attr_credit > 7)
          fail($sformatf("first attribute credit at edge %0d after reset release, expected edge 5 to 7",
                         first_attr_credit));
        if (first_tile_credit < 5 || first_tile_credit > 7)
          fail($sformatf("first tile credit at edge %0d after reset release, expected edge 5 to 7",
                         first_tile_credit));
        if (attr_credit_run < ATTR_BUFFER_DEPTH)
          fail($sformatf("only %0d initial attribute credits came on consecutive cycles, expected %0d",
                         attr_credit_run, ATTR_BUFFER_DEPTH));
        if (tile_credit_run < TILES)
          fail($sformatf("only %0d initial tile credits came on consecutive cycles, expected %0d",
                         tile_credit_run, TILES));
      end
    end
  end

  // a cfg_clk reset ends the access: reg_ack low from the third cfg_clk edge of the reset
  // The launch's reserved bits [63:34] are zero on every edge, in reset too, not only on accepted
  // launches: the top's constraints hold those outputs constant.
  always @(posedge gpu_clk) begin
    if (sc_launch_data[LAUNCH_BITS-1:KEY_BITS+SC_TAG_BITS] !== '0)
      fail($sformatf("reserved launch bits are %h at edge %0d, expected zero",
                     sc_launch_data[LAUNCH_BITS-1:KEY_BITS+SC_TAG_BITS], cycle));
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      if (cfg_low_edges >= 3 && reg_ack)
        fail("reg_ack high during a cfg_clk reset");
    end else begin
      cfg_low_edges = 0;
    end
  end

  // port activity for debugging (+trace)
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge gpu_clk)
    if (trace && (fe_valid != '0 || ret_valid != '0 || sc_attr_valid || sc_attr_credit || ts_close_valid ||
                  ts_tile_credit))
      $display("trace %0d: ref valid %b ready %b banks %0d%0d%0d%0d, ret valid %b ready %b, attribute valid %b credit %b, close %b %0d, tile credit %b",
               cycle, fe_valid, fe_ready, bank_of(fe_data[3][KEY_BITS-1:0]), bank_of(fe_data[2][KEY_BITS-1:0]),
               bank_of(fe_data[1][KEY_BITS-1:0]), bank_of(fe_data[0][KEY_BITS-1:0]), ret_valid, ret_ready,
               sc_attr_valid, sc_attr_credit, ts_close_valid, ts_close_tile, ts_tile_credit);

  // window counters for the throughput figures

  bit count_on;
  longint window_cycles;
  longint window_refs;
  longint window_attrs;
  longint window_held[BANKS];

  function automatic void clear_window();
    window_cycles = 0;
    window_refs = 0;
    window_attrs = 0;
    for (int b = 0; b < BANKS; b++)
      window_held[b] = 0;
  endfunction

  initial begin
    count_on = 1'b0;
    clear_window();
  end

  always @(posedge gpu_clk)
    if (count_on) begin
      window_cycles++;
      window_refs += $countones(fire);
      window_attrs += longint'(sc_attr_valid);
      for (int p = 0; p < PORTS; p++)
        if (fe_valid[p] && !fe_ready[p])
          window_held[bank_of(fe_data[p][KEY_LSB +: KEY_BITS])]++;
    end

  // return pairing
  // A hit is seen as held at the top once a later hit of its bank has been returned, since a bank
  // sends its hits in the order in which they entered it.  A reference counts as a hit when its
  // vertex was returned before it was accepted, for a reference accepted after the vertex's last
  // launch, and was not launched again before its own return.
  // It is known to have entered its bank in the cycle after its acceptance only when its port took
  // another reference in that cycle and stayed ready, since a reference that waits in the port
  // sends the next one to the skid entry.  Only such references are checked.  From then on its
  // port, while it has room, may pass it over for PAIRING_LIMIT cycles.

  localparam int PAIRING_LIMIT = 33;

  typedef struct {
    logic [KEY_BITS-1:0] key;
    longint order;
    longint shaded;
    bit prompt;
  } entered_t;

  entered_t entered[PORTS][logic [RTAG_BITS-1:0]];
  longint key_returned[logic [KEY_BITS-1:0]];
  longint key_launched[logic [KEY_BITS-1:0]];
  longint hit_order[BANKS][$];
  longint hit_cycle[BANKS][$];
  longint pair_last[BANKS][PORTS];
  longint ready_low[PORTS];
  logic [RTAG_BITS-1:0] fired_tag[PORTS][2];
  logic [1:0] fired[PORTS];

  function automatic void clear_pairing();
    for (int p = 0; p < PORTS; p++) begin
      entered[p].delete();
      ready_low[p] = -1;
      fired[p] = '0;
      for (int b = 0; b < BANKS; b++)
        pair_last[b][p] = -1;
    end
    for (int b = 0; b < BANKS; b++) begin
      hit_order[b].delete();
      hit_cycle[b].delete();
    end
    key_returned.delete();
    key_launched.delete();
  endfunction

  initial begin
    clear_pairing();
    pairing_checked = 0;
    pairing_worst = 0;
  end

  always @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      clear_pairing();
    end else begin
      if (sc_launch_valid && sc_launch_ready)
        key_launched[sc_launch_data[KEY_BITS-1:0]] = cycle;

      // references in order of acceptance, and in port order within a cycle
      for (int p = 0; p < PORTS; p++) begin
        if (fired[p][1] && fired[p][0] && fe_ready[p] && entered[p].exists(fired_tag[p][1]))
          entered[p][fired_tag[p][1]].prompt = 1'b1;
        fired[p] = {fired[p][0], fire[p]};
        fired_tag[p][1] = fired_tag[p][0];
        fired_tag[p][0] = fe_data[p][RTAG_LSB +: RTAG_BITS];
        if (fire[p]) begin
          entered_t item;
          item.key = fe_data[p][KEY_LSB +: KEY_BITS];
          item.order = PORTS * cycle + p;
          item.shaded = key_returned.exists(item.key) ? key_returned[item.key] : -1;
          item.prompt = 1'b0;
          entered[p][fe_data[p][RTAG_LSB +: RTAG_BITS]] = item;
        end
      end

      for (int p = 0; p < PORTS; p++) begin
        if (!ret_ready[p])
          ready_low[p] = cycle;
        if (ret_valid[p] && ret_ready[p] && entered[p].exists(ret_tag[p])) begin
          entered_t item;
          int bank;
          bit hit;
          item = entered[p][ret_tag[p]];
          entered[p].delete(ret_tag[p]);
          bank = bank_of(item.key);
          hit = item.shaded >= 0 && !(key_launched.exists(item.key) && key_launched[item.key] >= item.shaded);
          if (hit && item.prompt) begin
            for (int i = 0; i < hit_order[bank].size(); i++)
              if (hit_order[bank][i] > item.order) begin
                longint start;
                longint passed;
                start = hit_cycle[bank][i];
                if (pair_last[bank][p] + 1 > start)
                  start = pair_last[bank][p] + 1;
                if (ready_low[p] + 3 > start)
                  start = ready_low[p] + 3;
                passed = cycle - start;
                pairing_checked++;
                if (passed > pairing_worst)
                  pairing_worst = passed;
                if (passed > PAIRING_LIMIT)
                  fail($sformatf("port %0d rtag %h from bank %0d waited %0d cycles at the top with room on its port, more than %0d",
                                 p, ret_tag[p], bank, passed, PAIRING_LIMIT));
                break;
              end
          end
          if (hit) begin
            if (hit_order[bank].size() == 0 || item.order > hit_order[bank][$]) begin
              hit_order[bank].push_back(item.order);
              hit_cycle[bank].push_back(cycle);
              if (hit_order[bank].size() > 64) begin
                void'(hit_order[bank].pop_front());
                void'(hit_cycle[bank].pop_front());
              end
            end
          end
          pair_last[bank][p] = cycle;
          if (!key_launched.exists(item.key) || key_launched[item.key] < item.order / PORTS)
            key_returned[item.key] = cycle;
        end
      end
    end
  end

  // front-end access by port number

  function automatic void push_ref(input int port, input logic [REF_BITS-1:0] data, input longint release_cycle,
                                   input bit on_credit = 1'b0);
    case (port)
      0: u_fe0.push(data, release_cycle, on_credit);
      1: u_fe1.push(data, release_cycle, on_credit);
      2: u_fe2.push(data, release_cycle, on_credit);
      default: u_fe3.push(data, release_cycle, on_credit);
    endcase
  endfunction

  function automatic int fe_pending(input int port);
    case (port)
      0: return u_fe0.pending();
      1: return u_fe1.pending();
      2: return u_fe2.pending();
      default: return u_fe3.pending();
    endcase
  endfunction

  function automatic bit offered_to_bank(input int port, input int bank);
    offer_t items[$];
    case (port)
      0: items = u_fe0.offers;
      1: items = u_fe1.offers;
      2: items = u_fe2.offers;
      default: items = u_fe3.offers;
    endcase
    foreach (items[i])
      if (bank_of(items[i].data[KEY_LSB +: KEY_BITS]) == 2'(bank))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint fe_last_accept(input int port);
    case (port)
      0: return u_fe0.last_accept_cycle;
      1: return u_fe1.last_accept_cycle;
      2: return u_fe2.last_accept_cycle;
      default: return u_fe3.last_accept_cycle;
    endcase
  endfunction

  function automatic void set_offer(input int percent);
    u_fe0.offer_pct = percent;
    u_fe1.offer_pct = percent;
    u_fe2.offer_pct = percent;
    u_fe3.offer_pct = percent;
  endfunction

  function automatic void set_ret_ready(input logic [3:0] mask, input int percent);
    if (mask[0]) u_fe0.ret_pct = percent;
    if (mask[1]) u_fe1.ret_pct = percent;
    if (mask[2]) u_fe2.ret_pct = percent;
    if (mask[3]) u_fe3.ret_pct = percent;
  endfunction

  function automatic void set_ret_pulse(input logic [3:0] mask, input int period, input int phase);
    if (mask[0]) begin u_fe0.ret_period = period; u_fe0.ret_phase = phase; end
    if (mask[1]) begin u_fe1.ret_period = period; u_fe1.ret_phase = phase; end
    if (mask[2]) begin u_fe2.ret_period = period; u_fe2.ret_phase = phase; end
    if (mask[3]) begin u_fe3.ret_period = period; u_fe3.ret_phase = phase; end
  endfunction

  function automatic int offers_pending();
    return fe_pending(0) + fe_pending(1) + fe_pending(2) + fe_pending(3);
  endfunction

  function automatic void set_shader(input int mode, input int low, input int high, input int ready);
    u_shader.mode = mode;
    u_shader.delay_min = low;
    u_shader.delay_max = high;
    u_shader.ready_pct = ready;
    if (mode == SHADER_AUTO)
      u_shader.release_all(cycle);
  endfunction

  // generated traffic

  bit traffic_on;
  int profile;
  int miss_period;
  bit feed_cycle;
  logic [BANKS-1:0] bank_mask;
  int port_count[PORTS];
  int rtag_count[PORTS];
  int new_tag[BANKS];
  logic [KEY_BITS-1:0] recent[BANKS];
  bit recent_valid[BANKS];
  int bank_count[BANKS];
  int group_left[BANKS];
  logic [KEY_BITS-1:0] group_key[BANKS];

  initial begin
    traffic_on = 1'b0;
    profile = PROFILE_WIDE;
    miss_period = 16;
    void'($value$plusargs("miss_period=%d", miss_period));
    // +feed=cycle: the workload's reference that port p takes in cycle n is for bank (p + n) mod 4,
    // so a held port leaves out the banks of the cycles it was held; else port p's i-th reference
    // is for bank (p + i) mod 4 whatever the cycle (Laitila-VAS plan, Throughput)
    feed_cycle = 1'b0;
    begin
      string feed;
      feed = "port";
      void'($value$plusargs("feed=%s", feed));
      if (feed == "cycle")
        feed_cycle = 1'b1;
      else if (feed != "port")
        $fatal(1, "+feed=%s is neither port nor cycle", feed);
    end
    bank_mask = '1;
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
      rtag_count[p] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      new_tag[b] = 1000;
      recent[b] = '0;
      recent_valid[b] = 1'b0;
      bank_count[b] = 0;
      group_left[b] = 0;
      group_key[b] = '0;
    end
  end

  // hot keys sit in the low 16 sets and new keys in the others, so misses never evict them
  function automatic logic [KEY_BITS-1:0] hot_key(input int bank, input int index);
    return join_key(bank, index % 16, 1 + index / 16);
  endfunction

  function automatic logic [KEY_BITS-1:0] new_key(input int bank);
    new_tag[bank]++;
    return join_key(bank, 16 + $urandom_range(SETS - 17, 0), new_tag[bank]);
  endfunction

  // the count is scrambled by an odd multiplier, so that every rtag bit toggles on every path
  function automatic logic [RTAG_BITS-1:0] next_rtag(input int port);
    logic [31:0] scrambled;
    rtag_count[port]++;
    scrambled = rtag_count[port] * 32'h05A3_C96B;
    return {scrambled[RTAG_BITS-3:0], port[1:0]};
  endfunction

  function automatic int random_bank();
    int bank;
    do
      bank = $urandom_range(BANKS - 1, 0);
    while (!bank_mask[bank]);
    return bank;
  endfunction

  function automatic logic [KEY_BITS-1:0] traffic_key(input int port);
    int bank;
    int roll;
    roll = $urandom_range(999, 0);
    case (profile)
      // every 16th reference of a bank misses and the next two park on it, so that a bank's
      // attribute writes stay within one per 10 + 3 cycles (+miss_period changes the 16)
      PROFILE_WORKLOAD: begin
        bank = feed_cycle ? int'((longint'(port) + cycle) % BANKS) : (port + port_count[port]) % BANKS;
        port_count[port]++;
        bank_count[bank]++;
        if (bank_count[bank] % miss_period == 0) begin
          recent[bank] = new_key(bank);
          recent_valid[bank] = 1'b1;
          return recent[bank];
        end
        if (bank_count[bank] % miss_period <= 2 && recent_valid[bank])
          return recent[bank];
        return hot_key(bank, $urandom_range(HOT - 1, 0));
      end
      PROFILE_SCATTER: return hot_key(random_bank(), $urandom_range(HOT - 1, 0));
      PROFILE_NARROW: begin
        bank = random_bank();
        if (roll < 100)
          return new_key(bank);
        return join_key(bank, $urandom_range(2, 0), $urandom_range(7, 0));
      end
      PROFILE_PARKS_AT_BOUND, PROFILE_PARKS_ABOVE: begin
        int period;
        int size;
        period = profile == PROFILE_PARKS_AT_BOUND ? 40 : 20;
        size = profile == PROFILE_PARKS_AT_BOUND ? 9 : 16;
        bank = (port + port_count[port]) % BANKS;
        port_count[port]++;
        bank_count[bank]++;
        if (group_left[bank] > 0) begin
          group_left[bank]--;
          return group_key[bank];
        end
        if (bank_count[bank] % period == 0) begin
          group_key[bank] = new_key(bank);
          group_left[bank] = size - 1;
          return group_key[bank];
        end
        return hot_key(bank, $urandom_range(HOT - 1, 0));
      end
      default: begin
        bank = random_bank();
        if (roll < 50)
          return new_key(bank);
        return join_key(bank, $urandom_range(15, 0), $urandom_range(3, 0));
      end
    endcase
  endfunction

  function automatic void offer(input int port, input logic [KEY_BITS-1:0] key, input longint release_cycle);
    int tile;
    tile = u_tiles.current;
    u_tiles.note_offer(tile);
    push_ref(port, ref_word(key, TILE_BITS'(tile), next_rtag(port)), release_cycle);
  endfunction

  always @(negedge gpu_clk)
    if (traffic_on && gpu_rst_n && u_tiles.current >= 0)
      for (int p = 0; p < PORTS; p++)
        if (fe_pending(p) < 2)
          offer(p, traffic_key(p), 0);

  // waits

  task automatic gpu_cycles(input longint count);
    repeat (count) @(negedge gpu_clk);
  endtask

  function automatic bit block_quiet();
    return offers_pending() == 0 && model_valid == '0 && ret_valid == '0 && !sc_launch_valid &&
           u_shader.idle() && u_tiles.requests.size() == 0 && !model_close_valid && !ts_tile_credit &&
           !sc_attr_credit;
  endfunction

  task automatic wait_quiet(input longint count);
    longint calm;
    longint start;
    calm = 0;
    start = cycle;
    while (calm < count) begin
      @(negedge gpu_clk);
      calm = block_quiet() ? calm + 1 : 0;
      if (cycle - start > QUIET_TIMEOUT) begin
        fail($sformatf("the block did not go quiet within %0d cycles (%0d references outstanding, %0d offers waiting, %0d launches held)",
                       QUIET_TIMEOUT, u_score.outstanding(), offers_pending(), u_shader.held_count()));
        $display("  offers %0d, offer valid %b, returns valid %b, launch valid %b, shader idle %b, closes waiting %0d, close valid %b, tile credit %b, attribute credit %b",
                 offers_pending(), model_valid, ret_valid, sc_launch_valid, u_shader.idle(), u_tiles.requests.size(),
                 model_close_valid, ts_tile_credit, sc_attr_credit);
        if (u_tiles.requests.size() > 0)
          $display("  next close: tile %0d, %0d references of it not accepted", u_tiles.requests[0].slot,
                   u_tiles.unaccepted[u_tiles.requests[0].slot]);
        u_score.list_outstanding(8);
        return;
      end
    end
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (u_score.outstanding() > 0 || offers_pending() > 0) begin
      @(negedge gpu_clk);
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d references not returned and %0d not accepted after %0d cycles",
                       u_score.outstanding(), offers_pending(), DRAIN_TIMEOUT));
        u_score.list_outstanding(8);
        return;
      end
    end
    wait_quiet(16);
  endtask

  task automatic wait_offers();
    longint start;
    start = cycle;
    while (offers_pending() > 0) begin
      @(negedge gpu_clk);
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d references still not accepted after %0d cycles", offers_pending(), DRAIN_TIMEOUT));
        return;
      end
    end
  endtask

  task automatic wait_tile_credit();
    longint start;
    start = cycle;
    while (u_tiles.credits == 0) begin
      @(negedge gpu_clk);
      if (cycle - start > QUIET_TIMEOUT) begin
        fail("no tile credit to open a tile");
        return;
      end
    end
  endtask

  // register access with a check

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    u_regs.read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  // counters against the bench's own counts, with the block idle
  task automatic check_counters(input logic [31:0] strays);
    logic [31:0] refs;
    logic [31:0] launches;
    logic [31:0] parks;
    longint retires;
    retires = u_tiles.credits_received - TILES;
    expect_register(REG_REFS, 32'(u_score.accepted));
    expect_register(REG_LAUNCHES, 32'(u_shader.launches));
    expect_register(REG_STRAYS, strays);
    expect_register(REG_RETIRES, 32'(retires));
    expect_register(REG_STATUS, {20'h0, 4'hF, 8'(retires)});
    u_regs.read(REG_PARKS, parks);
    if (parks < u_shader.launches || parks > u_score.accepted)
      fail($sformatf("PARKS reads %0d, outside %0d launches to %0d references", parks, u_shader.launches,
                     u_score.accepted));
    if (u_tiles.credits_received != TILES + u_tiles.retirable)
      fail($sformatf("%0d tile credits for %0d tiles closed in order", u_tiles.credits_received,
                     u_tiles.retirable));
    if (u_shader.credits != ATTR_BUFFER_DEPTH)
      fail($sformatf("the shader model holds %0d attribute credits when idle, expected %0d", u_shader.credits,
                     ATTR_BUFFER_DEPTH));
  endtask

  // reset sequences

  task automatic release_gpu_reset();
    @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
  endtask

  task automatic power_up();
    gpu_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    gpu_cycles(8);
    #1.3;
    cfg_rst_n = 1'b1;
    gpu_cycles(2);
    release_gpu_reset();
  endtask

  task automatic wait_initial_credits();
    longint start;
    start = cycle;
    while (u_tiles.credits_received < TILES || u_shader.credits_received < ATTR_BUFFER_DEPTH) begin
      @(negedge gpu_clk);
      if (cycle - start > 400) begin
        fail($sformatf("initial credits missing: %0d tile and %0d attribute credits after 400 cycles",
                       u_tiles.credits_received, u_shader.credits_received));
        return;
      end
    end
  endtask

  task automatic warm_hot_keys();
    u_tiles.auto_mode = 1'b0;
    if (u_tiles.current < 0) begin
      wait_tile_credit();
      void'(u_tiles.open_tile());
    end
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < HOT; i++)
        offer((b + i) % PORTS, hot_key(b, i), 0);
    drain();
  endtask

  // the tile scheduler model stops opening tiles with the traffic, so that the block can go quiet
  task automatic stop_traffic();
    traffic_on = 1'b0;
    u_tiles.auto_mode = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    u_tiles.auto_mode = 1'b1;
  endtask

  task automatic close_open_tiles();
    u_tiles.auto_mode = 1'b0;
    wait_offers();
    for (int s = 0; s < TILES; s++)
      if (u_tiles.is_open[s])
        u_tiles.request_close(s, 0);
    wait_quiet(16);
  endtask

  // workload: bank use and hit latency

  task automatic test_workload();
    logic [31:0] parks_start;
    logic [31:0] parks_end;
    logic [31:0] launches_start;
    logic [31:0] launches_end;
    longint window;
    longint worst;
    longint stalls;
    int samples;
    int shade_min;
    int shade_max;
    real use_pct;

    cycle_limit = 40000;
    power_up();
    wait_initial_credits();
    u_tiles.tile_length = 48;
    // the shader model's time from launch to attribute return, 2 to 10 cycles at random unless
    // +shade_min and +shade_max set it (Laitila-VAS plan, Throughput)
    shade_min = 2;
    shade_max = 10;
    void'($value$plusargs("shade_min=%d", shade_min));
    void'($value$plusargs("shade_max=%d", shade_max));
    set_shader(SHADER_AUTO, shade_min, shade_max, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    gpu_cycles(4);
    warm_hot_keys();

    // steady windows with every port offering every cycle (review R1, R7, R8).  The figure is
    // the lowest of three windows, each started from an idle block, because a window can settle
    // into a state in which the attribute buffer stays full.
    profile = PROFILE_WORKLOAD;
    use_pct = 1000.0;
    stalls = 0;
    for (int round = 0; round < 3; round++) begin
      longint round_stalls;
      real round_pct;
      start_traffic();
      gpu_cycles(300);
      u_regs.read(REG_PARKS, parks_start);
      u_regs.read(REG_LAUNCHES, launches_start);
      window = 1500;
      clear_window();
      round_stalls = u_shader.stall_cycles;
      count_on = 1'b1;
      gpu_cycles(window);
      count_on = 1'b0;
      round_stalls = u_shader.stall_cycles - round_stalls;
      u_regs.read(REG_PARKS, parks_end);
      u_regs.read(REG_LAUNCHES, launches_end);
      round_pct = 100.0 * real'(window_refs + window_attrs) / (4.0 * real'(window_cycles));
      $display("workload window %0d: %0d cycles, %0d references, %0d attribute writes, about %0.2f parks and %0.2f launches per cycle, %0d cycles of credit stall, bank cycle use %0.2f%%",
               round, window_cycles, window_refs, window_attrs, real'(parks_end - parks_start) / real'(window + 60),
               real'(launches_end - launches_start) / real'(window + 60), round_stalls, round_pct);
      $display("workload window %0d: port cycles held off by a full request queue, banks 0 to 3: %0d %0d %0d %0d",
               round, window_held[0], window_held[1], window_held[2], window_held[3]);
      if (round_pct < use_pct)
        use_pct = round_pct;
      stalls += round_stalls;
      stop_traffic();
      drain();
    end
    $display("FIGURE bank_cycle_use_pct %0.2f", use_pct);

    // isolated hits: the input register captures on the accepting edge and the output register
    // six cycles later, and its valid is first seen one edge after that, so one cycle is removed
    worst = -1;
    samples = 0;
    for (int i = 0; i < 16; i++) begin
      int port;
      logic [KEY_BITS-1:0] key;
      logic [RTAG_BITS-1:0] rtag;
      longint launches;
      longint start;
      port = i % PORTS;
      key = hot_key((i / 4 + i) % BANKS, i);
      launches = u_shader.launches;
      rtag = next_rtag(port);
      u_tiles.note_offer(u_tiles.current);
      push_ref(port, ref_word(key, TILE_BITS'(u_tiles.current), rtag), 0);
      start = cycle;
      while (u_score.last_tag[port] != rtag || u_score.last_cycle[port] < start) begin
        @(negedge gpu_clk);
        if (cycle - start > 200) begin
          fail($sformatf("isolated hit on port %0d did not return", port));
          break;
        end
      end
      if (u_shader.launches == launches) begin
        samples++;
        if (u_score.last_latency[port] - 1 > worst)
          worst = u_score.last_latency[port] - 1;
      end
      gpu_cycles(12);
    end
    $display("isolated hits: %0d samples", samples);
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (samples < 8)
      fail("fewer than 8 isolated hits were hits");
    // review R7: with writes inside the stated bound the attribute credits never run out
    if (stalls != 0)
      fail($sformatf("the shader model waited %0d cycles for an attribute credit in the window", stalls));
    if (use_pct < 99.9)
      fail($sformatf("bank cycle use %0.2f%% is below the goal of 99.9%%", use_pct));
    if (worst > 8)
      fail($sformatf("hit latency %0d cycles is above the limit of 8", worst));

    close_open_tiles();
    drain();
    check_counters(0);
  endtask

  // random traffic with backpressure on every interface

  task automatic stray_phase(input int count);
    longint start;
    // keep bank 3 free of pending launches so that the tags below name none; eight or more over
    // the run must leave the credits intact (review row 15)
    bank_mask = 4'b0111;
    start = cycle;
    forever begin
      bit busy;
      @(negedge gpu_clk);
      busy = 1'b0;
      foreach (u_shader.held[i])
        if (u_shader.held[i].tag[5:4] == 2'd3)
          busy = 1'b1;
      for (int p = 0; p < PORTS; p++)
        foreach (u_score.waiting[p][tag])
          if (bank_of(u_score.waiting[p][tag].key) == 2'd3)
            busy = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (offered_to_bank(p, 3))
          busy = 1'b1;
      if (!busy && cycle - start > 40)
        break;
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail("bank 3 did not go idle for the stray returns");
        break;
      end
    end
    for (int i = 0; i < count; i++) begin
      u_shader.send_stray(SC_TAG_BITS'(6'h30 + $urandom_range(15, 0)), cycle);
      gpu_cycles(20);
    end
    gpu_cycles(30);
    bank_mask = '1;
  endtask

  // review row 25: every port sends to one bank; the bank's round-robin entry must serve them all
  task automatic hot_bank_phase();
    longint earlier[PORTS];
    longint taken[PORTS];
    longint total;
    earlier[0] = u_fe0.accepted;
    earlier[1] = u_fe1.accepted;
    earlier[2] = u_fe2.accepted;
    earlier[3] = u_fe3.accepted;
    bank_mask = 4'b0001;
    set_offer(100);
    gpu_cycles(300);
    taken[0] = u_fe0.accepted - earlier[0];
    taken[1] = u_fe1.accepted - earlier[1];
    taken[2] = u_fe2.accepted - earlier[2];
    taken[3] = u_fe3.accepted - earlier[3];
    total = taken[0] + taken[1] + taken[2] + taken[3];
    $display("random: one hot bank, references accepted per port %0d %0d %0d %0d", taken[0], taken[1], taken[2],
             taken[3]);
    for (int p = 0; p < PORTS; p++)
      if (taken[p] * 8 < total)
        fail($sformatf("port %0d got %0d of %0d references into one busy bank", p, taken[p], total));
    bank_mask = '1;
  endtask

  // review R8: hits and wakes from every bank return to one busy port
  task automatic hot_port_phase();
    u_fe0.offer_pct = 100;
    u_fe1.offer_pct = 10;
    u_fe2.offer_pct = 10;
    u_fe3.offer_pct = 10;
    set_ret_ready(4'b0001, 60);
    gpu_cycles(300);
  endtask

  task automatic test_random();
    int strays;
    logic [31:0] refs_seen;
    cycle_limit = 60000;
    power_up();
    wait_initial_credits();
    profile = seed % 2 == 1 ? PROFILE_NARROW : PROFILE_WIDE;
    u_tiles.tile_length = 16 + $urandom_range(48, 0);
    u_tiles.auto_mode = 1'b1;
    set_shader(SHADER_AUTO, 1, 60, 70);
    set_offer(70);
    set_ret_ready('1, 60);
    gpu_cycles(4);
    start_traffic();
    strays = 0;
    refs_seen = 0;
    for (int phase = 0; phase < 8; phase++) begin
      logic [31:0] refs;
      set_offer(30 + $urandom_range(70, 0));
      set_ret_ready(4'b0001, 10 + $urandom_range(90, 0));
      set_ret_ready(4'b0010, 10 + $urandom_range(90, 0));
      set_ret_ready(4'b0100, 10 + $urandom_range(90, 0));
      set_ret_ready(4'b1000, 10 + $urandom_range(90, 0));
      set_shader(SHADER_AUTO, 1 + $urandom_range(4, 0), 10 + $urandom_range(90, 0),
                 20 + $urandom_range(80, 0));
      u_tiles.tile_length = 8 + $urandom_range(56, 0);
      if (phase % 3 == 1) begin
        stray_phase(3);
        strays += 3;
      end
      if (phase == 2)
        hot_bank_phase();
      if (phase == 6)
        hot_port_phase();
      gpu_cycles(300);
      u_regs.read(REG_REFS, refs);
      if (refs < refs_seen || refs > u_score.accepted)
        fail($sformatf("REFS reads %0d during traffic, after %0d and with %0d accepted", refs, refs_seen,
                       u_score.accepted));
      refs_seen = refs;
    end
    stop_traffic();
    set_ret_ready('1, 100);
    set_shader(SHADER_AUTO, 1, 20, 100);
    drain();
    close_open_tiles();
    drain();
    check_counters(strays);
    $display("random: %0d stray returns, %0d tiles retired", strays, u_tiles.credits_received - TILES);
  endtask

  // park bound: one park per cycle, then above it (review R3)

  task automatic test_parks();
    logic [31:0] parks_start;
    logic [31:0] parks_end;
    longint start;
    longint span;
    real rate;
    real use_pct;

    cycle_limit = 40000;
    power_up();
    wait_initial_credits();
    u_tiles.tile_length = 48;
    set_shader(SHADER_AUTO, 2, 10, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    gpu_cycles(4);
    warm_hot_keys();

    // groups of one miss and eight references that park on it, 9 of every 40 references
    set_shader(SHADER_AUTO, 40, 60, 100);
    profile = PROFILE_PARKS_AT_BOUND;
    start_traffic();
    gpu_cycles(300);
    u_regs.read(REG_PARKS, parks_start);
    start = cycle;
    clear_window();
    count_on = 1'b1;
    gpu_cycles(1500);
    count_on = 1'b0;
    u_regs.read(REG_PARKS, parks_end);
    span = cycle - start;
    rate = real'(parks_end - parks_start) / real'(span);
    use_pct = 100.0 * real'(window_refs + window_attrs) / (4.0 * real'(window_cycles));
    // each woken quad that loses the bank output to hits for WAKE_WAIT_LIMIT cycles costs its bank
    // a few cycles, which the throughput rule allows, so bank use here is printed and not held
    // to the workload's goal
    $display("parks at the bound: %0.3f parks per cycle, bank cycle use %0.2f%%", rate, use_pct);
    if (rate > 1.0)
      fail($sformatf("the at-bound traffic parked %0.3f per cycle, above the bound it should test", rate));

    // groups of one miss and fifteen parks, 16 of every 20 references: the park store sets the pace
    profile = PROFILE_PARKS_ABOVE;
    gpu_cycles(300);
    u_regs.read(REG_PARKS, parks_start);
    start = cycle;
    gpu_cycles(1500);
    u_regs.read(REG_PARKS, parks_end);
    span = cycle - start;
    rate = real'(parks_end - parks_start) / real'(span);
    $display("parks above the bound: %0.3f parks per cycle", rate);
    if (rate < 0.9 || rate > 1.03)
      fail($sformatf("park rate %0.3f per cycle above the bound, expected one per cycle", rate));
    stop_traffic();
    set_shader(SHADER_AUTO, 2, 10, 100);
    drain();

    // hot keys of random banks, so that a port's returns meet from several banks at the top
    // (review row 20)
    profile = PROFILE_SCATTER;
    start_traffic();
    gpu_cycles(500);
    stop_traffic();
    drain();

    // Port 1 sends to banks 2 and 3, and once to bank 0, while its fe_ret ready stays low, so
    // that it holds returns in three banks.  Once ready rises, the pairing must reach bank 0
    // within its bound although banks 2 and 3 still hold returns for port 1.  Port 0's stream
    // of bank 0 hits shows the bank 0 return held at the top.
    if (u_tiles.current < 0) begin
      wait_tile_credit();
      void'(u_tiles.open_tile());
    end
    set_ret_ready(4'b0010, 0);
    for (int i = 0; i < 64; i++) begin
      offer(1, i == 3 ? hot_key(0, 5) : hot_key(2 + i % 2, i % HOT), 0);
      offer(0, hot_key(0, i % HOT), 0);
    end
    gpu_cycles(60);
    set_ret_ready(4'b0010, 100);
    drain();

    close_open_tiles();
    drain();
    check_counters(0);
  endtask

  // way allocation: the one retired way of a set is the one a miss takes

  function automatic logic [KEY_BITS-1:0] way_key(input int bank, input int set_index, input int number);
    return join_key(bank, set_index, 'h5A5A5 + number * 'h1111 + set_index * 1237 + bank * 77);
  endfunction

  task automatic test_ways();
    int first;
    int second;
    int port;
    logic [KEY_BITS-1:0] key;

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_shader(SHADER_AUTO, 2, 10, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    wait_tile_credit();
    first = u_tiles.open_tile();
    u_shader.mark();

    // one port per set, so that keys 1 to 4 take ways 0 to 3
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++)
        for (int n = 1; n <= WAYS; n++)
          offer((s + b) % PORTS, way_key(b, s, n), 0);
    drain();
    u_tiles.request_close(first, 0);
    wait_quiet(16);

    // keys 1, 2 and 4 move to an open tile, and key 5 takes way 2
    wait_tile_credit();
    second = u_tiles.open_tile();
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++) begin
        port = (s + b) % PORTS;
        offer(port, way_key(b, s, 1), 0);
        offer(port, way_key(b, s, 2), 0);
        offer(port, way_key(b, s, 4), 0);
        offer(port, way_key(b, s, 5), 0);
      end
    drain();

    // no way is free for key 3, and key 5 hits
    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++) begin
        port = (s + b) % PORTS;
        offer(port, way_key(b, s, 3), 0);
        offer(port, way_key(b, s, 5), 0);
      end
    drain();

    for (int s = 0; s < SETS; s++)
      for (int b = 0; b < BANKS; b++)
        for (int n = 1; n <= WAYS + 1; n++) begin
          key = way_key(b, s, n);
          if (u_shader.key_count(key) != (n == 3 ? 2 : 1))
            fail($sformatf("bank %0d set %0d key %0d (%h) launched %0d times, expected %0d", b, s, n, key,
                           u_shader.key_count(key), n == 3 ? 2 : 1));
        end

    u_tiles.request_close(second, 0);
    wait_quiet(16);
    tag_bit_rounds(4, 16);
    check_counters(0);
  endtask

  // Keys drawn from the whole key space, each followed by the keys of its set whose tags differ
  // from its own in one bit.  A miss on a new tag must not find a neighbouring tag's slot or
  // launch, and with the tile held open only the first WAYS keys of a set get a slot, so the
  // others are launched again when referenced again.

  localparam longint REST_LIMIT = longint'(1) << (KEY_BITS - 2);

  task automatic tag_bit_rounds(input int rounds, input int groups);
    logic [KEY_BITS-1:0] keys[$];
    int places[$];
    int ports[$];
    bit used[logic [KEY_BITS-1:0]];
    bit taken[int];
    logic [KEY_BITS-1:0] group[$];
    logic [KEY_BITS-1:0] base;
    longint tag;
    int tile;
    int bank;
    int set_index;
    int expected;
    bit fresh;

    for (int round = 0; round < rounds; round++) begin
      wait_tile_credit();
      tile = u_tiles.open_tile();
      u_shader.mark();
      keys.delete();
      places.delete();
      ports.delete();
      taken.delete();

      // one group per set, so that each set starts with four ways to give
      while (taken.num() < groups) begin
        base = KEY_BITS'($urandom);
        bank = bank_of(base);
        set_index = set_of(base);
        if (taken.exists(bank * SETS + set_index))
          continue;
        group.delete();
        group.push_back(base);
        for (int j = 0; j < TAG_BITS; j++) begin
          tag = longint'(tag_of(base)) ^ (longint'(1) << j);
          if (tag * SETS + set_index < REST_LIMIT)
            group.push_back(join_key(bank, set_index, int'(tag)));
        end
        fresh = 1'b1;
        foreach (group[i])
          if (used.exists(group[i]))
            fresh = 1'b0;
        if (!fresh)
          continue;
        foreach (group[i]) begin
          used[group[i]] = 1'b1;
          keys.push_back(group[i]);
          places.push_back(i);
          ports.push_back(taken.num() % PORTS);
        end
        taken[bank * SETS + set_index] = 1'b1;
      end

      // each group in order on one port, then everything again
      for (int pass = 0; pass < 2; pass++) begin
        foreach (keys[k])
          offer(ports[k], keys[k], 0);
        drain();
      end

      foreach (keys[k]) begin
        expected = places[k] < WAYS ? 1 : 2;
        if (u_shader.key_count(keys[k]) != expected)
          fail($sformatf("key %h (bank %0d set %0d tag %h, key %0d of its set) launched %0d times with its tile open, expected %0d",
                         keys[k], bank_of(keys[k]), set_of(keys[k]), tag_of(keys[k]), places[k],
                         u_shader.key_count(keys[k]), expected));
      end

      u_tiles.request_close(tile, 0);
      wait_quiet(16);
    end
  endtask

  // slot counts: a way whose quads were parked and woken is free again once its tile retires

  task automatic test_counts();
    logic [KEY_BITS-1:0] kept[BANKS][2];
    logic [KEY_BITS-1:0] parked[BANKS];
    logic [KEY_BITS-1:0] fresh[BANKS];
    int tile;
    int sets[2];

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    wait_tile_credit();
    tile = u_tiles.open_tile();
    u_shader.mark();
    sets[0] = 10;
    sets[1] = 37;

    // way 2 of each set is slot 42 or 150
    foreach (sets[k]) begin
      for (int b = 0; b < BANKS; b++) begin
        kept[b][0] = join_key(b, sets[k], 1001 + b);
        kept[b][1] = join_key(b, sets[k], 1011 + b);
        parked[b] = join_key(b, sets[k], 1021 + b);
        fresh[b] = join_key(b, sets[k], 1031 + b);
      end

      // ways 0 and 1, then way 2 with two more quads parked on its launch
      set_shader(SHADER_AUTO, 2, 10, 100);
      for (int b = 0; b < BANKS; b++) begin
        offer(b, kept[b][0], 0);
        offer(b, kept[b][1], 0);
      end
      drain();
      set_shader(SHADER_HOLD, 2, 10, 100);
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < 3; i++)
          offer(b, parked[b], 0);
      wait_offers();
      wait_held(BANKS);
      gpu_cycles(20);
      set_shader(SHADER_AUTO, 2, 10, 100);
      drain();

      // the parked key's tile retires, so the new key must take way 2 ahead of the free way 3.
      // No slot of these banks may wake in between, since a wake is what sets the count.
      u_tiles.request_close(tile, 0);
      wait_quiet(16);
      wait_tile_credit();
      tile = u_tiles.open_tile();
      for (int b = 0; b < BANKS; b++) begin
        offer(b, kept[b][0], 0);
        offer(b, kept[b][1], 0);
      end
      drain();
      for (int b = 0; b < BANKS; b++)
        offer(b, fresh[b], 0);
      drain();
      for (int b = 0; b < BANKS; b++)
        offer(b, parked[b], 0);
      drain();

      for (int b = 0; b < BANKS; b++) begin
        if (u_shader.key_count(parked[b]) != 2)
          fail($sformatf("bank %0d set %0d: key %h launched %0d times, expected 2 after its way was taken", b,
                         sets[k], parked[b], u_shader.key_count(parked[b])));
        if (u_shader.key_count(fresh[b]) != 1)
          fail($sformatf("bank %0d set %0d: key %h launched %0d times, expected 1", b, sets[k], fresh[b],
                         u_shader.key_count(fresh[b])));
      end
    end

    u_tiles.request_close(tile, 0);
    wait_quiet(16);
    check_counters(0);
  endtask

  // a stray return names a freed entry whose slot another entry has taken since

  task automatic wait_held(input int count);
    longint start;
    start = cycle;
    while (u_shader.held_count() < count) begin
      @(negedge gpu_clk);
      if (cycle - start > QUIET_TIMEOUT) begin
        fail($sformatf("%0d launches held, expected %0d", u_shader.held_count(), count));
        return;
      end
    end
  endtask

  task automatic wait_outstanding(input int count);
    longint start;
    start = cycle;
    while (u_score.outstanding() > count || offers_pending() > 0) begin
      @(negedge gpu_clk);
      if (cycle - start > DRAIN_TIMEOUT) begin
        fail($sformatf("%0d references outstanding, expected %0d", u_score.outstanding(), count));
        return;
      end
    end
  endtask

  task automatic test_strays();
    logic [KEY_BITS-1:0] held_key[BANKS][WAYS];
    logic [KEY_BITS-1:0] old_key[BANKS][WAYS];
    logic [KEY_BITS-1:0] fresh_key[BANKS][WAYS];
    logic [KEY_BITS-1:0] filler[BANKS][WAYS][WAYS];
    int first;
    int second;

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    wait_tile_credit();
    first = u_tiles.open_tile();
    u_shader.mark();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        held_key[b][w] = join_key(b, 20 + w, 301 + b);
        old_key[b][w] = join_key(b, 5 + w, 401 + b);
        fresh_key[b][w] = join_key(b, 5 + w, 501 + b);
        for (int i = 0; i < w; i++)
          filler[b][w][i] = join_key(b, 5 + w, 601 + 10 * i + b);
      end

    // in set 5 + w the fillers take the ways below way w
    set_shader(SHADER_AUTO, 2, 10, 100);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < w; i++)
          offer(b, filler[b][w][i], 0);
    drain();

    // entries 0 to 3 wait on their launches while the old keys take entries 4 to 7 and way w
    set_shader(SHADER_HOLD, 2, 10, 100);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        offer(b, held_key[b][w], 0);
    wait_held(WAYS * BANKS);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        offer(b, old_key[b][w], 0);
    wait_held(2 * WAYS * BANKS);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        void'(u_shader.release_key(old_key[b][w], cycle + 4));
    wait_outstanding(WAYS * BANKS);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        void'(u_shader.release_key(held_key[b][w], cycle + 4));
    drain();
    u_tiles.request_close(first, 0);
    wait_quiet(16);

    // the fillers move to an open tile, and each new key evicts the old one of its set through one
    // of entries 0 to 3, while entries 4 to 7 still name the old keys' ways
    set_shader(SHADER_AUTO, 2, 10, 100);
    wait_tile_credit();
    second = u_tiles.open_tile();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        for (int i = 0; i < w; i++)
          offer(b, filler[b][w][i], 0);
    drain();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++)
        offer(b, fresh_key[b][w], 0);
    drain();

    // a stray to a freed entry must leave the tag of its former way alone
    for (int b = 0; b < BANKS; b++)
      for (int e = WAYS; e < 2 * WAYS; e++)
        u_shader.send_stray(SC_TAG_BITS'(b * ENTRIES + e), cycle);
    wait_quiet(16);
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        offer(b, old_key[b][w], 0);
        offer(b, fresh_key[b][w], 0);
      end
    drain();

    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        if (u_shader.key_count(old_key[b][w]) != 2)
          fail($sformatf("bank %0d way %0d: evicted key %h launched %0d times, expected 2", b, w, old_key[b][w],
                         u_shader.key_count(old_key[b][w])));
        if (u_shader.key_count(fresh_key[b][w]) != 1)
          fail($sformatf("bank %0d way %0d: key %h launched %0d times, expected 1", b, w, fresh_key[b][w],
                         u_shader.key_count(fresh_key[b][w])));
      end

    u_tiles.request_close(second, 0);
    wait_quiet(16);
    check_counters(WAYS * BANKS);
  endtask

  // park store full: one held launch per bank with 111 references parked on it

  task automatic test_records();
    logic [KEY_BITS-1:0] keys[BANKS];
    logic [31:0] parks_start;
    logic [31:0] parks_end;
    longint start;
    int queued;

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    wait_tile_credit();
    void'(u_tiles.open_tile());
    u_shader.mark();
    queued = RECORD_SHARE;

    // the second pass takes the records in the order that the first one freed them
    for (int pass = 0; pass < 2; pass++) begin
      set_shader(SHADER_HOLD, 2, 10, 100);
      u_regs.read(REG_PARKS, parks_start);
      for (int b = 0; b < BANKS; b++)
        keys[b] = join_key(b, 30 + pass, 701 + b);
      for (int i = 0; i < queued; i++)
        for (int b = 0; b < BANKS; b++)
          offer((i + b) % PORTS, keys[b], 0);
      wait_offers();
      wait_held(BANKS);
      start = cycle;
      do
        u_regs.read(REG_PARKS, parks_end);
      while (parks_end - parks_start != 32'(BANKS * queued) && cycle - start < 2000);
      if (parks_end - parks_start != 32'(BANKS * queued))
        fail($sformatf("pass %0d: %0d parks with every launch held, expected %0d", pass, parks_end - parks_start,
                       BANKS * queued));
      set_shader(SHADER_AUTO, 2, 10, 100);
      drain();
      for (int b = 0; b < BANKS; b++)
        if (u_shader.key_count(keys[b]) != 1)
          fail($sformatf("pass %0d: key %h launched %0d times, expected 1", pass, keys[b],
                         u_shader.key_count(keys[b])));
    end

    close_open_tiles();
    check_counters(0);
  endtask

  // woken quads and hits of bank 0 meet a return queue that stops draining

  task automatic test_credits();
    logic [KEY_BITS-1:0] key;
    longint start;

    cycle_limit = 40000;
    power_up();
    wait_initial_credits();
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    wait_tile_credit();
    void'(u_tiles.open_tile());
    for (int i = 0; i < 16; i++)
      offer(i % PORTS, hot_key(0, i), 0);
    drain();

    // the stop moves by one cycle a round against the release of the launch
    for (int delay = 0; delay < 24; delay++) begin
      key = join_key(0, 40, 900 + delay);
      set_shader(SHADER_HOLD, 2, 10, 100);
      for (int i = 0; i < 24; i++)
        offer(i % PORTS, key, 0);
      wait_offers();
      wait_held(1);
      gpu_cycles(20);
      start = cycle + 4;
      void'(u_shader.release_key(key, start));
      for (int i = 0; i < 64; i++)
        offer(i % PORTS, hot_key(0, i % 16), start);
      gpu_cycles(4 + delay);
      set_ret_ready('1, 0);
      gpu_cycles(80);
      set_ret_ready('1, 100);
      drain();
    end

    close_open_tiles();
    check_counters(0);
  endtask

  // review row 28: a retired tile slot issued again at once, while its retire may still be on its
  // way to the banks.  Vertex A of each bank is referenced by the new tile in the first cycle that
  // the credit allows, then B of the same set misses with the set's other ways held by an open
  // tile.  A is stamped with the new tile, so B must not evict it.

  task automatic test_reissue();
    logic [KEY_BITS-1:0] vertex_a[BANKS];
    logic [KEY_BITS-1:0] vertex_b[BANKS];
    logic [KEY_BITS-1:0] kept[BANKS][WAYS-1];
    int set_index;

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_shader(SHADER_AUTO, 1, 2, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;
    set_index = 7;
    for (int b = 0; b < BANKS; b++) begin
      vertex_a[b] = join_key(b, set_index, 601 + b);
      vertex_b[b] = join_key(b, set_index, 611 + b);
      for (int w = 0; w < WAYS - 1; w++)
        kept[b][w] = join_key(b, set_index, 621 + 10 * w + b);
    end

    // every tile credit in use: slot 0 to retire, slot 1 for B, slot 2 holds the other ways
    for (int i = 0; i < TILES; i++) begin
      wait_tile_credit();
      if (u_tiles.open_tile() != i)
        fail($sformatf("tile %0d opened out of order", i));
    end
    u_shader.mark();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS - 1; w++) begin
        u_tiles.note_offer(2);
        push_ref(b, ref_word(kept[b][w], 7'd2, next_rtag(b)), 0);
      end
    drain();

    // slot 0 retires, and each port offers A of its own bank on the credit
    u_tiles.request_close(0, 0);
    while (u_tiles.requests.size() > 0)
      @(negedge gpu_clk);
    u_tiles.issue_at_next_credit = 1'b1;
    u_tiles.unaccepted[0] = BANKS;
    for (int b = 0; b < BANKS; b++)
      push_ref(b, ref_word(vertex_a[b], 7'd0, next_rtag(b)), 0, 1'b1);
    drain();
    if (u_tiles.is_open[0] != 1'b1 || u_tiles.credits_received != TILES + 1)
      fail($sformatf("slot 0 was not issued again on its retire's credit (%0d credits)", u_tiles.credits_received));

    // B misses in slot 1, then A hits in the new slot 0
    for (int b = 0; b < BANKS; b++) begin
      u_tiles.note_offer(1);
      push_ref(b, ref_word(vertex_b[b], 7'd1, next_rtag(b)), 0);
    end
    drain();
    for (int b = 0; b < BANKS; b++) begin
      u_tiles.note_offer(0);
      push_ref((b + 1) % PORTS, ref_word(vertex_a[b], 7'd0, next_rtag((b + 1) % PORTS)), 0);
    end
    drain();

    for (int b = 0; b < BANKS; b++) begin
      if (u_shader.key_count(vertex_a[b]) != 1)
        fail($sformatf("bank %0d: A (%h) launched %0d times, expected once, so B evicted it while its tile was open",
                       b, vertex_a[b], u_shader.key_count(vertex_a[b])));
      if (u_shader.key_count(vertex_b[b]) != 1)
        fail($sformatf("bank %0d: B (%h) launched %0d times, expected once", b, vertex_b[b],
                       u_shader.key_count(vertex_b[b])));
    end

    close_open_tiles();
    drain();
    check_counters(0);
  endtask

  // gpu_clk reset alone, in mid-traffic

  task automatic gpu_reset_in_traffic(input int hold_cycles);
    #(gpu_period * 0.3);
    gpu_rst_n = 1'b0;
    gpu_cycles(3);
    junk = 1'b1;
    gpu_cycles(hold_cycles);
    junk = 1'b0;
    gpu_rst_n = 1'b1;
  endtask

  task automatic test_gpu_reset();
    logic [31:0] value;
    logic [KEY_BITS-1:0] key;
    logic [SC_TAG_BITS-1:0] stale;

    cycle_limit = 40000;

    // review row 16: the first tile closes in the first cycle the scheduler can act, and the
    // initial credits come only after the block's reset ends (checked by the reset monitor)
    u_tiles.close_at_first_credit = 1'b1;
    power_up();
    while (gpu_since_release < 4)
      @(negedge gpu_clk);
    expect_register(REG_SCRATCH, 32'h0);
    u_tiles.close_at_first_credit = 1'b0;
    wait_initial_credits();
    wait_quiet(20);
    if (u_tiles.credits_received != TILES + 1)
      fail($sformatf("%0d tile credits after the first tile closed, expected %0d", u_tiles.credits_received,
                     TILES + 1));
    expect_register(REG_RETIRES, 32'd1);
    expect_register(REG_STATUS, 32'h0000_0F01);
    expect_register(REG_TILE_BASE, 32'h0);
    expect_register(REG_TILE_BASE + 16'd4, 32'h0);

    // traffic, then a slice reset with a register write in flight (review R6)
    u_tiles.tile_length = 32;
    u_tiles.auto_mode = 1'b1;
    set_shader(SHADER_AUTO, 2, 40, 80);
    set_offer(80);
    set_ret_ready('1, 80);
    profile = PROFILE_WIDE;
    start_traffic();
    u_regs.write(REG_SCRATCH, 32'hCAFE_0001);
    gpu_cycles(1200);
    stale = 6'h3F;
    foreach (u_shader.held[i])
      if (u_shader.held[i].tag[5:4] == 2'd3)
        stale = u_shader.held[i].tag;
    write_done = 1'b0;
    fork
      begin
        u_regs.write(REG_SCRATCH, 32'h5EED_0002);
        write_done = 1'b1;
      end
    join_none
    while (!reg_req)
      @(negedge gpu_clk);
    stop_traffic();
    gpu_reset_in_traffic(12);

    // after release: the first reference offered with the first tile credit, and a return whose
    // launch was voided by the reset, sent on the first attribute credit, which the block must
    // count as a stray (review row 17)
    stop_traffic();
    key = join_key(0, 20, 77);
    u_tiles.issue_at_first_credit = 1'b1;
    u_tiles.unaccepted[0] = 1;
    push_ref(0, ref_word(key, 7'd0, next_rtag(0)), 0, 1'b1);
    u_shader.send_stray(stale, 0);
    wait_initial_credits();
    u_tiles.issue_at_first_credit = 1'b0;
    while (!write_done)
      @(negedge gpu_clk);
    u_regs.read(REG_SCRATCH, value);
    if (value != 32'h5EED_0002)
      fail($sformatf("SCRATCH reads %h after a write that waited through the reset, expected 5eed0002", value));
    drain();
    expect_register(REG_STRAYS, 32'd1);
    expect_register(REG_REFS, 32'd1);
    start_traffic();
    gpu_cycles(800);

    // second reset with no access in flight; a reference and a register access in the first cycle
    stop_traffic();
    gpu_reset_in_traffic(8);
    key = join_key(1, 21, 78);
    u_tiles.issue_at_first_credit = 1'b1;
    u_tiles.unaccepted[0] = 1;
    push_ref(1, ref_word(key, 7'd0, next_rtag(1)), 0, 1'b1);
    while (gpu_since_release < 4)
      @(negedge gpu_clk);
    expect_register(REG_SCRATCH, 32'h0);
    wait_initial_credits();
    u_tiles.issue_at_first_credit = 1'b0;
    start_traffic();
    gpu_cycles(600);
    stop_traffic();
    drain();
    close_open_tiles();
    drain();
    check_counters(0);
  endtask

  // cfg_clk reset alone, in mid-traffic

  task automatic cfg_reset_pulse(input int cfg_cycles);
    #1.1;
    cfg_rst_n = 1'b0;
    repeat (cfg_cycles) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] refs;
    bit ok;

    cycle_limit = 40000;
    power_up();
    wait_initial_credits();
    u_tiles.tile_length = 32;
    u_tiles.auto_mode = 1'b1;
    set_shader(SHADER_AUTO, 2, 30, 80);
    set_offer(80);
    set_ret_ready('1, 80);
    profile = PROFILE_WIDE;
    start_traffic();
    gpu_cycles(200);
    u_regs.write(REG_SCRATCH, 32'h1111_1111);
    expect_register(REG_SCRATCH, 32'h1111_1111);

    // reset with a write on its way, then an access in the first cfg_clk cycle after release
    fork
      begin
        access_result = 1'b1;
        u_regs.access(1'b1, REG_SCRATCH, 32'h2222_2222, value, ok);
        access_result = ok;
      end
      begin
        do
          @(posedge cfg_clk);
        while (!reg_req);
        cfg_reset_pulse(4);
      end
    join
    if (access_result)
      fail("a register write completed across a cfg_clk reset");
    u_regs.read(REG_SCRATCH, value);
    if (value != 32'h1111_1111 && value != 32'h2222_2222)
      fail($sformatf("SCRATCH reads %h after the cfg_clk reset, expected the old or the new value", value));

    // reset while reg_ack is high
    fork
      begin
        u_regs.access(1'b0, REG_ID, '0, value, ok);
      end
      begin
        do
          @(posedge cfg_clk);
        while (!reg_ack);
        cfg_reset_pulse(3);
      end
    join
    expect_register(REG_ID, ID_VALUE);

    // reset while idle, then a write in the first cycle
    gpu_cycles(100);
    cfg_reset_pulse(2);
    u_regs.write(REG_SCRATCH, 32'h3333_3333);
    expect_register(REG_SCRATCH, 32'h3333_3333);
    u_regs.read(REG_REFS, refs);
    if (refs > u_score.accepted || refs == 0)
      fail($sformatf("REFS reads %0d after the cfg_clk resets with %0d accepted", refs, u_score.accepted));
    gpu_cycles(300);
    stop_traffic();
    drain();
    close_open_tiles();
    drain();
    record_reads_against_reset();
    check_counters(0);
  endtask

  // A tile record read waits while a retire cascade writes the table.  A cfg_clk reset at each
  // point of that wait, and of the read after it, must end the access, and the next read must
  // find the record of the retire.
  task automatic record_reads_against_reset();
    localparam int CASCADE = 32;
    logic [31:0] refs;
    logic [31:0] launches;
    logic [31:0] parks;
    logic [63:0] record;
    longint credits;
    int ended;

    ended = 0;
    u_regs.read(REG_REFS, refs);
    u_regs.read(REG_LAUNCHES, launches);
    u_regs.read(REG_PARKS, parks);
    record = {parks[20:0], launches[20:0], refs[21:0]};
    u_tiles.auto_mode = 1'b0;
    for (int delay = 0; delay < 72; delay++) begin
      int slots[$];
      logic [15:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      bit ok;

      // every tile but the oldest closes, then the oldest starts the cascade
      for (int i = 0; i < CASCADE; i++) begin
        wait_tile_credit();
        slots.push_back(u_tiles.open_tile());
      end
      for (int i = 1; i < CASCADE; i++)
        u_tiles.request_close(slots[i], 0);
      while (u_tiles.requests.size() > 0)
        @(negedge gpu_clk);
      gpu_cycles(4);
      credits = u_tiles.credits_received;
      u_tiles.request_close(slots[0], 0);
      while (u_tiles.credits_received == credits)
        @(negedge gpu_clk);

      address = REG_TILE_BASE + 16'(8 * slots[CASCADE - 1] + 4 * (delay % 2));
      expected = delay % 2 == 1 ? record[63:32] : record[31:0];
      fork
        begin
          u_regs.access(1'b0, address, '0, value, ok);
          ended += int'(!ok);
          if (ok && value != expected)
            fail($sformatf("tile record %h reads %h before a cfg_clk reset, expected %h", address, value, expected));
        end
        begin
          while (!reg_req)
            @(negedge gpu_clk);
          gpu_cycles(delay);
          cfg_reset_pulse(2);
        end
      join
      u_regs.read(address, value);
      if (value != expected)
        fail($sformatf("tile record %h reads %h after a cfg_clk reset %0d cycles into the read, expected %h",
                       address, value, delay, expected));
    end
    $display("%s: the cfg_clk reset ended %0d of 72 tile record reads", test, ended);
    if (ended == 0 || ended == 72)
      fail($sformatf("the cfg_clk reset ended %0d of 72 tile record reads, so the sweep missed the wait", ended));
    wait_quiet(16);
  endtask

  // register port timing

  real request_rose_at;
  real ack_latency;
  bit ack_in_gpu_reset;
  longint request_issued;
  longint ack_issued;

  // close-on-issue stream of the tile scheduler
  bit stream_on;
  bit stream_watch;
  longint stream_start;
  longint stream_end;
  int stream_gap;
  longint stream_missing;
  longint stream_reads;

  initial begin
    request_rose_at = 0.0;
    ack_latency = 0.0;
    ack_in_gpu_reset = 1'b0;
    request_issued = 0;
    ack_issued = 0;
    stream_on = 1'b0;
    stream_watch = 1'b0;
    stream_start = 0;
    stream_end = 0;
    stream_gap = 0;
    stream_missing = 0;
    stream_reads = 0;
  end

  always @(posedge reg_req) begin
    request_rose_at = $realtime;
    request_issued = u_tiles.issued;
    if (stream_watch)
      stream_reads++;
  end

  always @(posedge reg_ack) begin
    ack_latency = $realtime - request_rose_at;
    ack_issued = u_tiles.issued;
    ack_in_gpu_reset = !gpu_rst_n;
  end

  always @(negedge gpu_clk)
    if (stream_on && gpu_rst_n) begin
      stream_watch = u_tiles.issued >= stream_start + 16 && u_tiles.issued < stream_end;
      if (u_tiles.credits > 0 && u_tiles.issued < stream_end)
        u_tiles.request_close(u_tiles.open_tile(), 0);
    end

  // with a close in every cycle, a tile retires and a credit comes back in every cycle but
  // the one that each tile record read takes
  always @(posedge gpu_clk)
    if (stream_watch) begin
      if (ts_tile_credit) begin
        stream_gap = 0;
      end else begin
        stream_gap++;
        stream_missing++;
        if (stream_gap == 2)
          fail("no tile credit for two cycles in a row while every issued tile closes at once");
      end
    end

  // tile record reads against a retire cascade
  // A record read waits at most one cycle behind the cascade, so it may take up to three cfg_clk
  // periods longer than with the table idle: up to one for the phase of each crossing and one for
  // the wait.  A tile of the stream has retired at the latest RETIRE_LAG cycles after its issue.

  localparam int RETIRE_LAG = 24;

  task automatic record_read_in_stream(input int slot, input int word, input logic [31:0] earlier,
                                       input logic [31:0] rewritten, input real quiet_latency);
    logic [15:0] address;
    logic [31:0] value;
    longint reissue;
    real bound;
    bit was_earlier;
    bit was_rewritten;

    address = REG_TILE_BASE + 16'(8 * slot + 4 * word);
    bound = quiet_latency + 3.0 * CFG_PERIOD;
    u_regs.read(address, value);
    $display("%s: tile record %h reads %h after %0.3f ns, tiles %0d to %0d issued meanwhile", test, address,
             value, ack_latency, request_issued, ack_issued);
    if (ack_latency > bound)
      fail($sformatf("tile record %h: reg_ack %0.3f ns after reg_req with a tile retiring in every cycle, more than %0.3f ns (%0.3f ns with the table idle)",
                     address, ack_latency, bound, quiet_latency));

    // every retire in the stream writes the same totals
    reissue = ack_issued - 1 - (ack_issued - 1 - longint'(slot)) % TILES;
    was_earlier = value == earlier && !(reissue >= stream_start && reissue + RETIRE_LAG <= request_issued);
    was_rewritten = value == rewritten && reissue >= stream_start;
    if (reissue < stream_start && value != earlier)
      fail($sformatf("tile record %h reads %h in the stream, expected %h from before it", address, value, earlier));
    else if (!was_earlier && !was_rewritten)
      fail($sformatf("tile record %h reads %h in the stream, expected %h%s", address, value, rewritten,
                     reissue + RETIRE_LAG <= request_issued ? "" : $sformatf(" or %h", earlier)));
  endtask

  task automatic test_record_read();
    localparam int FIRST_SLOT = 68;
    localparam int SECOND_SLOT = 110;
    logic [31:0] refs;
    logic [31:0] launches;
    logic [31:0] parks;
    logic [63:0] totals;
    logic [31:0] first_word;
    logic [31:0] second_word;
    real quiet_latency;
    longint base;

    cycle_limit = 20000;
    power_up();
    wait_initial_credits();
    set_shader(SHADER_AUTO, 2, 10, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    u_tiles.auto_mode = 1'b0;

    // every slot retires once, after two more references to a new vertex
    for (int s = 0; s < TILES; s++)
      if (u_tiles.open_tile() != s)
        fail($sformatf("tile %0d opened out of order", s));
    base = cycle + 2;
    for (int s = 0; s < TILES; s++) begin
      for (int i = 0; i < 2; i++) begin
        u_tiles.note_offer(s);
        push_ref(s % PORTS, ref_word(hot_key(s % BANKS, s / BANKS), TILE_BITS'(s), next_rtag(s % PORTS)),
                 base + 4 * s);
      end
      u_tiles.request_close(s, 0);
    end
    drain();

    // totals and two records with the table idle
    u_regs.read(REG_REFS, refs);
    u_regs.read(REG_LAUNCHES, launches);
    u_regs.read(REG_PARKS, parks);
    totals = {parks[20:0], launches[20:0], refs[21:0]};
    u_regs.read(REG_TILE_BASE + 16'(8 * FIRST_SLOT), first_word);
    quiet_latency = ack_latency;
    u_regs.read(REG_TILE_BASE + 16'(8 * SECOND_SLOT + 4), second_word);
    if (ack_latency > quiet_latency)
      quiet_latency = ack_latency;
    $display("%s: totals %h, record %0d low %h, record %0d high %h, idle read %0.3f ns", test, totals, FIRST_SLOT,
             first_word, SECOND_SLOT, second_word, quiet_latency);
    if (first_word[21:0] < 22'(2 * (FIRST_SLOT + 1)) || first_word[21:0] > refs[21:0])
      fail($sformatf("record %0d holds REFS %0d, expected %0d to %0d", FIRST_SLOT, first_word[21:0],
                     2 * (FIRST_SLOT + 1), refs[21:0]));
    if (first_word == totals[31:0] || second_word == totals[63:32])
      fail("the records read before the stream equal the totals, so the reads in it cannot tell them apart");

    // the stream, with reads of two slots that retire later and of one that retired lately
    stream_start = u_tiles.issued;
    stream_end = stream_start + 320;
    stream_missing = 0;
    stream_reads = 0;
    stream_gap = 0;
    stream_on = 1'b1;
    while (u_tiles.issued < stream_start + 20)
      @(negedge gpu_clk);
    record_read_in_stream(FIRST_SLOT, 0, first_word, totals[31:0], quiet_latency);
    record_read_in_stream(SECOND_SLOT, 1, second_word, totals[63:32], quiet_latency);
    record_read_in_stream(int'((u_tiles.issued - 40) % TILES), 0, totals[31:0], totals[31:0], quiet_latency);
    record_read_in_stream(int'((u_tiles.issued - 40) % TILES), 1, totals[63:32], totals[63:32], quiet_latency);
    if (u_tiles.issued >= stream_end)
      fail("the stream of closes ended before the last record read");
    while (u_tiles.issued < stream_end)
      @(negedge gpu_clk);
    stream_on = 1'b0;
    stream_watch = 1'b0;
    wait_quiet(16);
    $display("%s: %0d tiles retired in the stream, %0d cycles without a tile credit for %0d record reads", test,
             stream_end - stream_start, stream_missing, stream_reads);
    if (stream_missing > stream_reads)
      fail($sformatf("%0d cycles without a tile credit in the stream, more than the %0d tile record reads",
                     stream_missing, stream_reads));
    retire_against_record_read();
    check_counters(0);
  endtask

  // one retire against a read of its own record
  // The only closable tile closes at a sweep of cycles around the read's turn at the tile table.
  // No read can have waited behind an earlier retire, so the credit is due after the fourth edge
  // after the one that takes the close, and the read returns the record that the retire writes
  // up to some offset and the one before it from there on.  reg_req rises 0.3 ns after the fourth
  // rising edge after the falling edge that the offset counts from.  The close leaves the tile
  // scheduler model on the edge that counts due and is taken on the next, so the credit is seen
  // on the edge that counts due + CREDIT_EDGE.

  localparam int SWEEP = 16;
  localparam int CREDIT_EDGE = 6;

  task automatic retire_against_record_read();
    logic [15:0] address;
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] refs;
    logic [31:0] launches;
    longint credits;
    longint due;
    longint start;
    int slot;
    int first_earlier;
    string outcomes;

    first_earlier = -1;
    outcomes = "";
    for (int offset = 0; offset < SWEEP; offset++) begin
      wait_tile_credit();
      slot = u_tiles.open_tile();
      address = REG_TILE_BASE + 16'(8 * slot);
      u_tiles.note_offer(slot);
      push_ref(0, ref_word(hot_key(0, offset % HOT), TILE_BITS'(slot), next_rtag(0)), 0);
      drain();
      u_regs.read(address, earlier);
      u_regs.read(REG_REFS, refs);
      u_regs.read(REG_LAUNCHES, launches);
      written = {launches[9:0], refs[21:0]};
      credits = u_tiles.credits_received;

      wait_gpu_phase();
      fork
        u_regs.read(address, value);
        begin
          @(negedge gpu_clk);
          due = cycle + offset;
          u_tiles.request_close(slot, due);
        end
      join
      start = cycle;
      while (u_tiles.credits_received == credits && cycle - start < 100)
        @(negedge gpu_clk);

      // credit edge
      if (u_tiles.credits_received != credits + 1)
        fail($sformatf("close of tile %0d at offset %0d: %0d tile credits, expected one", slot, offset,
                       u_tiles.credits_received - credits));
      else if (u_tiles.credit_cycles[$] != due + CREDIT_EDGE)
        fail($sformatf("close of tile %0d at offset %0d: tile credit high after edge %0d after the edge that takes the close, expected edge %0d with no record read waiting",
                       slot, offset, u_tiles.credit_cycles[$] - due - 2, CREDIT_EDGE - 2));

      // record before or after the retire, switching once along the sweep
      if (value == written) begin
        outcomes = {outcomes, " new"};
        if (first_earlier >= 0)
          fail($sformatf("tile record %h reads the retire's record with the close at offset %0d, but the one before it at offset %0d",
                         address, offset, first_earlier));
      end else if (value == earlier) begin
        outcomes = {outcomes, " old"};
        if (first_earlier < 0)
          first_earlier = offset;
      end else begin
        outcomes = {outcomes, " bad"};
        fail($sformatf("tile record %h reads %h against its retire at offset %0d, expected %h from the retire or %h from before it",
                       address, value, offset, written, earlier));
      end
    end
    $display("%s: record read against its own retire, closes at offsets 0 to %0d:%s", test, SWEEP - 1, outcomes);
    if (first_earlier <= 0)
      fail("the sweep of closes did not cross the record read");
  endtask

  // register access against a gpu_clk reset
  // gpu_rst_n falls at a sweep of offsets after reg_req rises.  Every access of the sweep starts
  // with reg_req rising 0.3 ns after a gpu_clk edge, give or take 150 ps, so that an offset meets
  // the gpu_clk edges at nearly the same places in every access.  This phase keeps the offsets at
  // least 90 ps clear of the gpu_clk edge that decides whether the access goes before the reset.

  localparam real PHASE = 0.3;
  localparam real PHASE_SPREAD = 0.15;
  localparam real OFFSET_STEP = 0.5;
  localparam int BEFORE = 1;
  localparam int AFTER = 2;
  localparam int UNDECIDED = 3;

  real gpu_edge_at;
  initial gpu_edge_at = 0.0;

  always @(posedge gpu_clk)
    gpu_edge_at = $realtime;

  // Four cfg_clk periods are 8 ps longer than 17 gpu_clk periods, so the four edges that follow
  // fall a quarter period apart in gpu_clk phase and one of them is within the spread.
  task automatic wait_gpu_phase();
    real lag;
    for (int i = 0; i < 16; i++) begin
      @(posedge cfg_clk);
      lag = $realtime + CFG_PERIOD - gpu_edge_at;
      lag -= gpu_period * $floor(lag / gpu_period + 0.5);
      if (lag >= PHASE - PHASE_SPREAD && lag <= PHASE + PHASE_SPREAD)
        return;
    end
    fail($sformatf("no cfg_clk edge %0.3f ns after a gpu_clk edge in 16 cycles", PHASE));
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      BEFORE: return "before";
      AFTER: return "after";
      default: return "neither";
    endcase
  endfunction

  // BEFORE when the gpu_clk side carried the access out before the reset, AFTER when it did so after
  task automatic access_against_reset(input bit write, input real offset, input real length, output int outcome);
    logic [31:0] value;
    logic [31:0] value_before;
    logic [31:0] value_after;
    bit ok;
    bit ack_in_reset;
    string kind;
    string name;
    string reading;

    kind = write ? "write" : "read";
    name = $sformatf("%s of SCRATCH against a %0.1f ns gpu_clk reset %0.1f ns after reg_req", kind, length, offset);
    outcome = UNDECIDED;
    if (!write)
      u_regs.write(REG_SCRATCH, 32'h1111_1111);
    wait_gpu_phase();
    fork
      u_regs.access(write, REG_SCRATCH, 32'h5A5A_5A5A, value, ok);
      begin
        @(posedge reg_req);
        #(offset);
        gpu_rst_n = 1'b0;
        #(length);
        gpu_rst_n = 1'b1;
      end
    join
    ack_in_reset = ack_in_gpu_reset;
    if (!ok) begin
      fail($sformatf("the %s did not complete", name));
      return;
    end

    // a write carried out before the reset is cleared by it
    value_before = write ? 32'h0 : 32'h1111_1111;
    value_after = write ? 32'h5A5A_5A5A : 32'h0;
    if (write)
      u_regs.read(REG_SCRATCH, value);
    if (value == value_before)
      outcome = BEFORE;
    else if (value == value_after)
      outcome = AFTER;
    else begin
      reading = write ? "SCRATCH reads" : "the read returned";
      fail($sformatf("%s %h after the %s, expected %h or %h", reading, value, name, value_before, value_after));
    end
    if (ack_in_reset && outcome != BEFORE)
      fail($sformatf("reg_ack rose while gpu_rst_n was low in the %s, which was not carried out before the reset",
                     name));
  endtask

  task automatic test_reg_reset();
    real lengths[4] = '{3.5, 4.5, 10.0, 30.0};
    logic [31:0] value;
    int outcome;
    int common;
    int offsets;
    int first_before;
    bit differs;
    bit seen_after;
    bit seen_before;
    real window;
    real offset;
    string outcomes;

    cycle_limit = 60000;
    power_up();
    wait_initial_credits();

    // reg_ack's delay without a reset bounds the sweep
    wait_gpu_phase();
    u_regs.read(REG_SCRATCH, value);
    window = ack_latency + 2.0;
    offsets = int'($floor(window / OFFSET_STEP)) + 1;
    $display("%s: reg_ack %0.3f ns after reg_req without a reset, gpu_rst_n falls from 0 to %0.1f ns after it", test,
             ack_latency, OFFSET_STEP * (offsets - 1));

    // every length and both kinds of access at each offset
    first_before = -1;
    seen_after = 1'b0;
    seen_before = 1'b0;
    for (int i = 0; i < offsets; i++) begin
      offset = OFFSET_STEP * i;
      common = 0;
      differs = 1'b0;
      outcomes = "";
      foreach (lengths[l])
        for (int write = 0; write < 2; write++) begin
          access_against_reset(write[0], offset, lengths[l], outcome);
          if (write)
            outcomes = {outcomes, ", write ", outcome_name(outcome)};
          else if (l == 0)
            outcomes = $sformatf("%0.1f ns: read %s", lengths[l], outcome_name(outcome));
          else
            outcomes = {outcomes, $sformatf("; %0.1f ns: read %s", lengths[l], outcome_name(outcome))};
          if (common == 0)
            common = outcome;
          else if (common != outcome)
            differs = 1'b1;
        end
      $display("%s: gpu_rst_n falls %0.1f ns after reg_req, reset of %s", test, offset, outcomes);
      if (differs)
        fail($sformatf("gpu_rst_n falls %0.1f ns after reg_req, and the length of the reset or the kind of access decides whether the access goes before it (%s)",
                       offset, outcomes));
      if (differs || common == UNDECIDED)
        continue;
      if (common == BEFORE) begin
        seen_before = 1'b1;
        if (first_before < 0)
          first_before = i;
      end else begin
        seen_after = 1'b1;
      end
      if (common == AFTER && seen_before)
        fail($sformatf("an access goes after a reset that falls %0.1f ns after reg_req, but before one that falls %0.1f ns after it",
                       offset, OFFSET_STEP * first_before));
    end
    if (!seen_after || !seen_before)
      fail($sformatf("at no offset did every access go %s the reset, so the sweep missed the window",
                     outcome_name(seen_after ? BEFORE : AFTER)));
    else
      $display("%s: accesses go before a reset that falls from %0.1f ns after reg_req on", test,
               OFFSET_STEP * first_before);

    wait_initial_credits();
    check_counters(0);
  endtask

  // directed scripts from the reference model (tb/vectors, written by model/vas_ref_vectors.py)

  logic [127:0] script [SCRIPT_WORDS];
  longint mark_credits;

  task automatic run_script(input string path, input longint limit = 30000);
    longint base;
    int pc;
    cycle_limit = limit;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(path, script);
    power_up();
    wait_initial_credits();
    set_shader(SHADER_AUTO, 2, 12, 100);
    set_offer(100);
    set_ret_ready('1, 100);
    base = cycle + 2;
    mark_credits = 0;
    for (pc = 0; pc < SCRIPT_WORDS; pc++) begin
      logic [127:0] w;
      logic [7:0] op;
      logic [1:0] port;
      longint delay;
      logic [KEY_BITS-1:0] key;
      logic [15:0] address;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] value;
      string text;
      w = script[pc];
      op = w[127:120];
      port = w[119:118];
      delay = longint'(w[117:110]);
      key = w[109:82];
      address = w[111:96];
      c = w[95:64];
      a = w[63:32];
      b = w[31:0];
      if (total_errors() > 0 && !verbose)
        break;
      case (op)
        8'h00: break;
        8'h01: begin
          u_tiles.note_offer(int'(w[81:75]));
          push_ref(int'(port), ref_word(key, w[81:75], w[74:46]), base + delay);
        end
        8'h02: begin
          if (!b[0])
            wait_offers();
          base = cycle + 2;
        end
        8'h03: gpu_cycles(longint'(b));
        8'h04: wait_quiet(longint'(b));
        8'h05: drain();
        8'h06: set_shader(int'(b[7:0]), int'(a[15:0]), int'(a[31:16]), int'(c));
        8'h07: begin
          if (!u_shader.release_key(key, base + delay))
            fail($sformatf("script word %0d: the shader model holds no launch of key %h", pc, key));
        end
        8'h09: begin
          if (u_shader.held_count() != int'(b))
            fail($sformatf("script word %0d: %0d launches outstanding, expected %0d", pc, u_shader.held_count(), b));
        end
        8'h0A: begin
          u_shader.mark();
          mark_credits = u_tiles.credits_received;
        end
        8'h0B: begin
          if (u_shader.launches - u_shader.mark_launches != longint'(b))
            fail($sformatf("script word %0d: %0d launches since the mark, expected %0d", pc,
                           u_shader.launches - u_shader.mark_launches, b));
        end
        8'h0C: u_shader.send_stray(b[5:0], base + delay);
        8'h0D: begin
          int slot;
          wait_tile_credit();
          slot = u_tiles.open_tile();
          if (slot != int'(b))
            fail($sformatf("script word %0d: opened tile %0d, the script expects %0d", pc, slot, b));
        end
        8'h0E: u_tiles.request_close(int'(b[6:0]), base + delay);
        8'h0F: begin
          u_regs.read(address, value);
          if (verbose)
            $display("%s: cycle %0d register %h reads %h", test, cycle, address, value);
          if ((value & c) < a || (value & c) > b)
            fail($sformatf("script word %0d: register %h reads %h, expected %h to %h under mask %h", pc,
                           address, value, a, b, c));
        end
        8'h10: u_regs.write(address, b);
        8'h11: set_ret_ready(c[3:0], int'(b));
        8'h12: begin
          if (!u_score.in_order(int'(port), a[RTAG_BITS-1:0], b[RTAG_BITS-1:0], text))
            fail($sformatf("script word %0d: port %0d returns out of park order: %s", pc, port, text));
        end
        8'h13: begin
          longint count;
          count = u_tiles.credits_received - mark_credits;
          if (count != longint'(b))
            fail($sformatf("script word %0d: %0d tile credits since the mark, expected %0d", pc, count, b));
          else if (a[0] && b > 1 && u_tiles.credit_span(int'(b)) != longint'(b))
            fail($sformatf("script word %0d: %0d tile credits took %0d cycles, expected one per cycle", pc, b,
                           u_tiles.credit_span(int'(b))));
        end
        8'h14: begin
          if (u_shader.credits != int'(b))
            fail($sformatf("script word %0d: the shader model holds %0d credits, expected %0d", pc,
                           u_shader.credits, b));
        end
        8'h15: $display("%s: step %0d at cycle %0d", test, b, cycle);
        8'h16: begin
          if (verbose)
            $display("%s: key %h (bank %0d set %0d tag %0d) launched %0d times since the mark, expected %0d", test, key,
                     bank_of(key), set_of(key), tag_of(key), u_shader.key_count(key), b);
          if (u_shader.key_count(key) != int'(b))
            fail($sformatf("script word %0d: key %h launched %0d times since the mark, expected %0d", pc, key,
                           u_shader.key_count(key), b));
        end
        8'h17: begin
          if (u_score.outstanding() != int'(b))
            fail($sformatf("script word %0d: %0d references outstanding, expected %0d", pc,
                           u_score.outstanding(), b));
        end
        8'h18: begin
          for (int p = 0; p < PORTS; p++)
            if (b[p] && fe_pending(p) == 0)
              fail($sformatf("script word %0d: port %0d is not held off", pc, p));
        end
        8'h19: begin
          longint first;
          wait_offers();
          first = -1;
          for (int p = 0; p < PORTS; p++)
            if (b[p]) begin
              if (first < 0)
                first = fe_last_accept(p);
              else if (fe_last_accept(p) != first)
                fail($sformatf("script word %0d: references offered together were accepted in different cycles (port %0d at %0d, %0d)",
                               pc, p, fe_last_accept(p), first));
            end
        end
        8'h1A: begin
          u_regs.read(address, value);
          if (value != a && value != b)
            fail($sformatf("script word %0d: register %h reads %h, expected %h or %h", pc, address, value, a, b));
        end
        8'h1B: begin
          // one return with all banks idle: its credit must be usable for the ninth send
          longint sent;
          sent = u_shader.strays_sent;
          u_shader.send_stray(6'h3F, cycle);
          while (u_shader.strays_sent == sent)
            @(negedge gpu_clk);
          sent = u_shader.last_send_cycle;
          wait_quiet(20);
          $display("%s: attribute credit loop %0d cycles", test, u_shader.last_credit_cycle - sent);
          if (u_shader.last_credit_cycle - sent > longint'(b))
            fail($sformatf("script word %0d: attribute credit loop of %0d cycles, longer than the %0d credits cover",
                           pc, u_shader.last_credit_cycle - sent, b));
        end
        8'h1C: begin
          longint first_send;
          longint sent;
          sent = u_shader.strays_sent;
          for (int i = 0; i < int'(b); i++)
            u_shader.send_stray(SC_TAG_BITS'({i[1:0], 4'hF}), cycle);
          while (u_shader.strays_sent == sent)
            @(negedge gpu_clk);
          first_send = u_shader.last_send_cycle;
          wait_quiet(20);
          $display("%s: %0d stray returns in %0d cycles", test, b, u_shader.last_send_cycle - first_send + 1);
        end
        8'h1D: $display("%s: shader model holds %0d attribute credits and %0d launches, %0d references outstanding",
                        test, u_shader.credits, u_shader.held_count(), u_score.outstanding());
        8'h1E: $display("%s: port %0d rtag %h returned %0d cycles after the base", test, port, b,
                        u_score.returned_at(int'(port), b[RTAG_BITS-1:0]) - base);
        8'h1F: begin
          longint at;
          at = u_score.returned_at(int'(port), a[RTAG_BITS-1:0]);
          if (at < 0 || at - base > longint'(b))
            fail($sformatf("script word %0d: port %0d rtag %h returned %0d cycles after the base, expected at most %0d",
                           pc, port, a, at < 0 ? -1 : at - base, b));
        end
        8'h20: set_ret_pulse(c[3:0], int'(b), int'(a));
        8'h21: begin
          int count;
          count = u_score.overtaken(int'(port), a[RTAG_BITS-1:0], c[RTAG_BITS-1:0]);
          $display("%s: port %0d rtag %h returned %0d cycles after the base, behind %0d later references", test,
                   port, a, u_score.returned_at(int'(port), a[RTAG_BITS-1:0]) - base, count);
          if (count < 0)
            fail($sformatf("script word %0d: port %0d rtag %h has not returned", pc, port, a));
          else if (count > int'(b))
            fail($sformatf("script word %0d: port %0d rtag %h returned behind %0d later references, expected at most %0d",
                           pc, port, a, count, b));
        end
        default: fail($sformatf("script word %0d: unknown operation %h", pc, op));
      endcase
    end
    if (pc >= SCRIPT_WORDS)
      fail("script has no end");
  endtask

  // attribute function and hash against the reference model's samples

  task automatic check_samples();
    logic [383:0] samples [64];
    for (int i = 0; i < 64; i++)
      samples[i] = '0;
    $readmemh("tb/vectors/attr_samples.hex", samples);
    for (int i = 0; i < 64; i++) begin
      logic [KEY_BITS-1:0] key;
      key = samples[i][383-4 -: KEY_BITS];
      if (samples[i][351:320] != 32'(bank_of(key)) || samples[i][319:288] != 32'(set_of(key)) ||
          samples[i][287:256] != 32'(tag_of(key)) || samples[i][255:0] != attributes(key) ||
          join_key(bank_of(key), set_of(key), tag_of(key)) != key)
        fail($sformatf("sample %0d (key %h) disagrees with the reference model", i, key));
    end
  endtask

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    $display("test %s, seed %0d, gpu_clk period %0.3f ns", test, seed, gpu_period);
    check_samples();
    case (test)
      "workload": test_workload();
      "random": test_random();
      "parks": test_parks();
      "gpu_reset": test_gpu_reset();
      "cfg_reset": test_cfg_reset();
      // concurrent events, review R2, R4, R7, R8, R9, R12 and rows 13, 14, 15 and 18, and the
      // return-path cases of the bank models
      "hazards": run_script("tb/vectors/hazards.hex");
      // review R5 and the queue depths of R11: every queue and table full at once
      "full": run_script("tb/vectors/full.hex");
      "regs": run_script("tb/vectors/regs.hex");
      // every pending entry and every slot of every bank
      "sets": run_script("tb/vectors/sets.hex", 60000);
      "ways": test_ways();
      "counts": test_counts();
      "strays": test_strays();
      "records": test_records();
      "credits": test_credits();
      "reissue": test_reissue();
      "record_read": test_record_read();
      "reg_reset": test_reg_reset();
      "script": begin
        string path;
        path = "";
        void'($value$plusargs("script=%s", path));
        run_script(path);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
