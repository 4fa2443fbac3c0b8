module vas_park_store
  import vas_pkg::*;
(
  input  logic                   clk,

  // park writes, one candidate per SRAM
  input  logic [1:0]             write_valid,
  input  logic [1:0][7:0]        write_index,
  input  logic [1:0][63:0]       write_data,

  // walk read, from a register or the last read's next pointer
  input  logic                   read_valid,
  input  logic [RECORD_BITS-1:0] read_record,

  output logic [63:0]            even_data,
  output logic [63:0]            odd_data
);

  wire [1:0][63:0] read_data;

  // even records in one SRAM, odd records in the other
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    // a park never writes the SRAM that the walk reads in the same cycle
    assign write_here = write_valid[parity];
    assign read_here = read_valid && read_record[0] == 1'(parity);
    assign address = read_here ? read_record[RECORD_BITS-1:1] : write_index[parity];

    vas_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (write_data[parity]),
      .rdata (read_data[parity])
    );
  end

  assign even_data = read_data[0];
  assign odd_data = read_data[1];

endmodule
