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
  output logic [1:0]           head_port,
  output logic [SET_BITS-1:0]  head_set,
  output logic [TAG_BITS-1:0]  head_tag
);

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  // SETS is an odd factor times a power of two, and only the odd factor is
  // divided, so 48 sets take a divide by 3 and 64 sets none
  localparam int SET_SHIFT = trailing_zeros(SETS);
  localparam int SET_ODD = SETS >> SET_SHIFT;
  localparam int HIGH_BITS = REST_BITS - SET_SHIFT;
  localparam int RESIDUE_BITS = $clog2(SET_ODD + 1);
  localparam int WIDTH = KEY_BITS + SEQ_BITS + RTAG_BITS + 2;

  function automatic logic [RESIDUE_BITS-1:0] add_residues(input logic [RESIDUE_BITS-1:0] first,
                                                           input logic [RESIDUE_BITS-1:0] second);
    logic [RESIDUE_BITS:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return (sum >= (RESIDUE_BITS + 1)'(SET_ODD)) ? RESIDUE_BITS'(sum - (RESIDUE_BITS + 1)'(SET_ODD)) : RESIDUE_BITS'(sum);
  endfunction

  // Long division by the odd factor, with every step's partial remainder
  // taken from a prefix tree rather than from the step before. The tree sums
  // the residues of the bits at and above each index, and the remainder
  // ahead of bit i is the sum above i times the inverse of 2^(i+1).
  function automatic logic [TAG_BITS+SET_BITS-1:0] split_key(input logic [KEY_BITS-1:0] key);
    logic [REST_BITS-1:0]    rest;
    logic [HIGH_BITS-1:0]    high;
    logic [RESIDUE_BITS-1:0] upper [HIGH_BITS+1];
    logic [TAG_BITS-1:0]     quotient;
    int                      weight;
    int                      inverse;
    int                      remainder;
    rest = REST_BITS'(mix_key(key) >> 2);
    high = HIGH_BITS'(rest >> SET_SHIFT);

    // residue of each bit
    weight = 1 % SET_ODD;
    for (int index = 0; index < HIGH_BITS; index++) begin
      upper[index] = high[index] ? RESIDUE_BITS'(weight) : '0;
      weight = (2 * weight) % SET_ODD;
    end
    upper[HIGH_BITS] = '0;

    // residue of the bits at and above each index
    for (int span = 1; span < HIGH_BITS; span = 2 * span) begin
      for (int index = 0; index + span < HIGH_BITS; index++) begin
        upper[index] = add_residues(upper[index], upper[index + span]);
      end
    end

    // quotient bits, with the inverse of 2^(index+1) found by search
    quotient = '0;
    for (int index = 0; index < HIGH_BITS && index < TAG_BITS; index++) begin
      inverse = 0;
      for (int candidate = 0; candidate < SET_ODD; candidate++) begin
        weight = 1 % SET_ODD;
        for (int step = 0; step <= index; step++) begin
          weight = (2 * weight) % SET_ODD;
        end
        if ((weight * candidate) % SET_ODD == 1 % SET_ODD) begin
          inverse = candidate;
        end
      end
      for (int value = 0; value < SET_ODD; value++) begin
        remainder = (value * inverse) % SET_ODD;
        if (upper[index + 1] == RESIDUE_BITS'(value)) begin
          quotient[index] = (2 * remainder + int'(high[index]) >= SET_ODD);
        end
      end
    end

    return {quotient, SET_BITS'((REST_BITS'(upper[0]) << SET_SHIFT) | (rest & REST_BITS'((1 << SET_SHIFT) - 1)))};
  endfunction

  logic                take;
  logic                input_valid;
  logic                skid_valid;
  logic                input_valid_next;
  logic                skid_valid_next;
  logic [WIDTH-1:0]    input_data;
  logic [WIDTH-1:0]    skid_data;
  logic [WIDTH-1:0]    head_data;
  logic [KEY_BITS-1:0] input_key;
  logic [SET_BITS-1:0] input_set;
  logic [TAG_BITS-1:0] input_tag;
  logic [SET_BITS-1:0] skid_set;
  logic [TAG_BITS-1:0] skid_tag;

  assign take = req_valid & req_ready;

  // the skid entry is always the older one
  assign head_valid = input_valid | skid_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign {head_key, head_seq, head_rtag, head_port} = head_data;

  // Set and tag are formed from the input register and selected after, to
  // keep the skid select out of the divider's path to the tag SRAM address.
  // The skid entry keeps its own copy from the input register.
  assign input_key = input_data[WIDTH-1 -: KEY_BITS];
  assign {input_tag, input_set} = split_key(input_key);
  assign head_set = skid_valid ? skid_set : input_set;
  assign head_tag = skid_valid ? skid_tag : input_tag;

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
      skid_set <= input_set;
      skid_tag <= input_tag;
    end
  end

endmodule
