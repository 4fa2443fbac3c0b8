module vas_bank
  import vas_pkg::*;
(
  input  logic                   gpu_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // references from the request crossbar
  input  logic                   req_valid,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [SEQ_BITS-1:0]    req_seq,
  input  logic [RTAG_BITS-1:0]   req_rtag,
  input  logic [1:0]             req_port,
  output logic                   req_ready,

  // returns to the return crossbar
  output logic                   ret_valid,
  output logic [ATTR_BITS-1:0]   ret_data,
  output logic [RTAG_BITS-1:0]   ret_rtag,
  output logic [1:0]             ret_port,
  input  logic                   ret_credit,

  // shading launches
  output logic                   launch_valid,
  output logic [KEY_BITS-1:0]    launch_key,
  output logic [ENTRY_BITS-1:0]  launch_entry,
  input  logic                   launch_credit,

  // parks and list closes
  output logic                   park_valid,
  output logic                   park_close,
  output logic [ENTRY_BITS-1:0]  park_entry,
  output logic [RTAG_BITS-1:0]   park_rtag,
  output logic [1:0]             park_port,
  output logic [TILE_BITS-1:0]   park_tile,
  input  logic                   park_credit,

  // attribute writes
  input  logic                   attr_valid,
  input  logic [ENTRY_BITS-1:0]  attr_entry,
  input  logic [ATTR_BITS-1:0]   attr_data,
  output logic                   attr_done,

  // woken quads
  input  logic                   wake_valid,
  input  logic [RTAG_BITS-1:0]   wake_rtag,
  input  logic [1:0]             wake_port,
  input  logic                   wake_last,
  output logic                   wake_credit,

  // tile retire broadcast
  input  logic                   retire_valid,
  input  logic [SEQ_BITS-1:0]    retire_seq,

  // dropped attribute returns
  output logic                   stray
);

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int COUNT_BITS = 9;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_IN_FLIGHT = 2'd1;
  localparam logic [1:0] SLOT_SHADED = 2'd2;

  function automatic logic [WAY_BITS-1:0] lowest_way(input logic [WAYS-1:0] ways);
    logic [WAY_BITS-1:0] index;
    index = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (ways[way]) begin
        index = WAY_BITS'(way);
      end
    end
    return index;
  endfunction

  // Counting from base, seq is not older than stamp when stamp lies in the
  // circular span from base to seq. Stamp is compared only with registered
  // values, which leaves less logic after the slot read than two subtractions.
  function automatic logic not_older(input logic [SEQ_BITS-1:0] seq, input logic [SEQ_BITS-1:0] stamp,
                                     input logic [SEQ_BITS-1:0] base);
    logic from_base;
    logic up_to_seq;
    from_base = (stamp >= base);
    up_to_seq = (stamp <= seq);
    return (base <= seq) ? (from_base & up_to_seq) : (from_base | up_to_seq);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode_entry(input logic [ENTRIES-1:0] one_hot);
    logic [ENTRY_BITS-1:0] index;
    index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      index = index | ({ENTRY_BITS{one_hot[entry]}} & ENTRY_BITS'(entry));
    end
    return index;
  endfunction

  // local reset
  logic reset_n;

  always_ff @(posedge gpu_clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // pin registers
  logic                  ret_credit_q;
  logic                  launch_credit_q;
  logic                  park_credit_q;
  logic                  retire_valid_q;
  logic [SEQ_BITS-1:0]   retire_seq_q;

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      ret_credit_q <= 1'b0;
      launch_credit_q <= 1'b0;
      park_credit_q <= 1'b0;
      retire_valid_q <= 1'b0;
    end else begin
      ret_credit_q <= ret_credit;
      launch_credit_q <= launch_credit;
      park_credit_q <= park_credit;
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge gpu_clk) begin
    retire_seq_q <= retire_seq;
  end

  // input register and skid entry
  logic                  head_valid;
  logic [KEY_BITS-1:0]   head_key;
  logic [SEQ_BITS-1:0]   head_seq;
  logic [RTAG_BITS-1:0]  head_rtag;
  logic [1:0]            head_port;
  logic [SET_BITS-1:0]   head_set;
  logic [TAG_BITS-1:0]   head_tag;
  logic                  admit;

  vas_bank_input u_input (
    .clk        (gpu_clk),
    .reset_n    (reset_n),
    .req_valid  (req_valid),
    .req_key    (req_key),
    .req_seq    (req_seq),
    .req_rtag   (req_rtag),
    .req_port   (req_port),
    .req_ready  (req_ready),
    .pop        (admit),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_seq   (head_seq),
    .head_rtag  (head_rtag),
    .head_port  (head_port),
    .head_set   (head_set),
    .head_tag   (head_tag)
  );

  // wake registers
  // A write loads the lowest free register, which stays busy until the
  // write's attr_done. vas_park keeps at most WAKE_REGISTERS writes at the
  // bank, so a free one exists whenever attr_valid is high.
  localparam int REGISTER_BITS = $clog2(WAKE_REGISTERS);

  logic [WAKE_REGISTERS-1:0]                register_busy;
  logic [WAKE_REGISTERS-1:0]                register_load;
  logic [WAKE_REGISTERS-1:0]                register_free;
  logic [REGISTER_BITS-1:0]                 load_register;
  logic [WAKE_REGISTERS-1:0][ATTR_BITS-1:0] wake_data;

  always_comb begin
    load_register = '0;
    for (int r = WAKE_REGISTERS - 1; r >= 0; r--) begin
      if (!register_busy[r]) begin
        load_register = REGISTER_BITS'(r);
      end
    end
  end

  for (genvar r = 0; r < WAKE_REGISTERS; r++) begin : g_wake_register
    logic                 data_clk;
    logic [ATTR_BITS-1:0] data;

    assign register_load[r] = attr_valid & (load_register == REGISTER_BITS'(r));

    vas_clock_gate u_gate (
      .clk         (gpu_clk),
      .enable      (register_load[r]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= attr_data;
    end

    assign wake_data[r] = data;
  end

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      register_busy <= '0;
    end else begin
      register_busy <= (register_busy & ~register_free) | register_load;
    end
  end

  // writes waiting for their bubble, oldest first in position 0
  logic                                         attr_pending;
  logic [ENTRY_BITS-1:0]                        attr_entry_q;
  logic [REGISTER_BITS-1:0]                     attr_register_q;
  logic [WAKE_REGISTERS-1:0]                    write_valid;
  logic [WAKE_REGISTERS-1:0][ENTRY_BITS-1:0]    write_entry;
  logic [WAKE_REGISTERS-1:0][REGISTER_BITS-1:0] write_register;
  logic [WAKE_REGISTERS-1:0]                    write_kept;
  logic [WAKE_REGISTERS-1:0][ENTRY_BITS-1:0]    write_kept_entry;
  logic [WAKE_REGISTERS-1:0][REGISTER_BITS-1:0] write_kept_register;
  logic [WAKE_REGISTERS-1:0]                    write_tail;
  logic [WAKE_REGISTERS-1:0]                    write_fresh;
  logic [WAKE_REGISTERS-1:0]                    write_stray;
  logic [WAKE_REGISTERS-1:0]                    write_decided;
  logic [WAKE_REGISTERS-1:0]                    write_kept_stray;
  logic                                         head_stray;
  logic                                         write_pop;
  logic                                         bubble_go;
  logic                                         stray_go;

  assign attr_pending = write_valid[0];
  assign attr_entry_q = write_entry[0];
  assign attr_register_q = write_register[0];

  assign write_pop = bubble_go | stray_go;
  assign write_kept = write_pop ? write_valid >> 1 : write_valid;
  assign write_kept_entry = write_pop ? write_entry >> ENTRY_BITS : write_entry;
  assign write_kept_register = write_pop ? write_register >> REGISTER_BITS : write_register;
  assign write_kept_stray = write_pop ? write_decided >> 1 : write_decided;
  assign write_tail = ~write_kept & ((write_kept << 1) | WAKE_REGISTERS'(1));
  assign head_stray = write_decided[0];

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      write_valid <= '0;
      write_fresh <= '0;
    end else begin
      write_valid <= write_kept | ({WAKE_REGISTERS{attr_valid}} & write_tail);
      write_fresh <= {WAKE_REGISTERS{attr_valid}} & write_tail;
    end
  end

  // a write keeps its stray decision until it leaves the queue
  always_ff @(posedge gpu_clk) begin
    write_stray <= write_kept_stray;
  end

  // every free position loads from the pins, so that attr_valid reaches
  // only the valid bits and the register clock gates
  always_ff @(posedge gpu_clk) begin
    for (int k = 0; k < WAKE_REGISTERS; k++) begin
      if (write_kept[k]) begin
        write_entry[k] <= write_kept_entry[k];
        write_register[k] <= write_kept_register[k];
      end else begin
        write_entry[k] <= attr_entry;
        write_register[k] <= load_register;
      end
    end
  end

  // pending entries
  logic [ENTRIES-1:0]    entry_active;
  logic [ENTRY_BITS-1:0] entry_lowest_free;
  logic [ENTRIES-1:0]    match;
  logic                  match_has_slot;
  logic [WAY_BITS-1:0]   match_way;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic                  lookup_has_slot;
  logic [WAY_BITS-1:0]   lookup_way;
  logic [SET_BITS-1:0]   lookup_set;
  logic                  activate;
  logic                  drain;
  logic                  vacate;
  logic [KEY_BITS-1:0]   compare_key;
  logic [SET_BITS-1:0]   compare_set;
  logic [TAG_BITS-1:0]   compare_tag;
  logic [KEY_BITS-1:0]   check_key;
  logic [TAG_BITS-1:0]   check_tag;
  logic [SET_BITS-1:0]   check_set;
  logic [ENTRY_BITS-1:0] check_entry;
  logic                  allocate_slot;
  logic [WAY_BITS-1:0]   allocate_way;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic                  walk_has_slot;

  vas_bank_entries #(
    .WAY_BITS (WAY_BITS)
  ) u_entries (
    .clk               (gpu_clk),
    .reset_n           (reset_n),
    .match_tag         (compare_tag),
    .match_set         (compare_set),
    .match_bank        (bank_of(compare_key)),
    .match             (match),
    .match_has_slot    (match_has_slot),
    .match_way         (match_way),
    .lookup_entry      (attr_entry_q),
    .lookup_tag        (lookup_tag),
    .lookup_has_slot   (lookup_has_slot),
    .lookup_way        (lookup_way),
    .lookup_set        (lookup_set),
    .active            (entry_active),
    .lowest_free       (entry_lowest_free),
    .activate          (activate),
    .activate_entry    (entry_lowest_free),
    .activate_tag      (check_tag),
    .activate_bank     (bank_of(check_key)),
    .activate_has_slot (allocate_slot),
    .activate_way      (allocate_way),
    .activate_set      (check_set),
    .drain             (drain),
    .drain_entry       (check_entry),
    .vacate            (vacate),
    .vacate_entry      (walk_entry)
  );

  // reservation pools
  localparam int RETURN_WIDTH = $clog2(RET_QUEUE_DEPTH + HIT_BUFFER_DEPTH + 1);
  localparam int SEND_WIDTH = $clog2(RET_QUEUE_DEPTH + 1);
  localparam int PENDING_WIDTH = $clog2(ENTRIES + 1);
  localparam int LAUNCH_WIDTH = $clog2(LAUNCH_QUEUE_DEPTH + 1);
  localparam int PARK_WIDTH = $clog2(PARK_QUEUE_DEPTH + 1);
  localparam int RECORD_WIDTH = $clog2(RECORD_SHARE + 1);

  logic [RETURN_WIDTH-1:0]  return_count;
  logic [SEND_WIDTH-1:0]    send_count;
  logic                     send_ok;
  logic                     ret_send;
  logic [PENDING_WIDTH-1:0] pending_count;
  logic [LAUNCH_WIDTH-1:0]  launch_count;
  logic [PARK_WIDTH-1:0]    park_count;
  logic [RECORD_WIDTH-1:0]  record_count;
  logic                     return_available;
  logic                     return_plenty;
  logic                     park_available;
  logic                     reserve_ok;
  logic                     admit_return;
  logic                     wake_go;
  logic                     wake_received;
  logic                     wake_head_valid;
  logic [RTAG_BITS-1:0]     wake_head_rtag;
  logic [1:0]               wake_head_port;
  logic                     wake_head_last;
  logic                     check_valid;
  logic                     check_hit;
  logic                     check_miss;

  // A return place is an entry of the top's return queue or of the bank's
  // hit buffer.  References and woken quads reserve a place, and a return
  // leaves for the top only against a free entry there.
  vas_bank_pool #(
    .SIZE (RET_QUEUE_DEPTH + HIT_BUFFER_DEPTH)
  ) u_return_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(admit) + 2'(wake_go)),
    .returned (2'(ret_credit_q) + 2'(check_valid & !check_hit)),
    .count    (return_count)
  );

  vas_bank_pool #(
    .SIZE (RET_QUEUE_DEPTH)
  ) u_send_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(ret_send)),
    .returned (2'(ret_credit_q)),
    .count    (send_count)
  );

  vas_bank_pool #(
    .SIZE (ENTRIES)
  ) u_pending_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(admit)),
    .returned (2'(check_valid & !check_miss) + 2'(vacate)),
    .count    (pending_count)
  );

  vas_bank_pool #(
    .SIZE (LAUNCH_QUEUE_DEPTH)
  ) u_launch_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(admit)),
    .returned (2'(check_valid & !check_miss) + 2'(launch_credit_q)),
    .count    (launch_count)
  );

  vas_bank_pool #(
    .SIZE (PARK_QUEUE_DEPTH)
  ) u_park_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(admit | bubble_go)),
    .returned (2'(check_hit) + 2'(park_credit_q)),
    .count    (park_count)
  );

  vas_bank_pool #(
    .SIZE (RECORD_SHARE)
  ) u_record_pool (
    .clk      (gpu_clk),
    .reset_n  (reset_n),
    .used     (2'(admit)),
    .returned (2'(check_hit) + 2'(wake_received)),
    .count    (record_count)
  );

  // a returned credit is spent in the cycle its register presents it
  assign return_available = (return_count != '0) | ret_credit_q;
  assign return_plenty = (return_count > RETURN_WIDTH'(1)) | ((return_count == RETURN_WIDTH'(1)) & ret_credit_q);
  assign park_available = (park_count != '0);
  assign reserve_ok = (pending_count != '0) & (launch_count != '0) & park_available & (record_count != '0);

  // admission to cycle 2
  localparam int WAIT_BITS = $clog2(WAKE_WAIT_LIMIT + 1);

  logic                  return_hit;
  logic                  wake_lost;
  logic                  hit_full;
  logic                  hit_due;
  logic                  wake_hold;
  logic [WAIT_BITS-1:0]  wake_wait;

  // A stray waits while a walk ends in the same cycle, so that each attr_done
  // frees exactly one register.
  assign stray_go = attr_pending & head_stray & !vacate;
  assign bubble_go = attr_pending & !head_stray & park_available;

  assign send_ok = (send_count != '0) | ret_credit_q;
  assign wake_go = wake_head_valid & send_ok & !(return_hit & hit_full) & !hit_due & return_available;
  assign admit_return = return_plenty | (return_available & !wake_go);
  assign admit = head_valid & !attr_pending & !wake_hold & admit_return & reserve_ok;

  // oldest wake held off the output by hits
  assign wake_lost = wake_head_valid & return_hit & hit_full;
  assign wake_hold = (wake_wait == WAIT_BITS'(WAKE_WAIT_LIMIT));

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      wake_wait <= '0;
    end else if (wake_go) begin
      wake_wait <= '0;
    end else if (wake_lost && wake_wait != WAIT_BITS'(WAKE_WAIT_LIMIT)) begin
      wake_wait <= wake_wait + 1'b1;
    end
  end

  // cycle 2: tag read, or the bubble's tag write of the tag that the entry
  // kept from its allocation
  logic [SET_BITS-1:0]   tag_addr;
  logic [WAYS-1:0]       tag_ce;
  logic [WAYS-1:0][TAG_BITS-1:0] tag_rdata;

  assign tag_addr = attr_pending ? lookup_set : head_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    assign tag_ce[way] = admit | (bubble_go & lookup_has_slot & (lookup_way == WAY_BITS'(way)));

    vas_sram_64x21 u_tag (
      .clk   (gpu_clk),
      .ce    (tag_ce[way]),
      .we    (attr_pending),
      .addr  (tag_addr),
      .wdata (lookup_tag),
      .rdata (tag_rdata[way])
    );
  end

  logic                  compare_valid;
  logic                  compare_bubble;
  logic [SEQ_BITS-1:0]   compare_seq;
  logic [RTAG_BITS-1:0]  compare_rtag;
  logic [1:0]            compare_port;
  logic [ENTRY_BITS-1:0] compare_entry;
  logic [REGISTER_BITS-1:0] compare_register;
  logic                  compare_has_slot;
  logic [WAY_BITS-1:0]   compare_way;

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_bubble <= 1'b0;
    end else begin
      compare_valid <= admit;
      compare_bubble <= bubble_go;
    end
  end

  always_ff @(posedge gpu_clk) begin
    compare_key <= head_key;
    compare_seq <= head_seq;
    compare_rtag <= head_rtag;
    compare_port <= head_port;
    compare_set <= tag_addr;
    compare_tag <= head_tag;
    compare_entry <= attr_entry_q;
    compare_register <= attr_register_q;
    compare_has_slot <= lookup_has_slot;
    compare_way <= lookup_way;
  end

  // cycle 3: tag and pending compares, slot read of the set
  logic [WAYS-1:0]                 way_hit;
  logic [WAYS-1:0][1:0]            read_state;
  logic [WAYS-1:0][COUNT_BITS-1:0] read_count;
  logic [WAYS-1:0]                 read_retired;
  logic [WAYS-1:0]                 read_count_zero;
  logic [WAYS-1:0][SEQ_BITS-1:0]   read_stamp;
  logic [WAYS-1:0]                 read_newer;
  logic [SEQ_BITS-1:0]             retire_pointer;
  logic [SEQ_BITS-1:0]             retire_pointer_next;
  logic [SEQ_BITS-1:0]             retire_distance;

  // The age compare counts from the pointer before any retire of cycles 3
  // and 4. A stamp that retires in cycle 3 has its flag set by cycle 4, and
  // an open reference must still replace one that retires in cycle 4, which
  // a count from the pointer after that retire would get backwards.
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_hit[way] = compare_valid & (tag_rdata[way] == compare_tag);
    assign read_count_zero[way] = (read_count[way] == '0);
    assign read_newer[way] = not_older(compare_seq, read_stamp[way], retire_pointer);
  end

  // a sequence is retired when it lies in the 128 before the retire pointer
  assign retire_pointer_next = retire_valid_q ? retire_seq_q + 1'b1 : retire_pointer;
  assign retire_distance = retire_pointer_next - compare_seq;

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      retire_pointer <= '0;
    end else begin
      retire_pointer <= retire_pointer_next;
    end
  end

  logic                            check_bubble;
  logic [SEQ_BITS-1:0]             check_seq;
  logic [RTAG_BITS-1:0]            check_rtag;
  logic [1:0]                      check_port;
  logic                            check_has_slot;
  logic [WAY_BITS-1:0]             check_way;
  logic [REGISTER_BITS-1:0]        check_register;
  logic [WAYS-1:0]                 check_way_hit;
  logic [ENTRIES-1:0]              check_match;
  logic                            check_match_has_slot;
  logic [WAY_BITS-1:0]             check_match_way;
  logic [WAYS-1:0][1:0]            check_state;
  logic [WAYS-1:0][COUNT_BITS-1:0] check_count;
  logic [WAYS-1:0]                 check_count_zero;
  logic [WAYS-1:0]                 check_retired;
  logic                            check_same_key;
  logic                            check_same_set;
  logic                            check_retired_now;
  logic                            check_retired_next;
  logic [WAYS-1:0]                 check_newer;
  logic                            check_ahead_newer;

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
      check_bubble <= 1'b0;
    end else begin
      check_valid <= compare_valid;
      check_bubble <= compare_bubble;
    end
  end

  always_ff @(posedge gpu_clk) begin
    check_key <= compare_key;
    check_tag <= compare_tag;
    check_seq <= compare_seq;
    check_rtag <= compare_rtag;
    check_port <= compare_port;
    check_set <= compare_set;
    check_entry <= compare_entry;
    check_has_slot <= compare_has_slot;
    check_way <= compare_way;
    check_register <= compare_register;
    check_way_hit <= way_hit;
    check_match <= match;
    check_match_has_slot <= match_has_slot;
    check_match_way <= match_way;
    check_state <= read_state;
    check_count <= read_count;
    check_count_zero <= read_count_zero;
    check_retired <= read_retired;
    check_same_key <= (compare_key == check_key);
    check_same_set <= (compare_set == check_set);
    check_retired_now <= (retire_distance != '0) & (retire_distance <= SEQ_BITS'(TILES));
    check_retired_next <= (retire_distance < SEQ_BITS'(TILES));
    check_newer <= read_newer;
    check_ahead_newer <= not_older(compare_seq, check_seq, retire_pointer);
  end

  // cycle 4
  // the slot read was taken one cycle early, so the previous cycle's update
  // is forwarded here, and the same registers write the slot table a cycle
  // later to keep the table's fan-out out of this stage
  logic                            forward_state_valid;
  logic                            forward_count_valid;
  logic                            forward_stamp_valid;
  logic [SET_BITS-1:0]             forward_set;
  logic [WAY_BITS-1:0]             forward_way;
  logic [SEQ_BITS-1:0]             forward_stamp;
  logic [1:0]                      forward_state;
  logic [COUNT_BITS-1:0]           forward_count;
  logic                            forward_retired;
  logic                            forward_count_zero;
  logic [WAYS-1:0]                 forward;
  logic [WAYS-1:0][1:0]            view_state;
  logic [WAYS-1:0][COUNT_BITS-1:0] view_count;
  logic [WAYS-1:0]                 view_count_zero;
  logic [WAYS-1:0]                 view_retired;
  logic [WAYS-1:0]                 view_shaded;
  logic [WAYS-1:0]                 view_allocatable;
  logic [WAYS-1:0]                 view_newer;
  logic [WAYS-1:0]                 view_restampable;

  assign forward_count_zero = (forward_count == '0);

  for (genvar way = 0; way < WAYS; way++) begin : g_view
    assign forward[way] = check_same_set & (forward_way == WAY_BITS'(way));
    assign view_state[way] = (forward[way] & forward_state_valid) ? forward_state : check_state[way];
    assign view_count[way] = (forward[way] & forward_count_valid) ? forward_count : check_count[way];
    assign view_count_zero[way] = (forward[way] & forward_count_valid) ? forward_count_zero : check_count_zero[way];
    assign view_retired[way] = (forward[way] & forward_stamp_valid) ? forward_retired : check_retired[way];
    assign view_shaded[way] = (view_state[way] == SLOT_SHADED);
    assign view_allocatable[way] = (view_state[way] == SLOT_FREE) | (view_shaded[way] & view_count_zero[way] & view_retired[way]);
    assign view_newer[way] = (forward[way] & forward_stamp_valid) ? check_ahead_newer : check_newer[way];
    assign view_restampable[way] = view_retired[way] | view_newer[way];
  end

  // pending match, corrected for the allocation just ahead and for entries
  // that stopped matching since cycle 3
  logic                  allocated_valid;
  logic [ENTRY_BITS-1:0] allocated_entry;
  logic                  allocated_has_slot;
  logic [WAY_BITS-1:0]   allocated_way;
  logic [ENTRIES-1:0]    pending_entries;
  logic                  follows_allocation;
  logic                  pending_any;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic                  pending_has_slot;
  logic [WAY_BITS-1:0]   pending_way;

  assign pending_entries = check_match & entry_active;
  assign follows_allocation = allocated_valid & check_same_key;
  assign pending_any = follows_allocation | (|pending_entries);
  assign pending_entry = follows_allocation ? allocated_entry : encode_entry(pending_entries);
  assign pending_has_slot = follows_allocation ? allocated_has_slot : check_match_has_slot;
  assign pending_way = follows_allocation ? allocated_way : check_match_way;

  // stray decision
  // A write is decided in its first cycle in the queue, against the state of
  // the cycle before, in which it was loaded. An entry allocated at that edge
  // therefore still counts as free, and a bubble then in cycle 2 or 3 is now
  // in cycle 3 or 4. A later allocation of the entry never turns a stray into
  // the entry's return.
  for (genvar k = 0; k < WAKE_REGISTERS; k++) begin : g_stray
    logic [ENTRY_BITS-1:0] entry;
    logic                  allocated;
    logic                  bubble_ahead;
    logic                  write_ahead;
    logic                  fresh_stray;

    assign entry = write_entry[k];
    assign allocated = allocated_valid & (allocated_entry == entry);
    assign bubble_ahead = (compare_bubble & (compare_entry == entry)) | (check_bubble & (check_entry == entry));

    // writes ahead of a fresh one were decided in earlier cycles
    always_comb begin
      write_ahead = 1'b0;
      for (int j = 0; j < k; j++) begin
        write_ahead = write_ahead | (write_valid[j] & !write_stray[j] & (write_entry[j] == entry));
      end
    end

    assign fresh_stray = !entry_active[entry] | allocated | bubble_ahead | write_ahead;
    assign write_decided[k] = write_fresh[k] ? fresh_stray : write_stray[k];
  end

  // decision
  logic [WAYS-1:0]       hit_ways;
  logic                  hit_any;
  logic [WAY_BITS-1:0]   hit_way;
  logic                  check_park;
  logic                  allocate_any;
  logic                  park_slot;

  assign hit_ways = check_way_hit & view_shaded;
  assign hit_any = |hit_ways;
  assign hit_way = lowest_way(hit_ways);

  assign check_hit = check_valid & hit_any;
  assign check_park = check_valid & !hit_any & pending_any;
  assign check_miss = check_valid & !hit_any & !pending_any;

  assign allocate_any = |view_allocatable;
  assign allocate_way = lowest_way(view_allocatable);
  assign allocate_slot = check_miss & allocate_any;
  assign park_slot = check_park & pending_has_slot;

  // slot update
  logic                     update_state;
  logic                     update_count;
  logic                     update_stamp;
  logic                     restamp;
  logic [WAY_BITS-1:0]      update_way;
  logic [1:0]               new_state;
  logic [COUNT_BITS-1:0]    new_count;
  logic [COUNT_BITS-1:0]    park_count_read;
  logic [COUNT_BITS-1:0]    park_count_forward;
  logic                     park_forwarded;
  logic                     new_retired;
  logic                     walk_active;
  logic                     wake_now;
  logic                     wake_update;
  logic [SLOT_BITS-1:0]     wake_slot;
  logic [COUNT_BITS-1:0]    wake_count;
  logic [SLOT_BITS-1:0]     walk_slot;
  logic [COUNT_BITS-1:0]    walk_count;
  logic [REGISTER_BITS-1:0] walk_register;

  assign update_state = allocate_slot | (check_bubble & check_has_slot);
  assign update_count = allocate_slot | park_slot;
  // a hit or a park keeps the newest open sequence, an allocation always writes
  assign restamp = !new_retired & (hit_any ? view_restampable[hit_way] : view_restampable[pending_way]);
  assign update_stamp = allocate_slot | ((check_hit | park_slot) & restamp);

  always_comb begin
    if (check_bubble) begin
      update_way = check_way;
    end else if (hit_any) begin
      update_way = hit_way;
    end else if (pending_any) begin
      update_way = pending_way;
    end else begin
      update_way = allocate_way;
    end
  end

  assign new_state = check_bubble ? SLOT_SHADED : SLOT_IN_FLIGHT;

  // both park counts are formed in parallel, and the count is used only by
  // a park or an allocation, so the early pending match selects it
  assign park_count_read = check_count[pending_way] + 1'b1;
  assign park_count_forward = forward_count + 1'b1;
  assign park_forwarded = forward_count_valid & forward[pending_way];
  always_comb begin
    if (!pending_any) begin
      new_count = COUNT_BITS'(1);
    end else if (park_forwarded) begin
      new_count = park_count_forward;
    end else begin
      new_count = park_count_read;
    end
  end

  // a retire in this cycle counts against the new stamp
  assign new_retired = retire_valid_q ? check_retired_next : check_retired_now;

  assign wake_now = wake_go & walk_has_slot;

  vas_bank_slots #(
    .WAY_BITS   (WAY_BITS),
    .COUNT_BITS (COUNT_BITS),
    .FREE_STATE (SLOT_FREE)
  ) u_slots (
    .clk          (gpu_clk),
    .reset_n      (reset_n),
    .read_set     (compare_set),
    .read_state   (read_state),
    .read_count   (read_count),
    .read_retired (read_retired),
    .read_stamp   (read_stamp),
    .update_state (forward_state_valid),
    .update_count (forward_count_valid),
    .update_stamp (forward_stamp_valid),
    .update_set   (forward_set),
    .update_way   (forward_way),
    .new_state    (forward_state),
    .new_count    (forward_count),
    .new_stamp    (forward_stamp),
    .new_retired  (forward_retired),
    .walk_valid   (walk_active),
    .walk_slot    (walk_slot),
    .walk_count   (walk_count),
    .wake_now     (wake_now),
    .wake_update  (wake_update),
    .wake_slot    (wake_slot),
    .wake_count   (wake_count),
    .retire_valid (retire_valid_q),
    .retire_seq   (retire_seq_q)
  );

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      forward_state_valid <= 1'b0;
      forward_count_valid <= 1'b0;
      forward_stamp_valid <= 1'b0;
      allocated_valid <= 1'b0;
    end else begin
      forward_state_valid <= update_state;
      forward_count_valid <= update_count;
      forward_stamp_valid <= update_stamp;
      allocated_valid <= check_miss;
    end
  end

  always_ff @(posedge gpu_clk) begin
    forward_set <= check_set;
    forward_way <= update_way;
    forward_stamp <= check_seq;
    forward_state <= new_state;
    forward_count <= new_count;
    forward_retired <= new_retired;
    allocated_entry <= entry_lowest_free;
    allocated_has_slot <= allocate_any;
    allocated_way <= allocate_way;
  end

  // pending table update
  assign activate = check_miss;
  assign drain = check_bubble;
  assign vacate = wake_go & wake_head_last;

  // walks in the order of their closes, the oldest in position 0
  // The oldest walk owns the wake at the head of the wake queue, so it names
  // the register for the return data and leaves with its last quad.
  localparam int WALK_BITS = ENTRY_BITS + 1 + SLOT_BITS + REGISTER_BITS;

  logic [WAKE_REGISTERS-1:0]                 walk_valid;
  logic [WAKE_REGISTERS-1:0][WALK_BITS-1:0]  walk_data;
  logic [WAKE_REGISTERS-1:0][COUNT_BITS-1:0] walk_counts;
  logic [WAKE_REGISTERS-1:0]                 walk_kept;
  logic [WAKE_REGISTERS-1:0][WALK_BITS-1:0]  walk_kept_data;
  logic [WAKE_REGISTERS-1:0][COUNT_BITS-1:0] walk_kept_counts;
  logic [WAKE_REGISTERS-1:0]                 walk_tail;

  assign {walk_entry, walk_has_slot, walk_slot, walk_register} = walk_data[0];
  assign walk_count = walk_counts[0];
  assign walk_active = walk_valid[0] & walk_has_slot;

  always_comb begin
    walk_kept = vacate ? walk_valid >> 1 : walk_valid;
    walk_kept_data = vacate ? walk_data >> WALK_BITS : walk_data;
    walk_kept_counts = vacate ? walk_counts >> COUNT_BITS : walk_counts;
    if (!vacate) begin
      walk_kept_counts[0] = walk_count - COUNT_BITS'(wake_now);
    end
  end

  assign walk_tail = ~walk_kept & ((walk_kept << 1) | WAKE_REGISTERS'(1));

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      walk_valid <= '0;
    end else begin
      walk_valid <= walk_kept | ({WAKE_REGISTERS{check_bubble}} & walk_tail);
    end
  end

  always_ff @(posedge gpu_clk) begin
    for (int k = 0; k < WAKE_REGISTERS; k++) begin
      if (check_bubble && walk_tail[k]) begin
        walk_data[k] <= {check_entry, check_has_slot, check_set, check_way, check_register};
        walk_counts[k] <= view_count[check_way];
      end else begin
        walk_data[k] <= walk_kept_data[k];
        walk_counts[k] <= walk_kept_counts[k];
      end
    end
  end

  // The table takes each woken quad's count a cycle late, from registers of
  // its own, because the walk may have moved on by then.
  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      wake_update <= 1'b0;
    end else begin
      wake_update <= wake_now;
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (wake_now) begin
      wake_slot <= walk_slot;
      wake_count <= walk_count - 1'b1;
    end
  end

  // wake registers freed by a walk's end or a stray
  for (genvar r = 0; r < WAKE_REGISTERS; r++) begin : g_register_free
    assign register_free[r] = (vacate & (walk_register == REGISTER_BITS'(r))) | (stray_go & (attr_register_q == REGISTER_BITS'(r)));
  end

  // attribute SRAMs, read by a hit and written by the bubble
  logic                  attr_ce;
  logic [WAY_BITS-1:0]   attr_way;
  logic [SLOT_BITS-1:0]  attr_addr;
  logic [ATTR_BITS-1:0]  attr_rdata;
  logic [ATTR_BITS-1:0]  attr_wdata;

  assign attr_ce = check_hit | (check_bubble & check_has_slot);
  assign attr_way = check_bubble ? check_way : hit_way;
  assign attr_addr = {check_set, attr_way};
  assign attr_wdata = wake_data[check_register];

  vas_sram_256x128 u_attr_low (
    .clk   (gpu_clk),
    .ce    (attr_ce),
    .we    (check_bubble),
    .addr  (attr_addr),
    .wdata (attr_wdata[ATTR_BITS/2-1:0]),
    .rdata (attr_rdata[ATTR_BITS/2-1:0])
  );

  vas_sram_256x128 u_attr_high (
    .clk   (gpu_clk),
    .ce    (attr_ce),
    .we    (check_bubble),
    .addr  (attr_addr),
    .wdata (attr_wdata[ATTR_BITS-1:ATTR_BITS/2]),
    .rdata (attr_rdata[ATTR_BITS-1:ATTR_BITS/2])
  );

  // launch and park outputs
  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      launch_valid <= 1'b0;
      launch_key <= '0;
      launch_entry <= '0;
      park_valid <= 1'b0;
      park_close <= 1'b0;
      park_entry <= '0;
      park_rtag <= '0;
      park_port <= '0;
      park_tile <= '0;
    end else begin
      launch_valid <= check_miss;
      launch_key <= check_key;
      launch_entry <= entry_lowest_free;
      park_valid <= check_miss | check_park | check_bubble;
      park_close <= check_bubble;
      park_rtag <= check_rtag;
      park_port <= check_port;
      park_tile <= check_seq[TILE_BITS-1:0];
      if (check_bubble) begin
        park_entry <= check_entry;
      end else if (check_park) begin
        park_entry <= pending_entry;
      end else begin
        park_entry <= entry_lowest_free;
      end
    end
  end

  // cycle 5: hit data or a woken quad to the output register
  logic [RTAG_BITS-1:0]  return_rtag;
  logic [1:0]            return_port;

  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      return_hit <= 1'b0;
    end else begin
      return_hit <= check_hit;
    end
  end

  always_ff @(posedge gpu_clk) begin
    return_rtag <= check_rtag;
    return_port <= check_port;
  end

  vas_bank_wake_queue u_wake_queue (
    .clk        (gpu_clk),
    .reset_n    (reset_n),
    .wake_valid (wake_valid),
    .wake_rtag  (wake_rtag),
    .wake_port  (wake_port),
    .wake_last  (wake_last),
    .received   (wake_received),
    .pop        (wake_go),
    .head_valid (wake_head_valid),
    .head_rtag  (wake_head_rtag),
    .head_port  (wake_head_port),
    .head_last  (wake_head_last)
  );

  vas_bank_output #(
    .REGISTER_BITS (REGISTER_BITS)
  ) u_output (
    .clk           (gpu_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .send_ok       (send_ok),
    .sent          (ret_send),
    .hit           (return_hit),
    .hit_data      (attr_rdata),
    .hit_rtag      (return_rtag),
    .hit_port      (return_port),
    .hit_full      (hit_full),
    .hit_due       (hit_due),
    .wake          (wake_go),
    .wake_data     (wake_data),
    .wake_register (walk_register),
    .wake_rtag     (wake_head_rtag),
    .wake_port     (wake_head_port),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_rtag      (ret_rtag),
    .ret_port      (ret_port)
  );

  // handshakes back to the park-and-launch side
  always_ff @(posedge gpu_clk) begin
    if (!reset_n) begin
      attr_done <= 1'b0;
      stray <= 1'b0;
      wake_credit <= 1'b0;
    end else begin
      attr_done <= vacate | stray_go;
      stray <= stray_go;
      wake_credit <= wake_go;
    end
  end

endmodule
