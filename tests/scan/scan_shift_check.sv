// Scan shift stimulus and check for every chain of a netlist
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 1000
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int LEAD = 80;
  localparam int TAIL = 256;
  localparam int CYCLES = MAX_LENGTH + LEAD + TAIL;

  int length [CHAINS];
  bit invert [CHAINS];
  bit stimulus [CHAINS][CYCLES + 1];
  logic response [CHAINS][CYCLES + 1];
  int cycles;
  int failures;

  // Stream of each chain
  // A walking one at cycle 8, an alternating run up to LEAD, then a
  // pseudo-random tail seeded by the chain number, so that two swapped
  // chains do not pass.
  task automatic build_stimulus(input int chain);
    logic [15:0] lfsr;
    lfsr = 16'(chain + 1) ^ 16'hACE1;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (cycle < LEAD) begin
        stimulus[chain][cycle] = (cycle == 8) || (cycle >= 16 && cycle[0]);
      end else begin
        stimulus[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  endtask

  initial begin
    int longest;
    int known;
    int wrong;
    int value;

    // expected chains
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN chain %0d: no expected length given", chain);
        failures++;
        length[chain] = 0;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        value = length[chain] % 2;
      end
      invert[chain] = value[0];
      if (length[chain] > MAX_LENGTH) begin
        $display("SCAN chain %0d: length %0d is over %0d", chain, length[chain], MAX_LENGTH);
        failures++;
      end
      if (length[chain] > longest) longest = length[chain];
      build_stimulus(chain);
    end
    cycles = longest + LEAD + TAIL;
    if (cycles > CYCLES) cycles = CYCLES;

    // shift
    // Inputs change and outputs are sampled 1 ns after each rising edge, so
    // response[c][n] is what the chain shows after n edges.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus[chain][0];
      response[chain][0] = scan_out[chain];
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // check
    // The flops start unknown, so the first known output marks the chain
    // length. From there on the output must be the stream delayed by exactly
    // that many edges, inverted once for each inverting flop.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) continue;
      known = -1;
      for (int cycle = 0; cycle <= cycles && known < 0; cycle++) begin
        if (!$isunknown(response[chain][cycle])) known = cycle;
      end
      wrong = 0;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (response[chain][cycle] !== (stimulus[chain][cycle - length[chain]] ^ invert[chain])) begin
          if (wrong < 3) begin
            $display("SCAN chain %0d: after %0d edges shows %b, expected %b", chain, cycle,
                     response[chain][cycle], stimulus[chain][cycle - length[chain]] ^ invert[chain]);
          end
          wrong++;
        end
      end
      if (known == length[chain] && wrong == 0) begin
        $display("SCAN chain %0d: length %0d inverted %0d shifted %0d bits pass", chain, known,
                 invert[chain], cycles + 1);
      end else begin
        if (known < 0) begin
          $display("SCAN chain %0d: never known, expected after %0d edges, %0d wrong bits FAIL", chain,
                   length[chain], wrong);
        end else begin
          $display("SCAN chain %0d: first known after %0d edges, expected %0d, %0d wrong bits FAIL", chain,
                   known, length[chain], wrong);
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
