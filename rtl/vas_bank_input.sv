module vas_bank_input
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 req_valid,
  input  logic [KEY_BITS-1:0]  req_key,
  input  logic [SEQ_BITS-1:0]  req_seq,
  input  logic [RTAG_BITS-1:0] req_rtag,
  input  logic [1:0]           req_port,
  output logic                 req_ready,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [KEY_BITS-1:0]  head_key,
  output logic [SEQ_BITS-1:0]  head_seq,
  output logic [RTAG_BITS-1:0] head_rtag,
  output logic [1:0]           head_port
);

  localparam int WIDTH = KEY_BITS + SEQ_BITS + RTAG_BITS + 2;

  logic             take;
  logic             input_valid;
  logic             skid_valid;
  logic             input_valid_next;
  logic             skid_valid_next;
  logic [WIDTH-1:0] input_data;
  logic [WIDTH-1:0] skid_data;
  logic [WIDTH-1:0] head_data;

  assign take = req_valid & req_ready;

  // the skid entry is always the older one
  assign head_valid = input_valid | skid_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign {head_key, head_seq, head_rtag, head_port} = head_data;

  // a reference in the input register leaves it in its first cycle there,
  // either to cycle 2 or to the empty skid entry, so the input register
  // loads from the pins under an enable that does not depend on them
  assign input_valid_next = take | (input_valid & skid_valid);
  assign skid_valid_next = skid_valid ? !pop : (input_valid & !pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid <= skid_valid_next;
      req_ready <= !(input_valid_next & skid_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!(input_valid & skid_valid)) begin
      input_data <= {req_key, req_seq, req_rtag, req_port};
    end
    if (!skid_valid) begin
      skid_data <= input_data;
    end
  end

endmodule
