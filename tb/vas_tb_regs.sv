module vas_tb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      gpu_cycle,

  output logic        req,
  output logic        we,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int TIMEOUT = 400;

  int errors;
  longint accesses;
  bit busy;
  logic previous_req;
  logic previous_ack;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    errors = 0;
    accesses = 0;
    busy = 1'b0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL: register master at gpu cycle %0d: %s", gpu_cycle, text);
  endfunction

  // four-phase access; ok is 0 when a cfg_clk reset ended it
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit ok);
    int waited;
    value = '0;
    ok = 1'b0;
    busy = 1'b1;
    @(posedge clk);
    if (!rst_n) begin
      busy = 1'b0;
      return;
    end
    req <= 1'b1;
    we <= write;
    addr <= address;
    wdata <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        req <= 1'b0;
        busy = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d cfg_clk cycles for %s of %h", TIMEOUT,
                       write ? "a write" : "a read", address));
        req <= 1'b0;
        busy = 1'b0;
        return;
      end
    end while (!ack);
    value = rdata;
    req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        busy = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the request fell (address %h)", address));
        busy = 1'b0;
        return;
      end
    end while (ack);
    accesses++;
    ok = 1'b1;
    busy = 1'b0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    access(1'b0, address, '0, value, ok);
    if (!ok)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit ok;
    access(1'b1, address, data, value, ok);
    if (!ok)
      fail($sformatf("write of %h did not complete", address));
  endtask

  // handshake rules seen from the master
  always @(posedge clk) begin
    if (rst_n) begin
      if (ack && !previous_ack && !previous_req)
        fail("reg_ack rose without a request");
    end
    previous_req = req;
    previous_ack = ack;
  end

endmodule
