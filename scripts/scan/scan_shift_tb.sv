// Shift mode: scan_en high, both clocks from one 100 MHz source. Expected
// chain lengths and polarities come from scan_chains.svh.
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs stay open (X), so an unknown that leaks into a chain
  // around the scan mux shows up at scan_out.
`ifdef ATU_TOP
  atu_top dut (
    .clk(clk),
    .axil_clk(clk),
    .rst_n(1'b1),
    .axil_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  atu_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int longest;
  int cycles;
  bit stimulus [CHAINS][];
  logic response [CHAINS][];

  // Walking one, alternating bits, random bits, then zeros to flush
  function automatic bit pattern(int chain, int cycle, ref int unsigned state);
    int position;

    position = cycle % longest;
    case (cycle / longest)
      0: return position == 0;
      1: return position[0];
      2: begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
      end
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 4 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h5CA7_0000 + chain + 1;
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) stimulus[chain][cycle] = pattern(chain, cycle, state);
    end

    // Drive and sample on the falling edge, half a period from the shift edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      int unknown;
      int first_error;
      int arrival;

      length = LENGTH[chain];
      errors = 0;
      unknown = 0;
      first_error = -1;
      arrival = -1;

      for (int cycle = length; cycle < cycles; cycle++) begin
        logic expected;
        expected = stimulus[chain][cycle - length] ^ INVERT[chain];
        if ($isunknown(response[chain][cycle])) unknown++;
        if (response[chain][cycle] !== expected) begin
          errors++;
          if (first_error < 0) first_error = cycle;
        end
      end
      // The walking one, of either polarity, is a lone value ahead of a run
      for (int cycle = 0; cycle + 9 < cycles && arrival < 0; cycle++) begin
        logic lone;
        lone = !$isunknown(response[chain][cycle]);
        for (int next = cycle + 1; next <= cycle + 8; next++) begin
          if (response[chain][next] !== ~response[chain][cycle]) lone = 1'b0;
        end
        if (lone) arrival = cycle;
      end

      if (errors == 0) begin
        passed++;
        $display("PASS %s chain %0d: %0d flops, %s, walking one out after %0d cycles, %0d bits compared",
                 LEVEL, chain, length, INVERT[chain] ? "inverting" : "not inverting", arrival, cycles - length);
      end else begin
        failed++;
        $display("FAIL %s chain %0d: %0d of %0d bits wrong (%0d unknown), first at cycle %0d, walking one out after %0d cycles, %0d flops expected",
                 LEVEL, chain, errors, cycles - length, unknown, first_error, arrival, length);
      end
    end

    $display("%s: %0d passed, %0d failed", LEVEL, passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed on %0d chains of %s", failed, LEVEL);
    $finish;
  end

endmodule
