module vas_bank_wake_queue
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 wake_valid,
  input  logic [RTAG_BITS-1:0] wake_rtag,
  input  logic [1:0]           wake_port,
  input  logic                 wake_last,
  output logic                 received,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [RTAG_BITS-1:0] head_rtag,
  output logic [1:0]           head_port,
  output logic                 head_last
);

  localparam int WIDTH = RTAG_BITS + 3;
  localparam int POINTER_BITS = $clog2(WAKE_QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(WAKE_QUEUE_DEPTH + 1);

  logic [WIDTH-1:0]        input_data;
  logic [WAKE_QUEUE_DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      received <= 1'b0;
    end else begin
      received <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= {wake_rtag, wake_port, wake_last};
  end

  // queue, never full because the park-and-launch side holds one credit per entry
  assign head_valid = (fill != '0);
  assign {head_rtag, head_port, head_last} = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (received) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + FILL_BITS'(received) - FILL_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (received) begin
      entry[write_pointer] <= input_data;
    end
  end

endmodule
