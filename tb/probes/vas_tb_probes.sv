module vas_tb_probes (
  input  logic        gpu_clk,
  input  logic        cfg_clk,
  input  logic        gpu_rst_n,
  input  logic        cfg_rst_n,
  input  logic        cfg_request,
  input  logic        gpu_ack,
  input  logic [31:0] gpu_rdata,
  input  logic        reg_ack
);

  bit armed;
  bit rdata_held;
  real held_since;
  real changed_at;
  real cfg_edge_at;
  real cfg_period;
  logic [31:0] rdata_seen;
  longint cycle;

  initial begin
    armed = 1'b0;
    rdata_held = 1'b0;
    held_since = 0.0;
    changed_at = 0.0;
    cfg_edge_at = -1.0;
    cfg_period = 0.0;
    rdata_seen = '0;
    cycle = 0;
  end

  function automatic void fail(input string text);
    $display("BENCH FAIL: register handshake at cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge gpu_clk)
    cycle++;

  // The flops are undefined until both domains have been reset once.
  always @(posedge gpu_rst_n or posedge cfg_rst_n)
    if (gpu_rst_n && cfg_rst_n)
      armed = 1'b1;

  // shortest cfg_clk period seen, as the clock may stop between accesses
  always @(posedge cfg_clk) begin
    if (cfg_edge_at >= 0.0 && (cfg_period == 0.0 || $realtime - cfg_edge_at < cfg_period))
      cfg_period = $realtime - cfg_edge_at;
    cfg_edge_at = $realtime;
  end

  // acknowledge kept while requested
  always @(negedge gpu_ack)
    if (armed && cfg_request)
      fail($sformatf("the gpu_clk side's acknowledge fell at %0.3f ns while the cfg_clk side's request was high",
                     $realtime));

  // Two-state simulation cannot show a flop going metastable, so the read data must be still where
  // the cfg_clk side samples them: from the acknowledge to the fall of the request, and for two
  // cfg_clk periods before the edge that loads reg_rdata.
  always @(posedge gpu_ack)
    if (!rdata_held) begin
      rdata_held = 1'b1;
      held_since = $realtime;
    end

  always @(negedge cfg_request)
    rdata_held = 1'b0;

  always @(gpu_rdata) begin
    if (armed && rdata_held && $realtime > held_since)
      fail($sformatf("the gpu_clk side's read data changed from %h to %h at %0.3f ns, after its acknowledge at %0.3f ns and before the request fell",
                     rdata_seen, gpu_rdata, $realtime, held_since));
    rdata_seen = gpu_rdata;
    changed_at = $realtime;
  end

  always @(posedge reg_ack)
    if (armed && $realtime - changed_at < 2.0 * cfg_period)
      fail($sformatf("reg_ack rose at %0.3f ns, %0.3f ns after the gpu_clk side's read data changed to %h, less than two cfg_clk periods of %0.3f ns",
                     $realtime, $realtime - changed_at, gpu_rdata, cfg_period));

endmodule

bind vas_top vas_tb_probes u_probes (
  .gpu_clk     (gpu_clk),
  .cfg_clk     (cfg_clk),
  .gpu_rst_n   (gpu_rst_n),
  .cfg_rst_n   (cfg_rst_n),
  .cfg_request (cfg_request),
  .gpu_ack     (gpu_ack),
  .gpu_rdata   (gpu_rdata),
  .reg_ack     (reg_ack)
);
