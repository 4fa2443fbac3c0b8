module vas_park
  import vas_pkg::*;
(
  input  logic                                 gpu_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [PARK_CHAINS-1:0]               scan_in,
  output logic [PARK_CHAINS-1:0]               scan_out,

  // shader cores
  output logic                                 sc_launch_valid,
  output logic [LAUNCH_BITS-1:0]               sc_launch_data,
  input  logic                                 sc_launch_ready,
  input  logic                                 sc_attr_valid,
  input  logic [ATTR_BITS-1:0]                 sc_attr_data,
  input  logic [SC_TAG_BITS-1:0]               sc_attr_tag,
  output logic                                 sc_attr_credit,

  // launches from the banks
  input  logic [BANKS-1:0]                     bank_launch_valid,
  input  logic [BANKS-1:0][KEY_BITS-1:0]       bank_launch_key,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_launch_entry,
  output logic [BANKS-1:0]                     bank_launch_credit,

  // parks from the banks
  input  logic [BANKS-1:0]                     bank_park_valid,
  input  logic [BANKS-1:0]                     bank_park_close,
  input  logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_park_entry,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]      bank_park_rtag,
  input  logic [BANKS-1:0][1:0]                bank_park_port,
  input  logic [BANKS-1:0][TILE_BITS-1:0]      bank_park_tile,
  output logic [BANKS-1:0]                     bank_park_credit,

  // attribute writes, one data copy per bank column
  output logic [BANKS-1:0]                     bank_attr_valid,
  output logic [BANKS-1:0][ENTRY_BITS-1:0]     bank_attr_entry,
  output logic [ATTR_BITS-1:0]                 attr_west_data,
  output logic [ATTR_BITS-1:0]                 attr_east_data,
  input  logic [BANKS-1:0]                     bank_attr_done,

  // woken quads
  output logic [BANKS-1:0]                     bank_wake_valid,
  output logic [BANKS-1:0][RTAG_BITS-1:0]      bank_wake_rtag,
  output logic [BANKS-1:0][1:0]                bank_wake_port,
  output logic [BANKS-1:0]                     bank_wake_last,
  input  logic [BANKS-1:0]                     bank_wake_credit,

  // event strobes for the counters
  output logic                                 stat_launch,
  output logic                                 stat_park
);

endmodule
