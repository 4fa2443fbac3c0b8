`timescale 1ns/1ps

module scan_shift_tb;

  // chain count, lengths, inversions and the longest chain, traced from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;
  localparam logic [15:0] MARKER = 16'hF9A8;
  localparam int WINDOW = 64;

  logic scan_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_chains.dut.svh"

  always #(PERIOD / 2) scan_clock = ~scan_clock;

  // The stream is 0011 repeated, with a marker word and then the chain's
  // number, each bit followed by its complement.  Over the window it matches
  // no other chain's stream, no inversion and no shift by fewer than 56 bits,
  // and in four states the unknown start rules out the longer shifts.
  function automatic logic stream(int chain, int position);
    if (position >= 8 && position < 24) begin
      return MARKER[23 - position];
    end
    if (position >= 24 && position < 40) begin
      return chain[(position - 24) / 2] ^ position[0];
    end
    return position[1];
  endfunction

  int errors [CHAINS];
  int compared;
  bit four_state;

  initial begin
    four_state = $test$plusargs("four_state");
    foreach (errors[chain]) begin
      errors[chain] = 0;
    end
    compared = 0;

    // shift and compare
    for (int edges = 0; edges <= LONGEST + WINDOW; edges++) begin
      if (edges == 0) begin
        #1ns;
      end else begin
        @(negedge scan_clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edges - LENGTH[chain];
        automatic logic expected = stream(chain, position) ^ INVERTED[chain];
        if (position >= 0 && position < WINDOW) begin
          compared++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d of the stream left after %0d edges as %b, expected %b",
                       chain, position, edges, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        // A chain's output stays unknown until its first flop's value
        // arrives, so a shorter chain shows up here in four states.
        if (four_state && position == -1 && !$isunknown(scan_out[chain])) begin
          $display("chain %0d: scan_out is %b after %0d edges, before the stream can arrive",
                   chain, scan_out[chain], edges);
          errors[chain]++;
        end
        scan_in[chain] = stream(chain, edges);
      end
    end

    // results
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d  %5d flops  %s  %s", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverting    " : "not inverting", errors[chain] == 0 ? "pass" : "FAIL");
        if (errors[chain] != 0) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared%s", CHAINS, compared,
               four_state ? ", lengths bounded by the unknown start" : "");
    end
    $finish;
  end

endmodule
