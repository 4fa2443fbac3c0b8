package vas_tb_pkg;

  import vas_pkg::*;

  // attribute function of the shader-core model, shared with the reference model
  function automatic logic [31:0] fmix32(input logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [ATTR_BITS-1:0] attributes(input logic [KEY_BITS-1:0] key);
    logic [ATTR_BITS-1:0] data;
    logic [31:0] offset;
    offset = 32'd0;
    for (int w = 0; w < ATTR_BITS / 32; w++) begin
      data[32*w +: 32] = fmix32({4'b0, key} + offset);
      offset = offset + 32'h9E37_79B9;
    end
    return data;
  endfunction

  function automatic logic [ATTR_BITS-1:0] stray_data(input logic [SC_TAG_BITS-1:0] tag);
    logic [31:0] base;
    logic [ATTR_BITS-1:0] data;
    logic [31:0] offset;
    base = 32'h1000_0000 + 32'(tag);
    offset = 32'd0;
    for (int w = 0; w < ATTR_BITS / 32; w++) begin
      data[32*w +: 32] = ~fmix32(base + offset);
      offset = offset + 32'h9E37_79B9;
    end
    return data;
  endfunction

  // bank hash and its inverse
  function automatic logic [KEY_BITS-1:0] unmix_key(input logic [KEY_BITS-1:0] mixed);
    logic [KEY_BITS-1:0] key;
    key[KEY_BITS-1:14] = mixed[KEY_BITS-1:14];
    key[13:0] = mixed[13:0] ^ mixed[KEY_BITS-1:14];
    return key;
  endfunction

  function automatic int set_of(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] mixed;
    mixed = mix_key(key);
    return int'(mixed[KEY_BITS-1:2]) % SETS;
  endfunction

  function automatic int tag_of(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] mixed;
    mixed = mix_key(key);
    return int'(mixed[KEY_BITS-1:2]) / SETS;
  endfunction

  function automatic logic [KEY_BITS-1:0] join_key(input int bank, input int set_index, input int tag);
    longint rest;
    rest = longint'(tag) * SETS + set_index;
    return unmix_key({rest[KEY_BITS-3:0], bank[1:0]});
  endfunction

  function automatic logic [REF_BITS-1:0] ref_word(input logic [KEY_BITS-1:0] key,
                                                   input logic [TILE_BITS-1:0] tile,
                                                   input logic [RTAG_BITS-1:0] rtag);
    return {rtag, tile, key};
  endfunction

  localparam int SHADER_AUTO = 0;
  localparam int SHADER_HOLD = 1;

  typedef struct {
    logic [REF_BITS-1:0] data;
    longint release_cycle;
    bit on_credit;
  } offer_t;

  typedef struct {
    logic [KEY_BITS-1:0] key;
    longint accept_cycle;
  } issued_t;

  typedef struct {
    logic [KEY_BITS-1:0] key;
    logic [SC_TAG_BITS-1:0] tag;
    longint due;
    bit released;
    bit stray;
  } launch_t;

endpackage
