// Shift run through every scan chain of the gate netlist, against the lengths traced in the netlist.
`timescale 1ns / 10ps

module scan_shift_tb;
  localparam int CHAINS = 40;
  localparam int PATTERN_BITS = 32;
  localparam real PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs are held still; with scan_en high every flop takes its scan input.
  wragby_amc dut (
    .clk(clk),
    .rst_n(1'b0),
    .ingress0_valid(1'b0),
    .ingress0_data('0),
    .ingress0_ready(),
    .ingress1_valid(1'b0),
    .ingress1_data('0),
    .ingress1_ready(),
    .ingress2_valid(1'b0),
    .ingress2_data('0),
    .ingress2_ready(),
    .ingress3_valid(1'b0),
    .ingress3_data('0),
    .ingress3_ready(),
    .egress0_valid(),
    .egress0_data(),
    .egress0_header(),
    .egress0_ready(1'b0),
    .egress1_valid(),
    .egress1_data(),
    .egress1_header(),
    .egress1_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN DESCRIPTION
  // One line a chain: index, flops, and 1 where the chain inverts (odd count of QN stages and inverters).
  int length [CHAINS];
  bit inverts [CHAINS];
  bit described [CHAINS];
  int longest = 0;

  // PATTERN
  // Alternating bits, a walking one and the chain's index with its complement, so that two chains
  // that trade places cannot both match.
  function automatic bit pattern(int chain, int position);
    if (position < 8) return position % 2 == 0;
    if (position < 16) return position - 8 == chain % 8;
    if (position < 24) return (chain >> (position - 16)) & 1;
    return !((chain >> (position - 24)) & 1);
  endfunction

  int flush;
  int cycles;
  bit history [CHAINS][];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string file_name;
    int file;
    int index;
    int flops;
    int inverted;
    int failed;

    failed = 0;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $error("scan_shift: no +chains=FILE given");
      $display("FAIL scan_shift");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $error("scan_shift: cannot open %s", file_name);
      $display("FAIL scan_shift");
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, flops, inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = flops;
        inverts[index] = inverted[0];
        described[index] = 1'b1;
        if (flops > longest) longest = flops;
      end
    end
    $fclose(file);

    // SHIFT
    // Zeros first, until every flop holds a known value, then the pattern, then zeros until the
    // pattern has left the longest chain.
    flush = longest + 4;
    cycles = flush + PATTERN_BITS + longest + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      history[chain] = new[cycles + 1];
      first_mismatch[chain] = -1;
    end
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_index - flush - 1;
        history[chain][edge_index] = (position >= 0 && position < PATTERN_BITS) ? pattern(chain, position) : 1'b0;
        scan_in[chain] = history[chain][edge_index];
      end
      @(posedge clk);
      @(negedge clk);
      if (edge_index < flush) continue;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        int source;
        if (!described[chain]) continue;
        source = edge_index - length[chain] + 1;
        expected = (source >= 1 ? history[chain][source] : 1'b0) ^ inverts[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = edge_index;
          mismatches[chain]++;
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!described[chain]) begin
        $error("scan_shift: chain %0d has no description", chain);
        failed++;
      end else if (mismatches[chain] != 0) begin
        $error("scan_shift: chain %0d (%0d flops) differs in %0d cycles, first at shift %0d", chain, length[chain],
               mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    $display("FIGURE scan_shift_cycles %0d", cycles);
    $display("FIGURE scan_shift_longest_chain %0d", longest);
    $display("FIGURE scan_shift_chains_passed %0d", CHAINS - failed);
    $display("FIGURE scan_shift_chains_failed %0d", failed);
    if (failed != 0) $display("FAIL scan_shift");
    else $display("PASS scan_shift");
    $finish;
  end
endmodule
