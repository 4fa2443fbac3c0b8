// The banks are reduced to their send side: a bank may send any return in
// any cycle that its send pool allows, as vas_bank's output does with
// send_ok, and ret_credit comes back through the bank's pin register.
module ret_path
  import vas_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [BANKS-1:0]                 send,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]  send_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0]  send_rtag,
  input  logic [BANKS-1:0][1:0]            send_port,
  output logic [BANKS-1:0]                 sent,

  output logic [PORTS-1:0]                 fe_valid,
  output logic [PORTS-1:0][ATTR_BITS-1:0]  fe_data,
  output logic [PORTS-1:0][RTAG_BITS-1:0]  fe_tag,
  input  logic [PORTS-1:0]                 fe_ready
);

  localparam int SEND_WIDTH = $clog2(RET_QUEUE_DEPTH + 1);

  logic [BANKS-1:0]                 ret_valid;
  logic [BANKS-1:0][ATTR_BITS-1:0]  ret_data;
  logic [BANKS-1:0][RTAG_BITS-1:0]  ret_rtag;
  logic [BANKS-1:0][1:0]            ret_port;
  logic [BANKS-1:0]                 ret_credit;
  logic [BANKS-1:0]                 ret_credit_q;
  logic [BANKS-1:0][SEND_WIDTH-1:0] send_count;

  logic [BANKS-1:0][PORTS-1:0]      bank_request;
  logic [BANKS-1:0][PORTS-1:0]      bank_match;
  logic [BANKS-1:0][PORTS-1:0]      bank_grant;
  logic [BANKS-1:0][PORTS-1:0]      bank_accept;
  logic [BANKS-1:0][ATTR_BITS-1:0]  queue_data;
  logic [BANKS-1:0][RTAG_BITS-1:0]  queue_rtag;
  logic [BANKS-1:0][PORTS-1:0]      bank_pass_request;
  logic [BANKS-1:0][PORTS-1:0]      bank_pass_grant;
  logic [BANKS-1:0][ATTR_BITS-1:0]  pass_data;
  logic [BANKS-1:0][RTAG_BITS-1:0]  pass_rtag;
  logic [PORTS-1:0][BANKS-1:0]      port_match;
  logic [PORTS-1:0][BANKS-1:0]      port_grant;
  logic [PORTS-1:0][BANKS-1:0]      port_accept;
  logic [PORTS-1:0][BANKS-1:0]      port_pass_request;
  logic [PORTS-1:0][BANKS-1:0]      port_pass_grant;

  // send side of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vas_bank_pool #(
      .SIZE (RET_QUEUE_DEPTH)
    ) u_send_pool (
      .clk      (clk),
      .reset_n  (rst_n),
      .used     (2'(sent[b])),
      .returned (2'(ret_credit_q[b])),
      .count    (send_count[b])
    );

    assign sent[b] = send[b] & ((send_count[b] != '0) | ret_credit_q[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ret_credit_q[b] <= 1'b0;
        ret_valid[b] <= 1'b0;
      end else begin
        ret_credit_q[b] <= ret_credit[b];
        ret_valid[b] <= sent[b];
      end
    end

    always_ff @(posedge clk) begin
      ret_data[b] <= send_data[b];
      ret_rtag[b] <= send_rtag[b];
      ret_port[b] <= send_port[b];
    end
  end

  // return crossbar, wired as in vas_top
  for (genvar b = 0; b < BANKS; b++) begin : g_ret_queue
    vas_top_ret_queue u_ret_queue (
      .clk          (clk),
      .rst_n        (rst_n),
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
      .send_data    (queue_data[b]),
      .send_rtag    (queue_rtag[b]),
      .pass_request (bank_pass_request[b]),
      .pass_grant   (bank_pass_grant[b]),
      .pass_data    (pass_data[b]),
      .pass_rtag    (pass_rtag[b])
    );
  end

  vas_top_ret_match u_ret_match (
    .clk          (clk),
    .rst_n        (rst_n),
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
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .match        (port_match[p]),
      .grant        (port_grant[p]),
      .accept       (port_accept[p]),
      .queue_data   (queue_data),
      .queue_rtag   (queue_rtag),
      .pass_request (port_pass_request[p]),
      .pass_grant   (port_pass_grant[p]),
      .pass_data    (pass_data),
      .pass_rtag    (pass_rtag),
      .fe_valid     (fe_valid[p]),
      .fe_data      (fe_data[p]),
      .fe_tag       (fe_tag[p]),
      .fe_ready     (fe_ready[p])
    );
  end

endmodule
