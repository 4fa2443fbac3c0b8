module vas_top_regs
  import vas_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // held request from the register port front end
  input  logic                 cfg_request,
  input  logic                 request_we,
  input  logic [15:2]          request_addr,
  input  logic [31:0]          request_wdata,
  output logic                 ack,
  output logic [31:0]          rdata,

  // events
  input  logic [PORTS-1:0]     ref_accepted,
  input  logic                 stat_launch,
  input  logic                 stat_park,
  input  logic [BANKS-1:0]     stray,
  input  logic                 retire_valid,

  // status
  input  logic [SEQ_BITS-1:0]  retire_pointer,
  input  logic [BANKS-1:0]     bank_ready,

  // tile records
  output logic [21:0]          record_refs,
  output logic [20:0]          record_launches,
  output logic [20:0]          record_parks,
  output logic                 read_request,
  output logic [TILE_BITS-1:0] read_slot,
  input  logic                 read_issued,
  input  logic                 read_done,
  input  logic [63:0]          read_data
);

  typedef enum logic [1:0] {
    IDLE,
    TILE_REQUEST,
    TILE_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic [31:0] scratch;
  logic [31:0] refs;
  logic [31:0] launches;
  logic [31:0] parks;
  logic [31:0] strays;
  logic [31:0] retires;

  logic [BANKS-1:0] stray_q;
  logic [BANKS-1:0] bank_ready_q;
  logic             launch_q;
  logic             park_q;
  logic [2:0]       ref_increment;
  logic [2:0]       stray_increment;

  logic [13:0]      word_addr;
  logic             tile_access;
  logic             write_scratch;
  logic             clear_strays;
  logic [31:0]      register_value;

  // The request's synchronizer is not reset with the gpu_clk logic, so that
  // the access sequence sees through a reset whether the request has fallen.
  vas_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cfg_request),
    .sync_out (request)
  );

  // event capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= '0;
      launch_q <= 1'b0;
      park_q <= 1'b0;
    end else begin
      stray_q <= stray;
      launch_q <= stat_launch;
      park_q <= stat_park;
    end
  end

  always_ff @(posedge clk) begin
    bank_ready_q <= bank_ready;
  end

  always_comb begin
    ref_increment = '0;
    stray_increment = '0;
    for (int i = 0; i < PORTS; i++) begin
      ref_increment = ref_increment + 3'(ref_accepted[i]);
    end
    for (int b = 0; b < BANKS; b++) begin
      stray_increment = stray_increment + 3'(stray_q[b]);
    end
  end

  // address decode
  assign word_addr = request_addr[15:2];
  assign tile_access = (request_addr[15:10] == REG_TILE_BASE[15:10]);
  assign write_scratch = (state == IDLE) & request & request_we & (word_addr == REG_SCRATCH[15:2]);
  assign clear_strays = (state == IDLE) & request & request_we & (word_addr == REG_STRAYS[15:2]);

  always_comb begin
    case (word_addr)
      REG_ID[15:2]: register_value = ID_VALUE;
      REG_STATUS[15:2]: register_value = {20'd0, bank_ready_q, retire_pointer};
      REG_SCRATCH[15:2]: register_value = scratch;
      REG_REFS[15:2]: register_value = refs;
      REG_LAUNCHES[15:2]: register_value = launches;
      REG_PARKS[15:2]: register_value = parks;
      REG_STRAYS[15:2]: register_value = strays;
      REG_RETIRES[15:2]: register_value = retires;
      default: register_value = '0;
    endcase
  end

  // counters
  // A clear of STRAYS keeps the strays counted in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      refs <= '0;
      launches <= '0;
      parks <= '0;
      strays <= '0;
      retires <= '0;
    end else begin
      if (write_scratch) begin
        scratch <= request_wdata;
      end
      refs <= refs + 32'(ref_increment);
      launches <= launches + 32'(launch_q);
      parks <= parks + 32'(park_q);
      strays <= (clear_strays ? 32'd0 : strays) + 32'(stray_increment);
      retires <= retires + 32'(retire_valid);
    end
  end

  assign record_refs = refs[21:0];
  assign record_launches = launches[20:0];
  assign record_parks = parks[20:0];

  // access sequence
  // A request that falls before its tile read has been issued is dropped,
  // which returns the port to idle after a register port reset.  A reset
  // serves no request and abandons a tile read, but keeps an acknowledge
  // already raised until its request falls: the cfg_clk side may be sampling
  // it, and rdata stays as read until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (state != DONE || !request) begin
        state <= IDLE;
        ack <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request && tile_access && !request_we) begin
            state <= TILE_REQUEST;
          end else if (request) begin
            state <= DONE;
            ack <= 1'b1;
          end
        end
        TILE_REQUEST: begin
          if (!request) begin
            state <= IDLE;
          end else if (read_issued) begin
            state <= TILE_WAIT;
          end
        end
        TILE_WAIT: begin
          if (read_done && request) begin
            state <= DONE;
            ack <= 1'b1;
          end else if (read_done) begin
            state <= IDLE;
          end
        end
        DONE: begin
          if (!request) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // held
    end else if (state == IDLE && request) begin
      rdata <= tile_access ? 32'd0 : register_value;
    end else if (state == TILE_WAIT && read_done) begin
      rdata <= request_addr[2] ? read_data[63:32] : read_data[31:0];
    end
  end

  assign read_request = (state == TILE_REQUEST) & request;
  assign read_slot = request_addr[9:3];

endmodule
