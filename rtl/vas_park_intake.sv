module vas_park_intake
  import vas_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // parks and list closes from the banks
  input  logic [BANKS-1:0]                       bank_park_valid,
  input  logic [BANKS-1:0]                       bank_park_close,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]       bank_park_entry,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]        bank_park_rtag,
  input  logic [BANKS-1:0][1:0]                  bank_park_port,
  input  logic [BANKS-1:0][TILE_BITS-1:0]        bank_park_tile,
  output logic [BANKS-1:0]                       bank_park_credit,

  // pre-found free records
  input  logic                                   even_valid,
  input  logic [RECORD_BITS-2:0]                 even_index,
  input  logic                                   odd_valid,
  input  logic [RECORD_BITS-2:0]                 odd_index,
  output logic                                   even_take,
  output logic                                   odd_take,

  // the walk read of this cycle
  input  logic                                   read_valid,
  input  logic                                   read_odd,

  // record writes, one candidate per SRAM
  output logic [1:0]                             write_valid,
  output logic [1:0][RECORD_BITS-2:0]            write_index,
  output logic [1:0][63:0]                       write_data,

  // walk starts
  input  logic [BANKS-1:0]                       start_ready,
  output logic [BANKS-1:0]                       start_valid,
  output logic [BANKS-1:0][RECORD_BITS-1:0]      start_head,
  output logic [BANKS-1:0][RECORD_BITS-1:0]      start_tail,

  output logic                                   stat_park
);

  // record payload {tile, port, rtag} is bits [37:0] of the record
  localparam int PAYLOAD_BITS = TILE_BITS + 2 + RTAG_BITS;
  localparam int ITEM_BITS = 1 + ENTRY_BITS + PAYLOAD_BITS;
  localparam int LIST_BITS = $clog2(LISTS);
  localparam int SPARE_BITS = 64 - RECORD_BITS - PAYLOAD_BITS;

  logic [BANKS-1:0]                   input_valid;
  logic [BANKS-1:0][ITEM_BITS-1:0]    input_item;
  wire  [BANKS-1:0]                   head_valid;
  wire  [BANKS-1:0][ITEM_BITS-1:0]    head_item;
  wire  [BANKS-1:0]                   head_close;
  wire  [BANKS-1:0][LIST_BITS-1:0]    head_list;
  logic [BANKS-1:0]                   pop;

  logic [LISTS-1:0][RECORD_BITS-1:0]  head;
  logic [LISTS-1:0][RECORD_BITS-1:0]  tail;
  logic [BANKS-1:0][RECORD_BITS-1:0]  list_head;
  logic [BANKS-1:0][RECORD_BITS-1:0]  list_tail;

  logic                               record_ready;
  logic [BANKS-1:0]                   park_waiting;
  logic [BANKS-1:0]                   park_above;
  logic [BANKS-1:0]                   grant_any;
  logic [BANKS-1:0]                   grant_even;
  logic [BANKS-1:0]                   grant_odd;
  logic [BANKS-1:0]                   park_grant;
  logic                               park_take;
  logic [BANKS-1:0]                   close_take;

  logic [BANKS-1:0]                   take_odd;
  logic [BANKS-1:0][RECORD_BITS-1:0]  new_record;
  logic [BANKS-1:0][63:0]             park_data;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= bank_park_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      input_item[b] <= {bank_park_close[b], bank_park_entry[b], bank_park_tile[b], bank_park_port[b], bank_park_rtag[b]};
    end
  end

  // park queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vas_park_queue #(
      .WIDTH (ITEM_BITS),
      .DEPTH (PARK_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (input_valid[b]),
      .push_data  (input_item[b]),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_item[b])
    );

    assign head_close[b] = head_item[b][ITEM_BITS-1];
    assign head_list[b] = {2'(b), head_item[b][PAYLOAD_BITS +: ENTRY_BITS]};
  end

  // head and tail of each queue head's list
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      list_head[b] = head[head_list[b]];
      list_tail[b] = tail[head_list[b]];
    end
  end

  // parks
  // A park is written straight from its queue head into the tail record of its list. A walk
  // read wins its SRAM, because its address comes from the last read and cannot wait, so a
  // park waits while its tail record lies in the SRAM being read.
  assign record_ready = even_valid || odd_valid;

  function automatic logic [BANKS-1:0] rotate_pick(input logic [BANKS-1:0] request, input logic [BANKS-1:0] above);
    logic [BANKS-1:0] pick;
    pick = ((request & above) != '0) ? (request & above) : request;
    return pick & (~pick + BANKS'(1));
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      park_waiting[b] = head_valid[b] && !head_close[b] && record_ready;
    end
  end

  // one round-robin pick for each case of the walk read, so that the read only selects
  always_comb begin
    grant_any = rotate_pick(park_waiting, park_above);
    grant_even = '0;
    grant_odd = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_even[b] = park_waiting[b] && !list_tail[b][0];
      grant_odd[b] = park_waiting[b] && list_tail[b][0];
    end
    grant_even = rotate_pick(grant_even, park_above);
    grant_odd = rotate_pick(grant_odd, park_above);
    if (!read_valid) begin
      park_grant = grant_any;
    end else if (read_odd) begin
      park_grant = grant_even;
    end else begin
      park_grant = grant_odd;
    end
  end

  assign park_take = |park_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_above <= '0;
    end else if (park_take) begin
      park_above <= ~((park_grant << 1) - BANKS'(1));
    end
  end

  // each head's new tail record, from the other SRAM while one is ready there
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take_odd[b] = list_tail[b][0] ? !even_valid : odd_valid;
      new_record[b] = take_odd[b] ? {odd_index, 1'b1} : {even_index, 1'b0};
      park_data[b] = {SPARE_BITS'(0), new_record[b], head_item[b][PAYLOAD_BITS-1:0]};
    end
  end

  // write candidates for each SRAM, chosen before the walk read is known
  always_comb begin
    write_index = '0;
    write_data = '0;
    even_take = 1'b0;
    odd_take = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      write_index[0] = write_index[0] | (grant_even[b] ? list_tail[b][RECORD_BITS-1:1] : '0);
      write_data[0] = write_data[0] | (grant_even[b] ? park_data[b] : '0);
      write_index[1] = write_index[1] | (grant_odd[b] ? list_tail[b][RECORD_BITS-1:1] : '0);
      write_data[1] = write_data[1] | (grant_odd[b] ? park_data[b] : '0);
      even_take = even_take || (park_grant[b] && !take_odd[b]);
      odd_take = odd_take || (park_grant[b] && take_odd[b]);
    end
    write_valid[0] = (park_grant & grant_even) != '0;
    write_valid[1] = (park_grant & grant_odd) != '0;
  end

  // list closes
  // Parks ahead of a close leave its queue first, so the close sees the final tail.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      close_take[b] = head_valid[b] && head_close[b] && start_ready[b];
    end
  end

  assign start_valid = close_take;
  assign start_head = list_head;
  assign start_tail = list_tail;
  assign pop = park_grant | close_take;

  // list heads and tails, list i starts with record i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LISTS; i++) begin
        head[i] <= RECORD_BITS'(i);
        tail[i] <= RECORD_BITS'(i);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (park_grant[b]) begin
          tail[head_list[b]] <= new_record[b];
        end
        if (close_take[b]) begin
          head[head_list[b]] <= list_tail[b];
        end
      end
    end
  end

  // credits and statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_park <= 1'b0;
      bank_park_credit <= '0;
    end else begin
      stat_park <= park_take;
      bank_park_credit <= pop;
    end
  end

endmodule
