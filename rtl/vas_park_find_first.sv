module vas_park_find_first #(
  parameter int WIDTH = 256,
  parameter int GROUP = 16
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index,
  output logic [WIDTH-1:0]         onehot
);

  localparam int GROUPS = WIDTH / GROUP;
  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int SELECT_BITS = $clog2(GROUPS);

  wire  [GROUPS-1:0]                 group_any;
  wire  [GROUPS-1:0][GROUP-1:0]      group_onehot;
  wire  [GROUPS-1:0][GROUP_BITS-1:0] group_index;
  wire  [GROUPS-1:0]                 select_onehot;
  logic [SELECT_BITS-1:0]            select_index;
  logic [GROUP_BITS-1:0]             low_index;

  // lowest request in each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0]      bits;
    logic [GROUP-1:0]      lowest;
    logic [GROUP_BITS-1:0] position;

    assign bits = request[g*GROUP +: GROUP];
    assign lowest[0] = bits[0];

    for (genvar i = 1; i < GROUP; i++) begin : g_bit
      assign lowest[i] = bits[i] & ~(|bits[i-1:0]);
    end

    always_comb begin
      position = '0;
      for (int i = 0; i < GROUP; i++) begin
        position = position | (lowest[i] ? GROUP_BITS'(i) : '0);
      end
    end

    assign group_any[g] = |bits;
    assign group_onehot[g] = lowest;
    assign group_index[g] = position;
  end

  // lowest group with a request
  assign select_onehot[0] = group_any[0];

  for (genvar g = 1; g < GROUPS; g++) begin : g_select
    assign select_onehot[g] = group_any[g] & ~(|group_any[g-1:0]);
  end

  always_comb begin
    select_index = '0;
    low_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      select_index = select_index | (select_onehot[g] ? SELECT_BITS'(g) : '0);
      low_index = low_index | (select_onehot[g] ? group_index[g] : '0);
      onehot[g*GROUP +: GROUP] = select_onehot[g] ? group_onehot[g] : '0;
    end
  end

  assign found = |group_any;
  assign index = {select_index, low_index};

endmodule
