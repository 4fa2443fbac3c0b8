module vas_top_ref_port
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // replay port pins
  input  logic                 fe_valid,
  input  logic [REF_BITS-1:0]  fe_data,
  output logic                 fe_ready,

  input  logic [SEQ_BITS-1:0]  retire_pointer,

  // oldest reference, offered to the request crossbar
  output logic                 head_valid,
  output logic [1:0]           head_bank,
  output logic [KEY_BITS-1:0]  head_key,
  output logic [SEQ_BITS-1:0]  head_seq,
  output logic [RTAG_BITS-1:0] head_rtag,
  input  logic                 head_taken,

  output logic                 accepted
);

  logic                 ready_q;
  logic [SEQ_BITS-1:0]  pointer_q;
  logic                 transfer;
  logic [TILE_BITS-1:0] arriving_tile;
  logic                 arriving_generation;

  logic                 input_valid;
  logic [REF_BITS-1:0]  input_data;
  logic                 input_generation;
  logic                 input_free;
  logic                 input_valid_next;

  logic                 skid_valid;
  logic [REF_BITS-1:0]  skid_data;
  logic                 skid_generation;
  logic                 skid_valid_next;

  assign transfer = fe_valid & ready_q;

  // tile generation at capture
  // The generation is fixed as the reference arrives, because its tile may
  // close and retire while the reference still waits in the skid entry.
  assign arriving_tile = fe_data[TILE_LSB +: TILE_BITS];
  assign arriving_generation = (arriving_tile >= pointer_q[TILE_BITS-1:0]) ? pointer_q[TILE_BITS] : ~pointer_q[TILE_BITS];

  always_ff @(posedge clk) begin
    pointer_q <= retire_pointer;
  end

  // input register and skid entry
  assign input_free = ~input_valid | head_taken;
  assign input_valid_next = ~input_free | skid_valid | transfer;
  assign skid_valid_next = ~input_free & (skid_valid | transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
      accepted <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      input_data <= skid_valid ? skid_data : fe_data;
      input_generation <= skid_valid ? skid_generation : arriving_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= fe_data;
      skid_generation <= arriving_generation;
    end
  end

  assign fe_ready = ready_q;

  // crossbar view of the input register
  assign head_valid = input_valid;
  assign head_key = input_data[KEY_LSB +: KEY_BITS];
  assign head_bank = bank_of(head_key);
  assign head_seq = {input_generation, input_data[TILE_LSB +: TILE_BITS]};
  assign head_rtag = input_data[RTAG_LSB +: RTAG_BITS];

endmodule
