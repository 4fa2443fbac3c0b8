module vas_top
  import vas_pkg::*;
(
  input  logic                   gpu_clk,
  input  logic                   cfg_clk,
  input  logic                   gpu_rst_n,
  input  logic                   cfg_rst_n,

  // replay references
  input  logic                   fe_ref0_valid,
  input  logic [REF_BITS-1:0]    fe_ref0_data,
  output logic                   fe_ref0_ready,
  input  logic                   fe_ref1_valid,
  input  logic [REF_BITS-1:0]    fe_ref1_data,
  output logic                   fe_ref1_ready,
  input  logic                   fe_ref2_valid,
  input  logic [REF_BITS-1:0]    fe_ref2_data,
  output logic                   fe_ref2_ready,
  input  logic                   fe_ref3_valid,
  input  logic [REF_BITS-1:0]    fe_ref3_data,
  output logic                   fe_ref3_ready,

  // attribute returns to the front end
  output logic                   fe_ret0_valid,
  output logic [ATTR_BITS-1:0]   fe_ret0_data,
  output logic [RTAG_BITS-1:0]   fe_ret0_tag,
  input  logic                   fe_ret0_ready,
  output logic                   fe_ret1_valid,
  output logic [ATTR_BITS-1:0]   fe_ret1_data,
  output logic [RTAG_BITS-1:0]   fe_ret1_tag,
  input  logic                   fe_ret1_ready,
  output logic                   fe_ret2_valid,
  output logic [ATTR_BITS-1:0]   fe_ret2_data,
  output logic [RTAG_BITS-1:0]   fe_ret2_tag,
  input  logic                   fe_ret2_ready,
  output logic                   fe_ret3_valid,
  output logic [ATTR_BITS-1:0]   fe_ret3_data,
  output logic [RTAG_BITS-1:0]   fe_ret3_tag,
  input  logic                   fe_ret3_ready,

  // shader cores
  output logic                   sc_launch_valid,
  output logic [LAUNCH_BITS-1:0] sc_launch_data,
  input  logic                   sc_launch_ready,
  input  logic                   sc_attr_valid,
  input  logic [ATTR_BITS-1:0]   sc_attr_data,
  input  logic [SC_TAG_BITS-1:0] sc_attr_tag,
  output logic                   sc_attr_credit,

  // tile scheduler
  input  logic                   ts_close_valid,
  input  logic [TILE_BITS-1:0]   ts_close_tile,
  output logic                   ts_tile_credit,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
