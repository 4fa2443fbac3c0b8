module vas_top_reg_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the gpu_clk side
  output logic        request,
  output logic        request_we,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        gpu_ack,
  input  logic [31:0] gpu_rdata
);

  logic req_q;
  logic ack_sync;
  logic busy;
  logic start;
  logic done;

  vas_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (gpu_ack),
    .sync_out (ack_sync)
  );

  // pin capture
  // Address and data are frozen from the start of an access to the end of
  // its handshake, so the gpu_clk side reads them without synchronizers.
  assign busy = request | reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      request_we <= reg_we;
      request_addr <= reg_addr[15:2];
      request_wdata <= reg_wdata;
    end
  end

  // four-phase handshake
  assign start = req_q & ~busy & ~ack_sync;
  assign done = request & ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= start | (request & ~ack_sync);
      reg_ack <= done | (reg_ack & req_q);
      if (done) begin
        reg_rdata <= gpu_rdata;
      end
    end
  end

endmodule
