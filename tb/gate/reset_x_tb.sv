`timescale 1ns/1ps

module reset_x_tb;

  import vas_pkg::*;

  localparam realtime GPU_PERIOD = 1.176ns;
  localparam realtime CFG_PERIOD = 5ns;
  localparam int CONTROLS = 11;
  localparam int SETTLE_EDGES = 4;
  localparam int RELEASE_EDGES = 4;

  // clocks and resets

  logic gpu_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #(GPU_PERIOD / 2) gpu_clk = ~gpu_clk;

  initial begin
    #0.37ns;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // inputs

  logic [PORTS-1:0]                fe_ref_valid;
  logic [PORTS-1:0][REF_BITS-1:0]  fe_ref_data;
  logic [PORTS-1:0]                fe_ret_ready;
  logic                            sc_launch_ready;
  logic                            sc_attr_valid;
  logic [ATTR_BITS-1:0]            sc_attr_data;
  logic [SC_TAG_BITS-1:0]          sc_attr_tag;
  logic                            ts_close_valid;
  logic [TILE_BITS-1:0]            ts_close_tile;
  logic                            reg_req;
  logic                            reg_we;
  logic [15:0]                     reg_addr;
  logic [31:0]                     reg_wdata;
  logic                            scan_en;
  logic                            scan_mode;
  logic [SCAN_CHAINS-1:0]          scan_in;

  // outputs

  wire [PORTS-1:0]                 fe_ref_ready;
  wire [PORTS-1:0]                 fe_ret_valid;
  wire [PORTS-1:0][ATTR_BITS-1:0]  fe_ret_data;
  wire [PORTS-1:0][RTAG_BITS-1:0]  fe_ret_tag;
  wire                             sc_launch_valid;
  wire [LAUNCH_BITS-1:0]           sc_launch_data;
  wire                             sc_attr_credit;
  wire                             ts_tile_credit;
  wire                             reg_ack;
  wire [31:0]                      reg_rdata;
  wire [SCAN_CHAINS-1:0]           scan_out;

  vas_top dut (
    .gpu_clk         (gpu_clk),
    .cfg_clk         (cfg_clk),
    .gpu_rst_n       (gpu_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .fe_ref0_valid   (fe_ref_valid[0]),
    .fe_ref0_data    (fe_ref_data[0]),
    .fe_ref0_ready   (fe_ref_ready[0]),
    .fe_ref1_valid   (fe_ref_valid[1]),
    .fe_ref1_data    (fe_ref_data[1]),
    .fe_ref1_ready   (fe_ref_ready[1]),
    .fe_ref2_valid   (fe_ref_valid[2]),
    .fe_ref2_data    (fe_ref_data[2]),
    .fe_ref2_ready   (fe_ref_ready[2]),
    .fe_ref3_valid   (fe_ref_valid[3]),
    .fe_ref3_data    (fe_ref_data[3]),
    .fe_ref3_ready   (fe_ref_ready[3]),
    .fe_ret0_valid   (fe_ret_valid[0]),
    .fe_ret0_data    (fe_ret_data[0]),
    .fe_ret0_tag     (fe_ret_tag[0]),
    .fe_ret0_ready   (fe_ret_ready[0]),
    .fe_ret1_valid   (fe_ret_valid[1]),
    .fe_ret1_data    (fe_ret_data[1]),
    .fe_ret1_tag     (fe_ret_tag[1]),
    .fe_ret1_ready   (fe_ret_ready[1]),
    .fe_ret2_valid   (fe_ret_valid[2]),
    .fe_ret2_data    (fe_ret_data[2]),
    .fe_ret2_tag     (fe_ret_tag[2]),
    .fe_ret2_ready   (fe_ret_ready[2]),
    .fe_ret3_valid   (fe_ret_valid[3]),
    .fe_ret3_data    (fe_ret_data[3]),
    .fe_ret3_tag     (fe_ret_tag[3]),
    .fe_ret3_ready   (fe_ret_ready[3]),
    .sc_launch_valid (sc_launch_valid),
    .sc_launch_data  (sc_launch_data),
    .sc_launch_ready (sc_launch_ready),
    .sc_attr_valid   (sc_attr_valid),
    .sc_attr_data    (sc_attr_data),
    .sc_attr_tag     (sc_attr_tag),
    .sc_attr_credit  (sc_attr_credit),
    .ts_close_valid  (ts_close_valid),
    .ts_close_tile   (ts_close_tile),
    .ts_tile_credit  (ts_tile_credit),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // control outputs of the gpu_clk side
  wire [CONTROLS-1:0] gpu_control = {fe_ref_ready, fe_ret_valid, sc_launch_valid, sc_attr_credit, ts_tile_credit};

  function automatic string control_name(int index);
    if (index >= 7) begin
      return $sformatf("fe_ref%0d_ready", index - 7);
    end
    if (index >= 3) begin
      return $sformatf("fe_ret%0d_valid", index - 3);
    end
    return index == 2 ? "sc_launch_valid" : index == 1 ? "sc_attr_credit" : "ts_tile_credit";
  endfunction

  // The data inputs stay unknown throughout.  The fe_ref, sc_attr and
  // ts_close valids are unknown while the gpu_clk side is in reset, which
  // ignores them, and low once it leaves.
  task automatic drive_idle(bit in_reset);
    fe_ref_valid = in_reset ? 'x : '0;
    sc_attr_valid = in_reset ? 1'bx : 1'b0;
    ts_close_valid = in_reset ? 1'bx : 1'b0;
  endtask

  initial begin
    fe_ref_data = 'x;
    fe_ret_ready = '1;
    sc_launch_ready = 1'b1;
    sc_attr_data = 'x;
    sc_attr_tag = 'x;
    ts_close_tile = 'x;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;
    drive_idle(1'b1);
  end

  // edges in and out of reset

  int gpu_reset_edges = 0;
  int gpu_release_edges = 0;
  int cfg_reset_edges = 0;
  bit gpu_armed = 1'b0;
  bit cfg_armed = 1'b0;

  always @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      gpu_reset_edges <= gpu_reset_edges + 1;
      gpu_release_edges <= 0;
    end else begin
      gpu_reset_edges <= 0;
      gpu_release_edges <= gpu_release_edges + 1;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_edges <= cfg_rst_n ? 0 : cfg_reset_edges + 1;
  end

  // checks, between the rising edges

  int errors = 0;
  int checks = 0;
  int attr_credits = 0;
  int tile_credits = 0;
  int first_high = -1;

  always @(negedge gpu_clk) begin
    if (!gpu_rst_n && gpu_reset_edges >= SETTLE_EDGES) begin
      gpu_armed = 1'b1;
    end
    if (gpu_armed) begin
      checks++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(gpu_control[index])) begin
          report($sformatf("%s is %b", control_name(index), gpu_control[index]));
        end else if (gpu_control[index] && !gpu_rst_n && gpu_reset_edges >= SETTLE_EDGES) begin
          report($sformatf("%s is high %0d edges into the reset", control_name(index), gpu_reset_edges));
        end else if (gpu_control[index] && gpu_rst_n && gpu_release_edges < RELEASE_EDGES) begin
          report($sformatf("%s is high %0d edges after the release", control_name(index), gpu_release_edges));
        end
      end
      if (gpu_rst_n) begin
        if (first_high < 0 && gpu_control != '0) begin
          first_high = gpu_release_edges;
        end
        attr_credits += sc_attr_credit === 1'b1;
        tile_credits += ts_tile_credit === 1'b1;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n && cfg_reset_edges >= SETTLE_EDGES) begin
      cfg_armed = 1'b1;
    end
    if (cfg_armed) begin
      checks++;
      if ($isunknown(reg_ack)) begin
        report($sformatf("reg_ack is %b", reg_ack));
      end else if (reg_ack && !cfg_rst_n && cfg_reset_edges >= SETTLE_EDGES) begin
        report($sformatf("reg_ack is high %0d edges into the cfg_clk reset", cfg_reset_edges));
      end
    end
  end

  function automatic void report(string message);
    if (errors < 20) begin
      $display("%t  %s", $realtime, message);
    end
    errors++;
  endfunction

  // sequence

  task automatic gpu_cycles(int count);
    repeat (count) @(posedge gpu_clk);
  endtask

  task automatic gpu_reset(int length);
    #0.21ns;
    gpu_rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(posedge gpu_clk);
    #0.1ns;
    drive_idle(1'b1);
    repeat (length - SETTLE_EDGES) @(posedge gpu_clk);
    #0.3ns;
    gpu_rst_n = 1'b1;
    drive_idle(1'b0);
  endtask

  task automatic credit_counts(string phase);
    $display("%s: first control output high %0d edges after the release, %0d attribute credits and %0d tile credits granted",
             phase, first_high, attr_credits, tile_credits);
    first_high = -1;
    attr_credits = 0;
    tile_credits = 0;
  endtask

  initial begin
    // power-up, both resets held from the start and released apart
    #41.3ns;
    cfg_rst_n = 1'b1;
    #3.1ns;
    gpu_rst_n = 1'b1;
    drive_idle(1'b0);
    gpu_cycles(300);
    credit_counts("after power-up");

    // gpu_clk reset alone
    gpu_reset(20);
    gpu_cycles(300);
    credit_counts("after the gpu_clk reset");

    // cfg_clk reset alone
    #1.9ns;
    cfg_rst_n = 1'b0;
    #31.2ns;
    cfg_rst_n = 1'b1;

    // a read of ID in the first cycle after the release
    @(posedge cfg_clk);
    reg_we <= 1'b0;
    reg_addr <= REG_ID;
    reg_req <= 1'b1;
    fork
      wait (reg_ack === 1'b1);
      repeat (64) @(posedge cfg_clk);
    join_any
    disable fork;
    if (reg_ack !== 1'b1) begin
      report("reg_ack did not rise for a read of ID");
    end else if (reg_rdata !== ID_VALUE) begin
      report($sformatf("ID reads as %h", reg_rdata));
    end
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    reg_we <= 1'bx;
    reg_addr <= 'x;
    fork
      wait (reg_ack === 1'b0);
      repeat (64) @(posedge cfg_clk);
    join_any
    disable fork;
    if (reg_ack !== 1'b0) begin
      report("reg_ack did not fall after the read");
    end
    repeat (16) @(posedge cfg_clk);

    if (!gpu_armed || !cfg_armed) begin
      report("the checks never started");
    end
    if (errors != 0) begin
      $fatal(1, "RESET X FAIL: %0d findings in %0d checks", errors, checks);
    end
    $display("RESET X PASS: %0d checks of %0d control outputs", checks, CONTROLS + 1);
    $finish;
  end

endmodule
