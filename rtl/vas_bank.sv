module vas_bank
  import vas_pkg::*;
(
  input  logic                   gpu_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // references from the request crossbar
  input  logic                   req_valid,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [SEQ_BITS-1:0]    req_seq,
  input  logic [RTAG_BITS-1:0]   req_rtag,
  input  logic [1:0]             req_port,
  output logic                   req_ready,

  // returns to the return crossbar
  output logic                   ret_valid,
  output logic [ATTR_BITS-1:0]   ret_data,
  output logic [RTAG_BITS-1:0]   ret_rtag,
  output logic [1:0]             ret_port,
  input  logic                   ret_credit,

  // shading launches
  output logic                   launch_valid,
  output logic [KEY_BITS-1:0]    launch_key,
  output logic [ENTRY_BITS-1:0]  launch_entry,
  input  logic                   launch_credit,

  // parks and list closes
  output logic                   park_valid,
  output logic                   park_close,
  output logic [ENTRY_BITS-1:0]  park_entry,
  output logic [RTAG_BITS-1:0]   park_rtag,
  output logic [1:0]             park_port,
  output logic [TILE_BITS-1:0]   park_tile,
  input  logic                   park_credit,

  // attribute writes
  input  logic                   attr_valid,
  input  logic [ENTRY_BITS-1:0]  attr_entry,
  input  logic [ATTR_BITS-1:0]   attr_data,
  output logic                   attr_done,

  // woken quads
  input  logic                   wake_valid,
  input  logic [RTAG_BITS-1:0]   wake_rtag,
  input  logic [1:0]             wake_port,
  input  logic                   wake_last,
  output logic                   wake_credit,

  // tile retire broadcast
  input  logic                   retire_valid,
  input  logic [SEQ_BITS-1:0]    retire_seq,

  // dropped attribute returns
  output logic                   stray
);

endmodule
