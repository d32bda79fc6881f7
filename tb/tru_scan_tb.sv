`timescale 1ns / 1ps

module tru_scan_tb;
  parameter LEVEL = "tru_top";                   // untyped: Icarus fails on string parameters of unequal length

  localparam int CHAINS = LEVEL == "tru_top" ? 24 : 4;
  localparam real HALF_PERIOD_NS = 5.0;          // 100 MHz shift clock
  localparam real EARLY_NS = 0.05;               // before the annotated clock to output delay
  localparam int EXTRA_BITS = 64;                // pattern bits beyond the longest chain
  localparam int MAX_BITS = 16384;
  localparam int SHOWN = 4;                      // mismatches printed for each chain

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // LEVEL UNDER TEST
  // Every other input is left open. With scan_en high no flop takes its D
  // input and every clock gate is open, so none of them can reach a chain.
  // The SDF gives each scan flop its only delay, from clock to output.
  string sdf_file;
  bit annotated;

  if (LEVEL == "tru_top") begin : g_top
    tru_top dut (.clk_core(clock), .clk_cfg(clock), .scan_en(1'b1), .test_mode(1'b1),
                 .scan_in(scan_in), .scan_out(scan_out));
    initial if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1'b1;
    end
  end else if (LEVEL == "tru_tx") begin : g_tx
    tru_tx dut (.clk_core(clock), .scan_en(1'b1), .test_mode(1'b1),
                .scan_in(scan_in), .scan_out(scan_out));
    initial if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1'b1;
    end
  end else if (LEVEL == "tru_bank") begin : g_bank
    tru_bank dut (.clk_core(clock), .scan_en(1'b1), .test_mode(1'b1),
                  .scan_in(scan_in), .scan_out(scan_out));
    initial if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1'b1;
    end
  end

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int parity [CHAINS];
  int longest;
  int pattern_bits;
  int cycles;
  int value;
  int failures;
  string name;

  task automatic read_chains();
    if (!$value$plusargs("chains=%d", value) || value != CHAINS) begin
      $display("FAIL chains: the netlist trace gives %0d chains, %s has %0d", value, LEVEL, CHAINS);
      failures++;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("FAIL chain %0d: no length from the netlist trace", k);
        failures++;
        value = 1;
      end
      length[k] = value;
      name = $sformatf("parity%0d=%%d", k);
      if (!$value$plusargs(name, value) || value > 1) begin
        $display("FAIL chain %0d: no parity from the netlist trace", k);
        failures++;
      end
      parity[k] = value;
      if (length[k] > longest) longest = length[k];
    end
    pattern_bits = longest + EXTRA_BITS;
    cycles = longest + pattern_bits;
    if (cycles > MAX_BITS) begin
      $display("FAIL chains: %0d shifts exceed the bench's %0d", cycles, MAX_BITS);
      failures++;
      cycles = MAX_BITS;
    end
  endtask

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so a chain that delivers
  // another chain's bits, or its own in another order, mismatches.
  bit pattern [CHAINS][MAX_BITS];

  task automatic make_patterns();
    logic [31:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0101_0101);
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][t] = state[0];
      end
    end
  endtask

  // SHIFT AND COMPARE
  // The pattern is longer than every chain, and every chain delivers all of it.
  // After shift n, the last flop of a chain of length L holds the bit applied
  // before shift n - L + 1. The flops start unknown, so the first known bit
  // on scan_out also measures the length.
  logic [CHAINS-1:0] before_edge;
  int early_changes;
  int first_known [CHAINS];
  string polarity [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    failures = 0;
    early_changes = 0;
    clock = 1'b0;
    scan_in = '0;
    #0;
    if (!annotated) begin
      $display("FAIL delays: no +sdf= file given");
      failures++;
    end
    read_chains();
    make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      mismatches[k] = 0;
      compared[k] = 0;
    end

    for (int shift = 1; shift <= cycles; shift++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][shift - 1];
      #HALF_PERIOD_NS;
      before_edge = scan_out;
      clock = 1'b1;
      #EARLY_NS;
      if (scan_out !== before_edge) early_changes++;
      #(HALF_PERIOD_NS - EARLY_NS);
      clock = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) first_known[k] = shift;
        if (shift < length[k]) continue;
        expected = pattern[k][shift - length[k]] ^ parity[k][0];
        compared[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (mismatches[k] <= SHOWN)
            $display("     chain %0d shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     k, shift, scan_out[k], expected, shift - length[k]);
        end
      end
    end

    // RESULTS
    // A scan_out that moves with the clock edge itself shows that the flops
    // took no delay from the SDF, and the shift could race the clock tree.
    if (early_changes == 0) begin
      $display("PASS delays: no scan_out moved within %0.2f ns of a clock edge", EARLY_NS);
    end else begin
      $display("FAIL delays: scan_out moved within %0.2f ns of %0d clock edges", EARLY_NS, early_changes);
      failures++;
    end
    for (int k = 0; k < CHAINS; k++) begin
      polarity[k] = parity[k] ? "inverted" : "not inverted";
      if (mismatches[k] == 0 && first_known[k] == length[k] && compared[k] >= pattern_bits) begin
        $display("PASS chain %0d shift: %0d of %0d bits delivered %s, first known bit after shift %0d (netlist %0d flops)",
                 k, compared[k], compared[k], polarity[k], first_known[k], length[k]);
      end else begin
        $display("FAIL chain %0d shift: %0d of %0d bits mismatch (expected %s), first known bit after shift %0d (netlist %0d flops)",
                 k, mismatches[k], compared[k], polarity[k], first_known[k], length[k]);
        failures++;
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS %s: %0d chains, %0d shifts", LEVEL, CHAINS, cycles);
    else $display("SCAN SHIFT FAIL %s: %0d failed items", LEVEL, failures);
    $finish;
  end
endmodule
