// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;

  // Unknown until the first shift, so each output stays unknown for
  // exactly its chain's length.
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [30:0] pattern [CHAINS];
  int failures = 0;

  // design in shift mode
  // The reset stays inactive, and test_mode routes it past the synchronizers.
`ifdef SCAN_TOP
  encap_table dut (
    .clk(clk),
    .clk_reg(clk),
    .rst_n(1'b1),
    .rst_reg_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  encap_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // Icarus misreads $isunknown on an unpacked array element, so the bit is compared instead.
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  initial begin
    // read the expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan: no length given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] >= CYCLES) begin
        $display("scan: chain %0d length %0d outside 1 to %0d", chain, length[chain], CYCLES - 1);
        $display("SCAN FAIL");
        $finish;
      end
      pattern[chain] = 31'h5a5a_0001 ^ (31'(chain) * 31'd7919);
    end
    $display("scan: shifting %0d cycles through %0d chains at %0.1f ns", CYCLES, CHAINS, PERIOD_NS);

    // shift a PRBS31 sequence into every chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
        $fflush;
      end
    end

    // A chain of length L returns bit t at sample t + L, inverted once per
    // SDFH, and its output stays unknown until then.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int unknown;
      int first_known;
      string result;
      compared = 0;
      wrong = 0;
      unknown = 0;
      first_known = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (first_known < 0 && known(seen[chain][cycle])) begin
          first_known = cycle;
        end
      end
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
        compared++;
        if (!known(seen[chain][cycle])) begin
          unknown++;
        end else if (seen[chain][cycle] !== expected) begin
          wrong++;
        end
      end
      result = "ok";
      if (wrong != 0 || unknown != 0 || first_known != length[chain]) begin
        result = "FAIL";
        failures++;
      end
      $display("scan: chain %0d length %0d: %0d bits compared, %0d wrong, %0d unknown, first known output at cycle %0d: %s",
               chain, length[chain], compared, wrong, unknown, first_known, result);
      $fflush;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
