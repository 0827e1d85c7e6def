// Shift testbench for the scan chains of pwo_slice or, with TOP_LEVEL, tain_pwo
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int RUN = 64;
  localparam int MARGIN = 64;

  // One 10 ns shift clock on both clock ports, as the shift constraints declare
  localparam int PERIOD = 10000;

  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional inputs are left floating, so any path from them into a
  // chain shows up at scan_out as X.
`ifdef TOP_LEVEL
  tain_pwo dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  pwo_slice dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  integer            length [CHAINS];
  integer            inverts [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];
  integer            longest;
  integer            cycles;

  // Stimulus, one bit per chain and cycle
  // A run of ones and a run of zeros, then a 31-bit PRBS seeded per chain.
  function automatic logic next_bit(input int chain, input int cycle);
    if (cycle < RUN) return 1'b1;
    if (cycle < 2 * RUN) return 1'b0;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return lfsr[chain][0];
  endfunction

  // Chain lengths and inversion from the netlist trace
  initial begin
    string  name;
    integer value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL  no +length%0d given", k);
        $finish;
      end
      length[k] = value;
      name = $sformatf("inverts%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL  no +inverts%0d given", k);
        $finish;
      end
      inverts[k] = value;
      if (length[k] > longest) longest = length[k];
      lfsr[k] = 32'h1 + 32'h9E37 * k;
    end
    cycles = 2 * longest + 2 * RUN + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // Shift
  // scan_in changes on the falling edge and scan_out is sampled just before
  // the next one, so after rising edge i it shows the bit sent on cycle i - L + 1.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[cycle][k] = next_bit(k, cycle);
      end
      scan_in = sent[cycle];
      #(PERIOD / 2 - 1) clk = 1'b1;
      #(PERIOD / 2 - 1) seen[cycle] = scan_out;
      #1 clk = 1'b0;
      #1;
    end
    judge();
    $finish;
  end

  // Results
  task automatic judge();
    integer errors;
    integer unknown;
    integer checked;
    integer failed;
    logic   expected;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors = 0;
      unknown = 0;
      checked = 0;
      for (int cycle = length[k] - 1; cycle < cycles; cycle++) begin
        expected = sent[cycle - length[k] + 1][k] ^ (inverts[k] != 0);
        checked++;
        if (seen[cycle][k] !== 1'b0 && seen[cycle][k] !== 1'b1) begin
          if (unknown < 4) $display("  chain %0d cycle %0d: scan_out is %b", k, cycle, seen[cycle][k]);
          unknown++;
        end else if (seen[cycle][k] !== expected) begin
          if (errors < 4) $display("  chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, seen[cycle][k], expected);
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown",
               k, length[k], inverts[k] ? "inverting" : "not inverting", checked, errors, unknown);
      if (errors || unknown) begin
        failed++;
        explain(k);
      end
    end
    if (failed) $display("FAIL  scan shift: %0d of %0d chains wrong", failed, CHAINS);
    else $display("PASS  scan shift: %0d chains, %0d cycles", CHAINS, cycles);
  endtask

  // For a wrong chain, the length and inversion that the output does match, if any
  task automatic explain(input int k);
    integer hits;
    for (int offset = -4; offset <= 4; offset++) begin
      for (int flip = 0; flip < 2; flip++) begin
        hits = 0;
        for (int cycle = longest + 4; cycle < cycles; cycle++) begin
          if (seen[cycle][k] === (sent[cycle - length[k] - offset + 1][k] ^ (flip != 0))) hits++;
        end
        if (hits == cycles - longest - 4) begin
          $display("  chain %0d behaves as %0d flops, %s", k, length[k] + offset, flip ? "inverting" : "not inverting");
        end
      end
    end
  endtask

endmodule
