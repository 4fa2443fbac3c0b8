module vas_bank_entries
  import vas_pkg::*;
#(
  parameter int WAY_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // cycle 3 compare
  input  logic [TAG_BITS-1:0]   match_tag,
  input  logic [SET_BITS-1:0]   match_set,
  input  logic [1:0]            match_bank,
  output logic [ENTRIES-1:0]    match,
  output logic                  match_has_slot,
  output logic [WAY_BITS-1:0]   match_way,

  // attribute write lookup
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [TAG_BITS-1:0]   lookup_tag,
  output logic                  lookup_has_slot,
  output logic [WAY_BITS-1:0]   lookup_way,
  output logic [SET_BITS-1:0]   lookup_set,

  // check stage view
  output logic [ENTRIES-1:0]    active,
  output logic [ENTRY_BITS-1:0] lowest_free,

  // updates
  input  logic                  activate,
  input  logic [ENTRY_BITS-1:0] activate_entry,
  input  logic [TAG_BITS-1:0]   activate_tag,
  input  logic [1:0]            activate_bank,
  input  logic                  activate_has_slot,
  input  logic [WAY_BITS-1:0]   activate_way,
  input  logic [SET_BITS-1:0]   activate_set,
  input  logic                  drain,
  input  logic [ENTRY_BITS-1:0] drain_entry,
  input  logic                  vacate,
  input  logic [ENTRY_BITS-1:0] vacate_entry
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  logic [ENTRIES-1:0][1:0]          state;
  logic [ENTRIES-1:0][TAG_BITS-1:0] tag;
  logic [ENTRIES-1:0][1:0]          bank;
  logic [ENTRIES-1:0]               has_slot;
  logic [ENTRIES-1:0][WAY_BITS-1:0] way;
  logic [ENTRIES-1:0][SET_BITS-1:0] set;
  logic [ENTRIES-1:0]               free;

  // tag, set and bank bits together stand for the whole key
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign active[entry] = (state[entry] == ACTIVE);
    assign free[entry] = (state[entry] == FREE);
    assign match[entry] = active[entry] & (tag[entry] == match_tag) & (set[entry] == match_set) & (bank[entry] == match_bank);
  end

  // the match is one-hot, so an or of the selected fields is enough
  always_comb begin
    match_has_slot = 1'b0;
    match_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_has_slot = match_has_slot | (match[entry] & has_slot[entry]);
      match_way = match_way | ({WAY_BITS{match[entry]}} & way[entry]);
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        lowest_free = ENTRY_BITS'(entry);
      end
    end
  end

  assign lookup_tag = tag[lookup_entry];
  assign lookup_has_slot = has_slot[lookup_entry];
  assign lookup_way = way[lookup_entry];
  assign lookup_set = set[lookup_entry];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!reset_n) begin
        state[entry] <= FREE;
      end else if (activate && activate_entry == ENTRY_BITS'(entry)) begin
        state[entry] <= ACTIVE;
      end else if (drain && drain_entry == ENTRY_BITS'(entry)) begin
        state[entry] <= DRAINING;
      end else if (vacate && vacate_entry == ENTRY_BITS'(entry)) begin
        state[entry] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (activate && activate_entry == ENTRY_BITS'(entry)) begin
        tag[entry] <= activate_tag;
        bank[entry] <= activate_bank;
        has_slot[entry] <= activate_has_slot;
        way[entry] <= activate_way;
        set[entry] <= activate_set;
      end
    end
  end

endmodule
