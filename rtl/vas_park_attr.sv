module vas_park_attr
  import vas_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // attribute returns from the shader cores
  input  logic                             sc_attr_valid,
  input  logic [ATTR_BITS-1:0]             sc_attr_data,
  input  logic [SC_TAG_BITS-1:0]           sc_attr_tag,
  output logic                             sc_attr_credit,

  // attribute writes to the banks
  output logic [BANKS-1:0]                 bank_attr_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0] bank_attr_entry,
  output logic [ATTR_BITS-1:0]             attr_west_data,
  output logic [ATTR_BITS-1:0]             attr_east_data,
  input  logic [BANKS-1:0]                 bank_attr_done
);

  localparam int DEPTH = ATTR_BUFFER_DEPTH;
  localparam int OWED_BITS = $clog2(DEPTH + 1);
  localparam int COUNT_BITS = $clog2(WAKE_REGISTERS + 1);

  logic                              input_valid;
  logic [SC_TAG_BITS-1:0]            input_tag;
  logic [ATTR_BITS-1:0]              input_data;
  logic [BANKS-1:0]                  done;

  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0]                  free_slot;
  logic [DEPTH-1:0]                  write_enable;
  wire  [DEPTH-1:0][SC_TAG_BITS-1:0] entry_tag;
  wire  [DEPTH-1:0][ATTR_BITS-1:0]   entry_data;
  logic [DEPTH-1:0][DEPTH-1:0]       older;

  logic [BANKS-1:0][COUNT_BITS-1:0]  outstanding;
  logic [BANKS-1:0]                  ready;
  logic [DEPTH-1:0]                  candidate;
  logic                              input_send;
  logic [DEPTH-1:0]                  blocked;
  logic [DEPTH-1:0]                  choose;
  logic                              send;
  logic [SC_TAG_BITS-1:0]            send_tag;
  logic [ATTR_BITS-1:0]              send_data;
  logic [1:0]                        send_bank;
  logic                              send_west;
  logic                              send_east;
  logic                              west_clock;
  logic                              east_clock;
  logic [OWED_BITS-1:0]              owed;

  // pin registers
  // The data register loads every cycle, so that the pins reach only flip-flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      done <= '0;
    end else begin
      input_valid <= sc_attr_valid;
      done <= bank_attr_done;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= sc_attr_tag;
    input_data <= sc_attr_data;
  end

  // write into the lowest free entry
  // The cores hold at most DEPTH credits and the pin register takes one, so an entry is always free.
  // A return that leaves at once is written as well but not marked valid, which keeps the gate
  // enables off the selection logic.
  assign free_slot = ~valid & (valid + DEPTH'(1));
  assign write_enable = {DEPTH{input_valid}} & free_slot;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                   entry_clock;
    logic [SC_TAG_BITS-1:0] tag_held;
    logic [ATTR_BITS-1:0]   data_held;

    vas_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag_held <= input_tag;
      data_held <= input_data;
    end

    assign entry_tag[k] = tag_held;
    assign entry_data[k] = data_held;
  end

  // oldest return whose bank has a free wake register
  // A register counts as free again in the cycle its attr_done reaches the pin register. The
  // return in the pin register is younger than every buffered one.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ready[b] = outstanding[b] < COUNT_BITS'(WAKE_REGISTERS) || done[b];
    end
    for (int k = 0; k < DEPTH; k++) begin
      candidate[k] = valid[k] && ready[entry_tag[k][SC_TAG_BITS-1 -: 2]];
    end
    for (int k = 0; k < DEPTH; k++) begin
      blocked[k] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        blocked[k] = blocked[k] | (candidate[j] & older[j][k]);
      end
      choose[k] = candidate[k] && !blocked[k];
    end
    input_send = input_valid && ready[input_tag[SC_TAG_BITS-1 -: 2]] && candidate == '0;
  end

  always_comb begin
    send_tag = {SC_TAG_BITS{input_send}} & input_tag;
    send_data = {ATTR_BITS{input_send}} & input_data;
    for (int k = 0; k < DEPTH; k++) begin
      send_tag = send_tag | ({SC_TAG_BITS{choose[k]}} & entry_tag[k]);
      send_data = send_data | ({ATTR_BITS{choose[k]}} & entry_data[k]);
    end
  end

  assign send = (|choose) || input_send;
  assign send_bank = send_tag[SC_TAG_BITS-1 -: 2];
  assign send_west = send && !send_bank[0];
  assign send_east = send && send_bank[0];

  // buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      older <= '0;
    end else begin
      valid <= (valid & ~choose) | (write_enable & {DEPTH{!input_send}});
      for (int k = 0; k < DEPTH; k++) begin
        if (write_enable[k]) begin
          for (int j = 0; j < DEPTH; j++) begin
            older[j][k] <= valid[j];
            older[k][j] <= 1'b0;
          end
        end
      end
    end
  end

  // writes outstanding at each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b] <= outstanding[b] + COUNT_BITS'(send && send_bank == 2'(b)) - COUNT_BITS'(done[b]);
      end
    end
  end

  // attribute write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_attr_valid <= '0;
      bank_attr_entry <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_attr_valid[b] <= send && send_bank == 2'(b);
        if (send && send_bank == 2'(b)) begin
          bank_attr_entry[b] <= send_tag[ENTRY_BITS-1:0];
        end
      end
    end
  end

  // banks 0 and 2 take the west copy, banks 1 and 3 the east copy
  // The gates open in reset as well, so that the data outputs clear.
  vas_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (send_west || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  vas_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (send_east || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  always_ff @(posedge west_clock) begin
    if (!rst_n) begin
      attr_west_data <= '0;
    end else begin
      attr_west_data <= send_data;
    end
  end

  always_ff @(posedge east_clock) begin
    if (!rst_n) begin
      attr_east_data <= '0;
    end else begin
      attr_east_data <= send_data;
    end
  end

  // credits, one with every return sent and the initial DEPTH in the other cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= OWED_BITS'(DEPTH);
      sc_attr_credit <= 1'b0;
    end else begin
      owed <= owed - OWED_BITS'(!send && owed != '0);
      sc_attr_credit <= send || owed != '0;
    end
  end

endmodule
