// Scan shift testbench
`timescale 1ps / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int HALF_PERIOD = 5000;
  localparam int MAX_SHIFTS = 16384;

  logic         shift_clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [4:0]   m_axis_tuser;
  logic         s_axis_tready;

  // Run both clocks on one waveform
  // The lockup latches are open while the launching clock is low, so a crossing works
  // only with the two clock pins in phase. The resets are held released, because no
  // flop has an asynchronous reset and with scan_en high every flop takes SI.
  ray_engine dut (
    .fabric_clk(shift_clock),
    .fabric_rst_n(1'b1),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .core_clk(shift_clock),
    .core_rst_n(1'b1),
    .tick(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and inversions from the scan report
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int shifts;

  // Bits sent and seen, indexed by shift
  bit   sent [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];

  // Step one xorshift generator per chain
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[31];
  endfunction

  // Find the delay and inversion that explain what a chain returned
  function automatic string diagnose(int chain);
    for (int delay = 1; delay <= shifts - 64; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int shift = delay; shift < shifts && match; shift++)
          match = seen[chain][shift] === (sent[chain][shift - delay] ^ flip[0]);
        if (match)
          return $sformatf("returned the pattern after %0d shifts, %0s", delay, flip ? "inverted" : "not inverted");
      end
    end
    return "returned no copy of the pattern";
  endfunction

  scan_probes probes ();

  // Check every flop against its place in the chain order
  // After the last edge, flop k holds the bit sent k shifts before the end, inverted once
  // for each flop it has passed.
  function automatic int check_order(int chain);
    int wrong;
    bit expected;
    wrong = 0;
    for (int position = 1; position <= length[chain]; position++) begin
      expected = sent[chain][shifts - position] ^ position[0];
      if (probes.qn[chain][position] !== expected) begin
        if (wrong == 0)
          $display("chain %0d: flop %0d of %0d holds %b, expected %b", chain, position, length[chain],
                   probes.qn[chain][position], expected);
        wrong++;
      end
    end
    return wrong;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    // Read the chain table
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $display("scan shift: no +length%0d or +invert%0d given", chain, chain);
        $fatal(1);
      end
      length[chain] = flops;
      invert[chain] = parity[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // Size the pattern
    // Every chain takes more bits than it holds, and the shift runs on until the whole
    // pattern has left the longest chain.
    shifts = 2 * longest + EXTRA_BITS;
    $display("scan shift: %0d chains, longest %0d flops, pattern of %0d bits, %0d shifts", CHAINS, longest,
             longest + EXTRA_BITS, shifts);
    if (shifts > MAX_SHIFTS) begin
      $display("scan shift: %0d shifts needed, the testbench holds %0d", shifts, MAX_SHIFTS);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end

    // Shift
    // Each bit is driven in the low phase and scan_out is sampled just before the
    // rising edge, after the lockup latches have been open for the low phase.
    for (int shift = 0; shift < shifts; shift++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][shift] = next_bit(chain);
        scan_in[chain] = sent[chain][shift];
      end
      #(HALF_PERIOD / 2 - 100);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][shift] = scan_out[chain];
      #100 shift_clock = 1'b1;
      #HALF_PERIOD shift_clock = 1'b0;
      if ((shift + 1) % 500 == 0 || shift + 1 == shifts) begin
        $display("  shift %0d of %0d", shift + 1, shifts);
        $fflush();
      end
    end

    // Compare each chain with its pattern
    // Bits shifted before the chain filled are skipped, as the flops started unknown.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknowns;
      int first;
      int misplaced;
      bit expected;
      mismatches = 0;
      unknowns = 0;
      first = -1;
      for (int shift = length[chain]; shift < shifts; shift++) begin
        expected = sent[chain][shift - length[chain]] ^ invert[chain];
        if ($isunknown(seen[chain][shift])) unknowns++;
        if (seen[chain][shift] !== expected) begin
          mismatches++;
          if (first < 0) first = shift;
        end
      end
      misplaced = check_order(chain);
      if (mismatches == 0 && misplaced == 0) begin
        passed++;
        $display("chain %0d: %0d flops, %0d bits returned after %0d shifts, %0s, order matches: pass", chain,
                 length[chain], shifts - length[chain], length[chain], invert[chain] ? "inverted" : "not inverted");
      end else if (mismatches == 0) begin
        failed++;
        $display("chain %0d: %0d flops, FAIL: pattern returned, but %0d flops hold bits out of the listed order",
                 chain, length[chain], misplaced);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, FAIL: %0d of %0d bits wrong, %0d unknown, first at shift %0d (saw %b)", chain,
                 length[chain], mismatches, shifts - length[chain], unknowns, first, seen[chain][first]);
        $display("chain %0d: expected the pattern after %0d shifts, %0s, but it %s", chain, length[chain],
                 invert[chain] ? "inverted" : "not inverted", diagnose(chain));
      end
    end

    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
