module vas_park_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // the head sits in its own register, the entries behind it in gated storage
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(STORE + 1);

  wire  [STORE-1:0][WIDTH-1:0] items;
  logic                        held_valid;
  logic [WIDTH-1:0]            held;
  logic [INDEX_BITS-1:0]       write_index;
  logic [INDEX_BITS-1:0]       read_index;
  logic [COUNT_BITS-1:0]       count;
  logic                        stored;
  logic                        store;
  logic                        remove;

  // an empty queue offers the pushed item at once
  assign head_valid = held_valid || push;
  assign head_data = held_valid ? held : push_data;

  assign stored = count != '0;
  assign store = push && held_valid && (stored || !pop);
  assign remove = pop && held_valid && stored;

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!held_valid) begin
      held_valid <= push && !pop;
    end else if (pop) begin
      held_valid <= stored || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid || pop) begin
      held <= (held_valid && stored) ? items[read_index] : push_data;
    end
  end

  // storage, one clock gate per entry
  // Every push loads the entry at the write index, also one that is not kept, so that the gate
  // enable stays off the late pop.
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] item;

    vas_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      item <= push_data;
    end

    assign items[k] = item;
  end

  // the sender holds a credit for every entry, so the queue never overflows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + INDEX_BITS'(1);
      end
      if (remove) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + INDEX_BITS'(1);
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(remove);
    end
  end

endmodule
