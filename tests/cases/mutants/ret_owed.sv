// The mutant of vas_top 6 drops bit 3 of the owed count's next value. This
// check asserts that the bit is 0 in every reachable state of the design's
// return path, so that the mutant follows the design in every cycle. The
// other assertions are the credit balance and the queue's bookkeeping, which
// the induction needs as lemmas.
module ret_owed
  import vas_pkg::*;
(
  input  logic                            clk,
  input  logic [BANKS-1:0]                send,
  input  logic [BANKS-1:0][ATTR_BITS-1:0] send_data,
  input  logic [BANKS-1:0][RTAG_BITS-1:0] send_rtag,
  input  logic [BANKS-1:0][1:0]           send_port,
  input  logic [PORTS-1:0]                fe_ready
);

  localparam int DEPTH = RET_QUEUE_DEPTH - 1;

  logic [1:0] cycle = '0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign rst_n = cycle >= 2'd2;

  ret_path u_path (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .send      (send),
    .send_data (send_data),
    .send_rtag (send_rtag),
    .send_port (send_port),
    .sent      (),
    .fe_valid  (),
    .fe_data   (),
    .fe_tag    (),
    .fe_ready  (fe_ready)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0]            owed;
    logic [3:0]            due;
    logic [3:0]            owed_next;
    logic [DEPTH-1:0]      valid;
    logic [PORTS-1:0][DEPTH-1:0] oldest;
    logic [DEPTH-1:0][DEPTH-1:0] older;
    logic [DEPTH-1:0][1:0] entry_port;
    logic [PORTS-1:0]      held;
    logic [PORTS-1:0]      match;
    logic [4:0]            places;

    assign owed = u_path.g_ret_queue[b].u_ret_queue.owed;
    assign due = u_path.g_ret_queue[b].u_ret_queue.due;
    assign valid = u_path.g_ret_queue[b].u_ret_queue.valid;
    assign oldest = u_path.g_ret_queue[b].u_ret_queue.oldest;
    assign older = u_path.g_ret_queue[b].u_ret_queue.older;
    assign entry_port = u_path.g_ret_queue[b].u_ret_queue.entry_port;
    assign held = u_path.g_ret_queue[b].u_ret_queue.held;
    assign match = u_path.bank_match[b];
    assign owed_next = due - 4'(due != '0);

    // places of the queue: free at the bank, credits on their way back,
    // returns on their way in, landed and held
    assign places = 5'(u_path.send_count[b]) + 5'(u_path.ret_credit_q[b]) + 5'(u_path.ret_credit[b])
      + 5'(owed) + 5'(u_path.ret_valid[b]) + 5'(u_path.g_ret_queue[b].u_ret_queue.land_valid)
      + 5'($countones(valid));

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!owed_next[3]);
        assert (places == 5'(RET_QUEUE_DEPTH));
        assert ((match & (match - 1)) == '0);
        assert ((match & ~held) == '0);
        for (int p = 0; p < PORTS; p++) begin
          assert ((oldest[p] & (oldest[p] - 1)) == '0);
          assert ((oldest[p] & ~valid) == '0);
          assert (held[p] == (oldest[p] != '0));
          for (int i = 0; i < DEPTH; i++) begin
            if (oldest[p][i]) begin
              assert (entry_port[i] == 2'(p));
            end
          end
        end
        for (int i = 0; i < DEPTH; i++) begin
          for (int j = 0; j < DEPTH; j++) begin
            if (i != j && valid[i] && valid[j]) begin
              assert (older[i][j] != older[j][i]);
            end
          end
        end
      end
    end
  end

endmodule
