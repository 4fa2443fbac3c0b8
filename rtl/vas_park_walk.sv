module vas_park_walk
  import vas_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // walk starts from the list closes
  input  logic [BANKS-1:0]                  start_valid,
  input  logic [BANKS-1:0][RECORD_BITS-1:0] start_head,
  input  logic [BANKS-1:0][RECORD_BITS-1:0] start_tail,
  output logic [BANKS-1:0]                  start_ready,

  // record store
  input  logic [63:0]                       even_data,
  input  logic [63:0]                       odd_data,
  output logic                              read_valid,
  output logic [RECORD_BITS-1:0]            read_record,

  // woken quads
  output logic [BANKS-1:0]                  bank_wake_valid,
  output logic [BANKS-1:0][RTAG_BITS-1:0]   bank_wake_rtag,
  output logic [BANKS-1:0][1:0]             bank_wake_port,
  output logic [BANKS-1:0]                  bank_wake_last,
  input  logic [BANKS-1:0]                  bank_wake_credit
);

  localparam int CREDIT_BITS = $clog2(WAKE_QUEUE_DEPTH + 1);
  localparam int PORT_LSB = RTAG_BITS;
  localparam int NEXT_LSB = RTAG_BITS + 2 + TILE_BITS;

  logic [BANKS-1:0]                  credit_return;
  logic [BANKS-1:0][CREDIT_BITS-1:0] credits;
  logic [BANKS-1:0]                  has_credit;
  logic [BANKS-1:0]                  active;
  logic [BANKS-1:0]                  pointer_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0] pointer;
  logic [BANKS-1:0][RECORD_BITS-1:0] tail;
  logic [BANKS-1:0]                  queued_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0] queued_head;
  logic [BANKS-1:0][RECORD_BITS-1:0] queued_tail;

  logic                              chain_valid;
  logic [1:0]                        chain_bank;
  logic                              chain_odd;
  logic [63:0]                       record;
  logic [RECORD_BITS-1:0]            next_record;
  logic                              chain_last;
  logic                              chain_more;
  logic                              chain_go;

  logic [BANKS-1:0]                  start_list;
  logic [BANKS-1:0]                  start_walk;
  logic [BANKS-1:0][RECORD_BITS-1:0] first_record;
  logic [BANKS-1:0][RECORD_BITS-1:0] last_record;
  logic [BANKS-1:0]                  resume_valid;
  logic [BANKS-1:0][RECORD_BITS-1:0] resume_pointer;
  logic [BANKS-1:0]                  resume_request;
  logic [BANKS-1:0]                  resume_grant;
  logic                              resume_any;
  logic [1:0]                        resume_bank;
  logic [RECORD_BITS-1:0]            resume_record;
  logic [1:0]                        read_bank;
  logic [BANKS-1:0]                  read_taken;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_wake_credit;
    end
  end

  // a returned credit can be spent in the cycle its register presents it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credits[b] != '0 || credit_return[b];
    end
  end

  // record read in the last cycle
  // The next pointer comes straight from the SRAM output and may address the next read at once.
  assign record = chain_odd ? odd_data : even_data;
  assign next_record = record[NEXT_LSB +: RECORD_BITS];
  assign chain_last = next_record == tail[chain_bank];
  assign chain_more = chain_valid && !chain_last;

  // walks that start or resume from a register
  // A close that arrives while its bank is walking waits in the bank's queued register and starts
  // when that walk ends. The intake offers no further close until then, so walks keep close order.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      start_list[b] = start_valid[b] && start_head[b] != start_tail[b];
      start_walk[b] = !active[b] && (queued_valid[b] || start_list[b]);
      first_record[b] = queued_valid[b] ? queued_head[b] : start_head[b];
      last_record[b] = queued_valid[b] ? queued_tail[b] : start_tail[b];
      resume_valid[b] = pointer_valid[b] || start_walk[b];
      resume_pointer[b] = pointer_valid[b] ? pointer[b] : first_record[b];
      resume_request[b] = resume_valid[b] && has_credit[b];
    end
  end

  vas_park_round_robin #(
    .COUNT (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (resume_request),
    .advance (resume_any && !chain_go),
    .grant   (resume_grant)
  );

  assign resume_any = |resume_request;

  always_comb begin
    resume_bank = '0;
    resume_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      resume_bank = resume_bank | (resume_grant[b] ? 2'(b) : 2'd0);
      resume_record = resume_record | (resume_grant[b] ? resume_pointer[b] : '0);
    end
  end

  // the continuing walk reads first, then the others round robin
  // A read never waits for a park, so that the walk keeps its next pointer.
  assign chain_go = chain_more && has_credit[chain_bank];

  assign read_valid = chain_go || resume_any;
  assign read_bank = chain_go ? chain_bank : resume_bank;
  assign read_record = chain_go ? next_record : resume_record;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_taken[b] = read_valid && read_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_bank <= '0;
      chain_odd <= 1'b0;
    end else begin
      chain_valid <= read_valid;
      chain_bank <= read_bank;
      chain_odd <= read_record[0];
    end
  end

  // walk state
  // Every read takes a wake credit of its bank, so a woken quad always finds room in the wake queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      pointer_valid <= '0;
      queued_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= CREDIT_BITS'(WAKE_QUEUE_DEPTH);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] - CREDIT_BITS'(read_taken[b]) + CREDIT_BITS'(credit_return[b]);
        queued_valid[b] <= active[b] && (queued_valid[b] || start_list[b]);
        if (start_walk[b]) begin
          active[b] <= 1'b1;
          pointer_valid[b] <= !read_taken[b];
        end else if (chain_valid && chain_bank == 2'(b)) begin
          if (chain_last) begin
            active[b] <= 1'b0;
          end else begin
            pointer_valid[b] <= !chain_go;
          end
        end else if (read_taken[b]) begin
          pointer_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (start_valid[b]) begin
        queued_head[b] <= start_head[b];
        queued_tail[b] <= start_tail[b];
      end
      if (start_walk[b]) begin
        pointer[b] <= first_record[b];
        tail[b] <= last_record[b];
      end else if (chain_valid && chain_bank == 2'(b) && !chain_go) begin
        pointer[b] <= next_record;
      end
    end
  end

  assign start_ready = ~queued_valid;

  // wake registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wake_valid <= '0;
      bank_wake_rtag <= '0;
      bank_wake_port <= '0;
      bank_wake_last <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_wake_valid[b] <= chain_valid && chain_bank == 2'(b);
        if (chain_valid && chain_bank == 2'(b)) begin
          bank_wake_rtag[b] <= record[RTAG_BITS-1:0];
          bank_wake_port[b] <= record[PORT_LSB +: 2];
          bank_wake_last[b] <= chain_last;
        end
      end
    end
  end

endmodule
