module vas_bank_slots
  import vas_pkg::*;
#(
  parameter int         WAY_BITS = 2,
  parameter int         COUNT_BITS = 9,
  parameter logic [1:0] FREE_STATE = 2'd0
) (
  input  logic                             clk,
  input  logic                             reset_n,

  // cycle 3 read of one set
  input  logic [SET_BITS-1:0]              read_set,
  output logic [WAYS-1:0][1:0]             read_state,
  output logic [WAYS-1:0][COUNT_BITS-1:0]  read_count,
  output logic [WAYS-1:0]                  read_retired,
  output logic [WAYS-1:0][SEQ_BITS-1:0]    read_stamp,

  // check stage update of the previous cycle
  input  logic                             update_state,
  input  logic                             update_count,
  input  logic                             update_stamp,
  input  logic [SET_BITS-1:0]              update_set,
  input  logic [WAY_BITS-1:0]              update_way,
  input  logic [1:0]                       new_state,
  input  logic [COUNT_BITS-1:0]            new_count,
  input  logic [SEQ_BITS-1:0]              new_stamp,
  input  logic                             new_retired,

  // oldest list walk, whose own count is current while the table's copy
  // lags each woken quad by one cycle
  input  logic                             walk_valid,
  input  logic [SLOT_BITS-1:0]             walk_slot,
  input  logic [COUNT_BITS-1:0]            walk_count,
  input  logic                             wake_now,
  input  logic                             wake_update,
  input  logic [SLOT_BITS-1:0]             wake_slot,
  input  logic [COUNT_BITS-1:0]            wake_count,

  // retire broadcast
  input  logic                             retire_valid,
  input  logic [SEQ_BITS-1:0]              retire_seq
);

  // packed, so that the table is never taken for a memory
  logic [SLOTS-1:0][1:0]            state;
  logic [SLOTS-1:0][COUNT_BITS-1:0] count;
  logic [SLOTS-1:0][SEQ_BITS-1:0]   stamp;
  logic [SLOTS-1:0]                 retired;
  logic [SETS-1:0]       update_set_select;
  logic [WAYS-1:0]       update_way_select;
  logic [SLOTS-1:0]      update_select;
  logic [SLOTS-1:0]      wake_select;
  logic [SLOTS-1:0]      retire_match;
  logic [SLOTS-1:0]      retired_next;
  logic                  update_retired;

  // Read copies padded to every index that a set register can hold. The
  // padding reads as zero, so the read has a value for every set even when
  // SETS is not a power of two, and equivalence needs no set invariant.
  localparam int READ_SLOTS = 1 << SLOT_BITS;

  logic [READ_SLOTS-1:0][1:0]            read_state_table;
  logic [READ_SLOTS-1:0][COUNT_BITS-1:0] read_count_table;
  logic [READ_SLOTS-1:0][SEQ_BITS-1:0]   read_stamp_table;
  logic [READ_SLOTS-1:0]                 read_retired_table;

  assign read_state_table = (READ_SLOTS * 2)'(state);
  assign read_count_table = (READ_SLOTS * COUNT_BITS)'(count);
  assign read_stamp_table = (READ_SLOTS * SEQ_BITS)'(stamp);
  assign read_retired_table = READ_SLOTS'(retired_next);

  // decoded once, then shared by every slot
  assign update_set_select = SETS'(1) << update_set;
  assign update_way_select = WAYS'(1) << update_way;
  assign wake_select = {SLOTS{wake_update}} & (SLOTS'(1) << wake_slot);

  // a retire in this cycle also counts against the stamp being written
  assign update_retired = new_retired | (retire_valid & (new_stamp == retire_seq));

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign update_select[slot] = update_set_select[slot / WAYS] & update_way_select[slot % WAYS];
    assign retire_match[slot] = retire_valid & (stamp[slot] == retire_seq);
    assign retired_next[slot] = retired[slot] | retire_match[slot];
  end

  // the read returns each slot as it will be at the end of this cycle
  for (genvar way = 0; way < WAYS; way++) begin : g_read
    logic [SLOT_BITS-1:0] index;
    logic                 updated;

    assign index = {read_set, WAY_BITS'(way)};
    assign updated = (update_set == read_set) & (update_way == WAY_BITS'(way));
    assign read_state[way] = (update_state & updated) ? new_state : read_state_table[index];
    always_comb begin
      if (update_count & updated) begin
        read_count[way] = new_count;
      end else if (walk_valid && walk_slot == index) begin
        read_count[way] = walk_count - COUNT_BITS'(wake_now);
      end else if (wake_update && wake_slot == index) begin
        read_count[way] = wake_count;
      end else begin
        read_count[way] = read_count_table[index];
      end
    end
    assign read_retired[way] = (update_stamp & updated) ? update_retired : read_retired_table[index];
    assign read_stamp[way] = (update_stamp & updated) ? new_stamp : read_stamp_table[index];
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset_n) begin
        state[slot] <= FREE_STATE;
      end else if (update_state && update_select[slot]) begin
        state[slot] <= new_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (update_count && update_select[slot]) begin
        count[slot] <= new_count;
      end else if (wake_select[slot]) begin
        count[slot] <= wake_count;
      end
      if (update_stamp && update_select[slot]) begin
        stamp[slot] <= new_stamp;
        retired[slot] <= update_retired;
      end else if (retire_match[slot]) begin
        retired[slot] <= 1'b1;
      end
    end
  end

endmodule
