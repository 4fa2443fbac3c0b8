package vas_pkg;

  // sizing
  localparam int SLOTS = 192;
  localparam int WAYS = 4;
  localparam int SETS = SLOTS / WAYS;
  localparam int SET_BITS = $clog2(SETS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BANKS = 4;
  localparam int PORTS = 4;

  // reference fields
  localparam int VERTEX_BITS = 20;
  localparam int DRAW_BITS = 8;
  localparam int KEY_BITS = VERTEX_BITS + DRAW_BITS;
  localparam int TILE_BITS = 7;
  localparam int RTAG_BITS = 29;
  localparam int REF_BITS = 64;
  localparam int KEY_LSB = 0;
  localparam int TILE_LSB = 28;
  localparam int RTAG_LSB = 35;

  // cache tags
  localparam int REST_BITS = KEY_BITS - 2;
  localparam int TAG_BITS = 21;
  localparam int SEQ_BITS = TILE_BITS + 1;

  // attributes and shading link
  localparam int ATTR_BITS = 256;
  localparam int ENTRIES = 16;
  localparam int ENTRY_BITS = 4;
  localparam int SC_TAG_BITS = 6;
  localparam int LAUNCH_BITS = 64;

  // park store
  localparam int RECORDS = 512;
  localparam int RECORD_BITS = 9;
  localparam int LISTS = BANKS * ENTRIES;
  localparam int RECORD_SHARE = (RECORDS - LISTS) / BANKS;

  // queue depths and credits
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int RET_QUEUE_DEPTH = 8;
  localparam int PARK_QUEUE_DEPTH = 8;
  localparam int LAUNCH_QUEUE_DEPTH = 8;
  localparam int WAKE_QUEUE_DEPTH = 4;
  localparam int WAKE_REGISTERS = 2;
  localparam int HIT_BUFFER_DEPTH = 8;
  localparam int ATTR_BUFFER_DEPTH = 8;
  localparam int WAKE_WAIT_LIMIT = 8;
  localparam int HIT_WAIT_LIMIT = 8;
  localparam int TILES = 128;

  // scan chains
  localparam int BANK_CHAINS = 4;
  localparam int PARK_CHAINS = 4;
  localparam int TOP_GPU_CHAINS = 7;
  localparam int TOP_CFG_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + PARK_CHAINS + TOP_GPU_CHAINS + TOP_CFG_CHAINS;

  // register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;
  localparam logic [15:0] REG_REFS = 16'h0010;
  localparam logic [15:0] REG_LAUNCHES = 16'h0014;
  localparam logic [15:0] REG_PARKS = 16'h0018;
  localparam logic [15:0] REG_STRAYS = 16'h001C;
  localparam logic [15:0] REG_RETIRES = 16'h0020;
  localparam logic [15:0] REG_TILE_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5641_5301;

  // invertible fold of the vertex key
  function automatic logic [KEY_BITS-1:0] mix_key(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] mixed;
    mixed[KEY_BITS-1:14] = key[KEY_BITS-1:14];
    mixed[13:0] = key[13:0] ^ key[KEY_BITS-1:14];
    return mixed;
  endfunction

  function automatic logic [1:0] bank_of(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] mixed;
    mixed = mix_key(key);
    return mixed[1:0];
  endfunction

endpackage
