module vas_tb_tiles
  import vas_pkg::*;
  import vas_tb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  longint                         cycle,

  output logic                           close_valid,
  output logic [TILE_BITS-1:0]           close_tile,
  input  logic                           tile_credit,

  input  logic [PORTS-1:0]               ref_fire,
  input  logic [PORTS-1:0][TILE_BITS-1:0] ref_tile
);

  typedef struct {
    int slot;
    longint due;
  } close_t;

  int credits;
  longint credits_received;
  longint issued;
  longint retirable;
  longint closes;
  int unaccepted[TILES];
  bit is_open[TILES];
  bit is_closed[TILES];
  int order[$];
  close_t requests[$];
  longint credit_cycles[$];
  int current;
  int errors;

  // random mode
  bit auto_mode;
  int tile_length;
  longint current_since;

  // first cycle after reset, or after the next credit
  bit issue_at_first_credit;
  bit close_at_first_credit;
  bit issue_at_next_credit;

  initial begin
    close_valid = 1'b0;
    close_tile = '0;
    auto_mode = 1'b0;
    tile_length = 48;
    issue_at_first_credit = 1'b0;
    close_at_first_credit = 1'b0;
    issue_at_next_credit = 1'b0;
    errors = 0;
    clear();
  end

  function automatic void clear();
    credits = 0;
    credits_received = 0;
    issued = 0;
    retirable = 0;
    closes = 0;
    for (int s = 0; s < TILES; s++) begin
      unaccepted[s] = 0;
      is_open[s] = 1'b0;
      is_closed[s] = 1'b0;
    end
    order.delete();
    requests.delete();
    credit_cycles.delete();
    current = -1;
    current_since = 0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: tile scheduler model at cycle %0d: %s", cycle, text);
  endfunction

  // slots are issued in order, modulo 128, one per credit
  function automatic int open_tile();
    int slot;
    if (credits == 0)
      return -1;
    credits--;
    slot = int'(issued % TILES);
    issued++;
    if (is_open[slot])
      fail($sformatf("tile slot %0d issued again while still open", slot));
    is_open[slot] = 1'b1;
    order.push_back(slot);
    current = slot;
    current_since = cycle;
    return slot;
  endfunction

  function automatic void request_close(input int slot, input longint due);
    close_t item;
    item.slot = slot;
    item.due = due;
    requests.push_back(item);
  endfunction

  function automatic void note_offer(input int slot);
    if (!is_open[slot])
      fail($sformatf("bench offered a reference in tile %0d, which is not open", slot));
    unaccepted[slot]++;
  endfunction

  // cycles spanned by the last count credits
  function automatic longint credit_span(input int count);
    int last;
    last = credit_cycles.size() - 1;
    if (count > credit_cycles.size())
      return -1;
    return credit_cycles[last] - credit_cycles[last - count + 1] + 1;
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    for (int s = 0; s < TILES; s++)
      count += int'(is_open[s]);
    return count;
  endfunction

  function automatic void mark_closed(input int slot);
    is_open[slot] = 1'b0;
    is_closed[slot] = 1'b1;
    closes++;
    if (slot == current)
      current = -1;
    while (order.size() > 0 && is_closed[order[0]]) begin
      is_closed[order[0]] = 1'b0;
      void'(order.pop_front());
      retirable++;
    end
  endfunction

  function automatic int closable();
    int choices[$];
    for (int s = 0; s < TILES; s++)
      if (is_open[s] && s != current && unaccepted[s] == 0)
        choices.push_back(s);
    foreach (requests[i])
      for (int c = 0; c < choices.size(); c++)
        if (choices[c] == requests[i].slot) begin
          choices.delete(c);
          break;
        end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      clear();
    end else begin
      bit closing;
      closing = 1'b0;
      close_valid <= 1'b0;

      for (int p = 0; p < PORTS; p++)
        if (ref_fire[p]) begin
          if (unaccepted[ref_tile[p]] == 0)
            fail($sformatf("a reference in tile %0d was accepted that the bench did not offer", ref_tile[p]));
          else
            unaccepted[ref_tile[p]]--;
        end

      // every credit must be covered by the initial 128 or by a tile that could retire
      if (tile_credit) begin
        credits++;
        credits_received++;
        credit_cycles.push_back(cycle);
        if (credits_received > TILES + retirable)
          fail($sformatf("tile credit %0d arrived with only %0d tiles closed in order", credits_received,
                         retirable));
        if (credits_received == 1 && (issue_at_first_credit || close_at_first_credit)) begin
          int slot;
          slot = open_tile();
          if (close_at_first_credit) begin
            close_valid <= 1'b1;
            close_tile <= TILE_BITS'(slot);
            mark_closed(slot);
            closing = 1'b1;
          end
        end else if (issue_at_next_credit) begin
          void'(open_tile());
          issue_at_next_credit = 1'b0;
        end
      end

      // scripted closes, after every reference of the tile was accepted
      if (!closing && requests.size() > 0 && requests[0].due <= cycle && unaccepted[requests[0].slot] == 0) begin
        if (!is_open[requests[0].slot])
          fail($sformatf("bench asked to close tile %0d, which is not open", requests[0].slot));
        close_valid <= 1'b1;
        close_tile <= TILE_BITS'(requests[0].slot);
        mark_closed(requests[0].slot);
        void'(requests.pop_front());
        closing = 1'b1;
      end

      // random mode: a new tile now and then, and closes in any order
      if (auto_mode) begin
        if ((current < 0 || cycle - current_since >= tile_length) && credits > 0)
          void'(open_tile());
        if (!closing && $urandom_range(3, 0) != 0) begin
          int slot;
          slot = closable();
          if (slot >= 0) begin
            close_valid <= 1'b1;
            close_tile <= TILE_BITS'(slot);
            mark_closed(slot);
          end
        end
      end
    end
  end

endmodule
