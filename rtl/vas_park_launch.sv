module vas_park_launch
  import vas_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // launches from the banks
  input  logic [BANKS-1:0]                 bank_launch_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]   bank_launch_key,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0] bank_launch_entry,
  output logic [BANKS-1:0]                 bank_launch_credit,

  // shader cores
  output logic                             sc_launch_valid,
  output logic [LAUNCH_BITS-1:0]           sc_launch_data,
  input  logic                             sc_launch_ready,

  output logic                             stat_launch
);

  localparam int ITEM_BITS = ENTRY_BITS + KEY_BITS;
  localparam int SEND_BITS = 2 + ITEM_BITS;

  logic [BANKS-1:0]                input_valid;
  logic [BANKS-1:0][ITEM_BITS-1:0] input_item;
  wire  [BANKS-1:0]                head_valid;
  wire  [BANKS-1:0][ITEM_BITS-1:0] head_item;
  logic [BANKS-1:0]                grant;

  logic                            push;
  logic [SEND_BITS-1:0]            push_item;
  logic                            output_valid;
  logic [SEND_BITS-1:0]            output_item;
  logic                            output_free;
  logic                            spare_valid;
  logic [SEND_BITS-1:0]            spare_item;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= bank_launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      input_item[b] <= {bank_launch_entry[b], bank_launch_key[b]};
    end
  end

  // launch queues
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vas_park_queue #(
      .WIDTH (ITEM_BITS),
      .DEPTH (LAUNCH_QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (input_valid[b]),
      .push_data  (input_item[b]),
      .pop        (grant[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_item[b])
    );
  end

  // arbiter, served only while the spare entry is empty
  vas_park_round_robin #(
    .COUNT (BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid & {BANKS{!spare_valid}}),
    .advance (push),
    .grant   (grant)
  );

  assign push = |grant;

  always_comb begin
    push_item = '0;
    for (int b = 0; b < BANKS; b++) begin
      push_item = push_item | ({SEND_BITS{grant[b]}} & {2'(b), head_item[b]});
    end
  end

  // output register and spare entry
  // sc_launch_ready reaches only these registers and stat_launch.
  assign output_free = !output_valid || sc_launch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_item <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= spare_valid || push;
        if (spare_valid) begin
          output_item <= spare_item;
        end else if (push) begin
          output_item <= push_item;
        end
      end
      spare_valid <= spare_valid ? !output_free : push && !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      spare_item <= push_item;
    end
  end

  assign sc_launch_valid = output_valid;
  assign sc_launch_data = {(LAUNCH_BITS - SEND_BITS)'(0), output_item};

  // credits and statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_launch_credit <= '0;
      stat_launch <= 1'b0;
    end else begin
      bank_launch_credit <= grant;
      stat_launch <= output_valid && sc_launch_ready;
    end
  end

endmodule
