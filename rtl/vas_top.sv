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

  // resets
  logic gpu_rst_sync_n;
  logic cfg_rst_sync_n;
  logic [BANKS-1:0] bank_rst_n;
  logic park_rst_n;
  logic top_rst_n;

  // replay ports
  logic [PORTS-1:0]                ref_valid;
  logic [PORTS-1:0][REF_BITS-1:0]  ref_data;
  logic [PORTS-1:0]                ref_ready;
  logic [PORTS-1:0]                ref_accepted;
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0][1:0]           head_bank;
  logic [PORTS-1:0][KEY_BITS-1:0]  head_key;
  logic [PORTS-1:0][SEQ_BITS-1:0]  head_seq;
  logic [PORTS-1:0][RTAG_BITS-1:0] head_rtag;
  logic [PORTS-1:0]                head_taken;
  logic [BANKS-1:0][PORTS-1:0]     offer;
  logic [BANKS-1:0][PORTS-1:0]     accept;

  // bank requests and returns
  logic [BANKS-1:0]                req_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]  req_key;
  logic [BANKS-1:0][SEQ_BITS-1:0]  req_seq;
  logic [BANKS-1:0][RTAG_BITS-1:0] req_rtag;
  logic [BANKS-1:0][1:0]           req_port;
  logic [BANKS-1:0]                req_ready;
  logic [BANKS-1:0]                ret_valid;
  logic [BANKS-1:0][ATTR_BITS-1:0] ret_data;
  logic [BANKS-1:0][RTAG_BITS-1:0] ret_rtag;
  logic [BANKS-1:0][1:0]           ret_port;
  logic [BANKS-1:0]                ret_credit;

  // return crossbar
  logic [BANKS-1:0][PORTS-1:0]     bank_request;
  logic [BANKS-1:0][PORTS-1:0]     bank_match;
  logic [BANKS-1:0][PORTS-1:0]     bank_grant;
  logic [BANKS-1:0][PORTS-1:0]     bank_accept;
  logic [BANKS-1:0][ATTR_BITS-1:0] send_data;
  logic [BANKS-1:0][RTAG_BITS-1:0] send_rtag;
  logic [BANKS-1:0][PORTS-1:0]     bank_pass_request;
  logic [BANKS-1:0][PORTS-1:0]     bank_pass_grant;
  logic [BANKS-1:0][ATTR_BITS-1:0] pass_data;
  logic [BANKS-1:0][RTAG_BITS-1:0] pass_rtag;
  logic [PORTS-1:0][BANKS-1:0]     port_match;
  logic [PORTS-1:0][BANKS-1:0]     port_grant;
  logic [PORTS-1:0][BANKS-1:0]     port_accept;
  logic [PORTS-1:0][BANKS-1:0]     port_pass_request;
  logic [PORTS-1:0][BANKS-1:0]     port_pass_grant;
  logic [PORTS-1:0]                out_valid;
  logic [PORTS-1:0][ATTR_BITS-1:0] out_data;
  logic [PORTS-1:0][RTAG_BITS-1:0] out_tag;
  logic [PORTS-1:0]                out_ready;

  // bank to park-and-launch
  logic [BANKS-1:0]                  launch_valid;
  logic [BANKS-1:0][KEY_BITS-1:0]    launch_key;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  launch_entry;
  logic [BANKS-1:0]                  launch_credit;
  logic [BANKS-1:0]                  park_valid;
  logic [BANKS-1:0]                  park_close;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  park_entry;
  logic [BANKS-1:0][RTAG_BITS-1:0]   park_rtag;
  logic [BANKS-1:0][1:0]             park_port;
  logic [BANKS-1:0][TILE_BITS-1:0]   park_tile;
  logic [BANKS-1:0]                  park_credit;
  logic [BANKS-1:0]                  attr_valid;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  attr_entry;
  logic [ATTR_BITS-1:0]              attr_west_data;
  logic [ATTR_BITS-1:0]              attr_east_data;
  logic [BANKS-1:0]                  attr_done;
  logic [BANKS-1:0]                  wake_valid;
  logic [BANKS-1:0][RTAG_BITS-1:0]   wake_rtag;
  logic [BANKS-1:0][1:0]             wake_port;
  logic [BANKS-1:0]                  wake_last;
  logic [BANKS-1:0]                  wake_credit;
  logic [BANKS-1:0]                  stray;
  logic                              stat_launch;
  logic                              stat_park;

  // eviction coordinator
  logic                 retire_valid;
  logic [SEQ_BITS-1:0]  retire_seq;
  logic [SEQ_BITS-1:0]  retire_pointer;
  logic [21:0]          record_refs;
  logic [20:0]          record_launches;
  logic [20:0]          record_parks;
  logic                 read_request;
  logic [TILE_BITS-1:0] read_slot;
  logic                 read_issued;
  logic                 read_done;
  logic [63:0]          read_data;

  // register port handshake
  logic        cfg_request;
  logic        cfg_request_we;
  logic [15:2] cfg_request_addr;
  logic [31:0] cfg_request_wdata;
  logic        gpu_ack;
  logic [31:0] gpu_rdata;

  // reset release
  vas_reset_sync u_gpu_reset_sync (
    .clk       (gpu_clk),
    .rst_in_n  (gpu_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (gpu_rst_sync_n)
  );

  vas_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  // One distribution register per partition and one for the top's own
  // logic.  Synthesis must keep them apart, because they are equal from reset
  // on but drive different regions of the floorplan.
  always_ff @(posedge gpu_clk) begin
    bank_rst_n <= {BANKS{gpu_rst_sync_n}};
    park_rst_n <= gpu_rst_sync_n;
    top_rst_n <= gpu_rst_sync_n;
  end

  // replay port pins
  assign ref_valid = {fe_ref3_valid, fe_ref2_valid, fe_ref1_valid, fe_ref0_valid};
  assign ref_data = {fe_ref3_data, fe_ref2_data, fe_ref1_data, fe_ref0_data};
  assign fe_ref0_ready = ref_ready[0];
  assign fe_ref1_ready = ref_ready[1];
  assign fe_ref2_ready = ref_ready[2];
  assign fe_ref3_ready = ref_ready[3];

  for (genvar p = 0; p < PORTS; p++) begin : g_ref_port
    vas_top_ref_port u_ref_port (
      .clk            (gpu_clk),
      .rst_n          (top_rst_n),
      .fe_valid       (ref_valid[p]),
      .fe_data        (ref_data[p]),
      .fe_ready       (ref_ready[p]),
      .retire_pointer (retire_pointer),
      .head_valid     (head_valid[p]),
      .head_bank      (head_bank[p]),
      .head_key       (head_key[p]),
      .head_seq       (head_seq[p]),
      .head_rtag      (head_rtag[p]),
      .head_taken     (head_taken[p]),
      .accepted       (ref_accepted[p])
    );
  end

  // request crossbar
  always_comb begin
    head_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        offer[b][p] = head_valid[p] & (head_bank[p] == 2'(b));
        head_taken[p] = head_taken[p] | accept[b][p];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_req_queue
    vas_top_req_queue u_req_queue (
      .clk        (gpu_clk),
      .rst_n      (top_rst_n),
      .scan_en    (scan_en),
      .offer      (offer[b]),
      .offer_key  (head_key),
      .offer_seq  (head_seq),
      .offer_rtag (head_rtag),
      .accept     (accept[b]),
      .req_valid  (req_valid[b]),
      .req_key    (req_key[b]),
      .req_seq    (req_seq[b]),
      .req_rtag   (req_rtag[b]),
      .req_port   (req_port[b]),
      .req_ready  (req_ready[b])
    );
  end

  // banks
  vas_bank u_bank0 (
    .gpu_clk       (gpu_clk),
    .rst_n         (bank_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: BANK_CHAINS]),
    .scan_out      (scan_out[0 +: BANK_CHAINS]),
    .req_valid     (req_valid[0]),
    .req_key       (req_key[0]),
    .req_seq       (req_seq[0]),
    .req_rtag      (req_rtag[0]),
    .req_port      (req_port[0]),
    .req_ready     (req_ready[0]),
    .ret_valid     (ret_valid[0]),
    .ret_data      (ret_data[0]),
    .ret_rtag      (ret_rtag[0]),
    .ret_port      (ret_port[0]),
    .ret_credit    (ret_credit[0]),
    .launch_valid  (launch_valid[0]),
    .launch_key    (launch_key[0]),
    .launch_entry  (launch_entry[0]),
    .launch_credit (launch_credit[0]),
    .park_valid    (park_valid[0]),
    .park_close    (park_close[0]),
    .park_entry    (park_entry[0]),
    .park_rtag     (park_rtag[0]),
    .park_port     (park_port[0]),
    .park_tile     (park_tile[0]),
    .park_credit   (park_credit[0]),
    .attr_valid    (attr_valid[0]),
    .attr_entry    (attr_entry[0]),
    .attr_data     (attr_west_data),
    .attr_done     (attr_done[0]),
    .wake_valid    (wake_valid[0]),
    .wake_rtag     (wake_rtag[0]),
    .wake_port     (wake_port[0]),
    .wake_last     (wake_last[0]),
    .wake_credit   (wake_credit[0]),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .stray         (stray[0])
  );

  vas_bank u_bank1 (
    .gpu_clk       (gpu_clk),
    .rst_n         (bank_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[BANK_CHAINS +: BANK_CHAINS]),
    .req_valid     (req_valid[1]),
    .req_key       (req_key[1]),
    .req_seq       (req_seq[1]),
    .req_rtag      (req_rtag[1]),
    .req_port      (req_port[1]),
    .req_ready     (req_ready[1]),
    .ret_valid     (ret_valid[1]),
    .ret_data      (ret_data[1]),
    .ret_rtag      (ret_rtag[1]),
    .ret_port      (ret_port[1]),
    .ret_credit    (ret_credit[1]),
    .launch_valid  (launch_valid[1]),
    .launch_key    (launch_key[1]),
    .launch_entry  (launch_entry[1]),
    .launch_credit (launch_credit[1]),
    .park_valid    (park_valid[1]),
    .park_close    (park_close[1]),
    .park_entry    (park_entry[1]),
    .park_rtag     (park_rtag[1]),
    .park_port     (park_port[1]),
    .park_tile     (park_tile[1]),
    .park_credit   (park_credit[1]),
    .attr_valid    (attr_valid[1]),
    .attr_entry    (attr_entry[1]),
    .attr_data     (attr_east_data),
    .attr_done     (attr_done[1]),
    .wake_valid    (wake_valid[1]),
    .wake_rtag     (wake_rtag[1]),
    .wake_port     (wake_port[1]),
    .wake_last     (wake_last[1]),
    .wake_credit   (wake_credit[1]),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .stray         (stray[1])
  );

  vas_bank u_bank2 (
    .gpu_clk       (gpu_clk),
    .rst_n         (bank_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid     (req_valid[2]),
    .req_key       (req_key[2]),
    .req_seq       (req_seq[2]),
    .req_rtag      (req_rtag[2]),
    .req_port      (req_port[2]),
    .req_ready     (req_ready[2]),
    .ret_valid     (ret_valid[2]),
    .ret_data      (ret_data[2]),
    .ret_rtag      (ret_rtag[2]),
    .ret_port      (ret_port[2]),
    .ret_credit    (ret_credit[2]),
    .launch_valid  (launch_valid[2]),
    .launch_key    (launch_key[2]),
    .launch_entry  (launch_entry[2]),
    .launch_credit (launch_credit[2]),
    .park_valid    (park_valid[2]),
    .park_close    (park_close[2]),
    .park_entry    (park_entry[2]),
    .park_rtag     (park_rtag[2]),
    .park_port     (park_port[2]),
    .park_tile     (park_tile[2]),
    .park_credit   (park_credit[2]),
    .attr_valid    (attr_valid[2]),
    .attr_entry    (attr_entry[2]),
    .attr_data     (attr_west_data),
    .attr_done     (attr_done[2]),
    .wake_valid    (wake_valid[2]),
    .wake_rtag     (wake_rtag[2]),
    .wake_port     (wake_port[2]),
    .wake_last     (wake_last[2]),
    .wake_credit   (wake_credit[2]),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .stray         (stray[2])
  );

  vas_bank u_bank3 (
    .gpu_clk       (gpu_clk),
    .rst_n         (bank_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .req_valid     (req_valid[3]),
    .req_key       (req_key[3]),
    .req_seq       (req_seq[3]),
    .req_rtag      (req_rtag[3]),
    .req_port      (req_port[3]),
    .req_ready     (req_ready[3]),
    .ret_valid     (ret_valid[3]),
    .ret_data      (ret_data[3]),
    .ret_rtag      (ret_rtag[3]),
    .ret_port      (ret_port[3]),
    .ret_credit    (ret_credit[3]),
    .launch_valid  (launch_valid[3]),
    .launch_key    (launch_key[3]),
    .launch_entry  (launch_entry[3]),
    .launch_credit (launch_credit[3]),
    .park_valid    (park_valid[3]),
    .park_close    (park_close[3]),
    .park_entry    (park_entry[3]),
    .park_rtag     (park_rtag[3]),
    .park_port     (park_port[3]),
    .park_tile     (park_tile[3]),
    .park_credit   (park_credit[3]),
    .attr_valid    (attr_valid[3]),
    .attr_entry    (attr_entry[3]),
    .attr_data     (attr_east_data),
    .attr_done     (attr_done[3]),
    .wake_valid    (wake_valid[3]),
    .wake_rtag     (wake_rtag[3]),
    .wake_port     (wake_port[3]),
    .wake_last     (wake_last[3]),
    .wake_credit   (wake_credit[3]),
    .retire_valid  (retire_valid),
    .retire_seq    (retire_seq),
    .stray         (stray[3])
  );

  // park-and-launch
  vas_park u_park (
    .gpu_clk            (gpu_clk),
    .rst_n              (park_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANKS*BANK_CHAINS +: PARK_CHAINS]),
    .scan_out           (scan_out[BANKS*BANK_CHAINS +: PARK_CHAINS]),
    .sc_launch_valid    (sc_launch_valid),
    .sc_launch_data     (sc_launch_data),
    .sc_launch_ready    (sc_launch_ready),
    .sc_attr_valid      (sc_attr_valid),
    .sc_attr_data       (sc_attr_data),
    .sc_attr_tag        (sc_attr_tag),
    .sc_attr_credit     (sc_attr_credit),
    .bank_launch_valid  (launch_valid),
    .bank_launch_key    (launch_key),
    .bank_launch_entry  (launch_entry),
    .bank_launch_credit (launch_credit),
    .bank_park_valid    (park_valid),
    .bank_park_close    (park_close),
    .bank_park_entry    (park_entry),
    .bank_park_rtag     (park_rtag),
    .bank_park_port     (park_port),
    .bank_park_tile     (park_tile),
    .bank_park_credit   (park_credit),
    .bank_attr_valid    (attr_valid),
    .bank_attr_entry    (attr_entry),
    .attr_west_data     (attr_west_data),
    .attr_east_data     (attr_east_data),
    .bank_attr_done     (attr_done),
    .bank_wake_valid    (wake_valid),
    .bank_wake_rtag     (wake_rtag),
    .bank_wake_port     (wake_port),
    .bank_wake_last     (wake_last),
    .bank_wake_credit   (wake_credit),
    .stat_launch        (stat_launch),
    .stat_park          (stat_park)
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS+PARK_CHAINS] = '0;

  // return crossbar
  // Each cycle pairs the ports with banks that hold a return for them, found
  // a cycle ahead.  Every return from a bank lands in a register of its
  // queue first, to keep the bank pins off the matching, and a landed return
  // that finds no held return for its port and the port free passes by.
  for (genvar b = 0; b < BANKS; b++) begin : g_ret_queue
    vas_top_ret_queue u_ret_queue (
      .clk          (gpu_clk),
      .rst_n        (top_rst_n),
      .scan_en      (scan_en),
      .ret_valid    (ret_valid[b]),
      .ret_data     (ret_data[b]),
      .ret_rtag     (ret_rtag[b]),
      .ret_port     (ret_port[b]),
      .ret_credit   (ret_credit[b]),
      .request_next (bank_request[b]),
      .match        (bank_match[b]),
      .grant        (bank_grant[b]),
      .accept       (bank_accept[b]),
      .send_data    (send_data[b]),
      .send_rtag    (send_rtag[b]),
      .pass_request (bank_pass_request[b]),
      .pass_grant   (bank_pass_grant[b]),
      .pass_data    (pass_data[b]),
      .pass_rtag    (pass_rtag[b])
    );
  end

  vas_top_ret_match u_ret_match (
    .clk          (gpu_clk),
    .rst_n        (top_rst_n),
    .request_next (bank_request),
    .match        (bank_match)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        port_match[p][b] = bank_match[b][p];
        bank_grant[b][p] = port_grant[p][b];
        port_accept[p][b] = bank_accept[b][p];
        port_pass_request[p][b] = bank_pass_request[b][p];
        bank_pass_grant[b][p] = port_pass_grant[p][b];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_ret_port
    vas_top_ret_port u_ret_port (
      .clk          (gpu_clk),
      .rst_n        (top_rst_n),
      .scan_en      (scan_en),
      .match        (port_match[p]),
      .grant        (port_grant[p]),
      .accept       (port_accept[p]),
      .queue_data   (send_data),
      .queue_rtag   (send_rtag),
      .pass_request (port_pass_request[p]),
      .pass_grant   (port_pass_grant[p]),
      .pass_data    (pass_data),
      .pass_rtag    (pass_rtag),
      .fe_valid     (out_valid[p]),
      .fe_data      (out_data[p]),
      .fe_tag       (out_tag[p]),
      .fe_ready     (out_ready[p])
    );
  end

  // return port pins
  assign out_ready = {fe_ret3_ready, fe_ret2_ready, fe_ret1_ready, fe_ret0_ready};
  assign fe_ret0_valid = out_valid[0];
  assign fe_ret0_data = out_data[0];
  assign fe_ret0_tag = out_tag[0];
  assign fe_ret1_valid = out_valid[1];
  assign fe_ret1_data = out_data[1];
  assign fe_ret1_tag = out_tag[1];
  assign fe_ret2_valid = out_valid[2];
  assign fe_ret2_data = out_data[2];
  assign fe_ret2_tag = out_tag[2];
  assign fe_ret3_valid = out_valid[3];
  assign fe_ret3_data = out_data[3];
  assign fe_ret3_tag = out_tag[3];

  // eviction coordinator
  vas_top_evict u_evict (
    .clk             (gpu_clk),
    .rst_n           (top_rst_n),
    .ts_close_valid  (ts_close_valid),
    .ts_close_tile   (ts_close_tile),
    .ts_tile_credit  (ts_tile_credit),
    .retire_valid    (retire_valid),
    .retire_seq      (retire_seq),
    .retire_pointer  (retire_pointer),
    .record_refs     (record_refs),
    .record_launches (record_launches),
    .record_parks    (record_parks),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_issued     (read_issued),
    .read_done       (read_done),
    .read_data       (read_data)
  );

  // register port
  vas_top_reg_cfg u_reg_cfg (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (cfg_request),
    .request_we    (cfg_request_we),
    .request_addr  (cfg_request_addr),
    .request_wdata (cfg_request_wdata),
    .gpu_ack       (gpu_ack),
    .gpu_rdata     (gpu_rdata)
  );

  vas_top_regs u_regs (
    .clk             (gpu_clk),
    .rst_n           (top_rst_n),
    .cfg_request     (cfg_request),
    .request_we      (cfg_request_we),
    .request_addr    (cfg_request_addr),
    .request_wdata   (cfg_request_wdata),
    .ack             (gpu_ack),
    .rdata           (gpu_rdata),
    .ref_accepted    (ref_accepted),
    .stat_launch     (stat_launch),
    .stat_park       (stat_park),
    .stray           (stray),
    .retire_valid    (retire_valid),
    .retire_pointer  (retire_pointer),
    .bank_ready      (req_ready),
    .record_refs     (record_refs),
    .record_launches (record_launches),
    .record_parks    (record_parks),
    .read_request    (read_request),
    .read_slot       (read_slot),
    .read_issued     (read_issued),
    .read_done       (read_done),
    .read_data       (read_data)
  );

endmodule
