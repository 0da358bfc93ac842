// Scan shift through every chain of a netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int MAX_CHAINS = 8;
  localparam int MAX_CYCLES = 40000;
  localparam int EXTRA = 64;
  localparam realtime PERIOD = 40ns;

  logic clock = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  wire  [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  int chains;
  int length [MAX_CHAINS];
  int bits [MAX_CHAINS];
  bit pattern [MAX_CHAINS][MAX_CYCLES];
  logic seen [MAX_CHAINS][MAX_CYCLES];
  int cycles;
  int failures = 0;

  // Marker 0011, then a PRBS-23 seeded per chain so that crossed chains differ
  task automatic make_pattern(int chain);
    logic [22:0] state = 23'h4C5A1 + 23'(chain * 7919);
    bits[chain] = length[chain] + EXTRA;
    pattern[chain][0] = 1'b0;
    pattern[chain][1] = 1'b0;
    pattern[chain][2] = 1'b1;
    pattern[chain][3] = 1'b1;
    for (int i = 4; i < bits[chain]; i++) begin
      pattern[chain][i] = state[22];
      state = {state[21:0], state[22] ^ state[17]};
    end
  endtask

  // Delay at which the whole sequence appears, or -1
  function automatic int find_delay(int chain);
    for (int delay = 0; delay + bits[chain] <= cycles; delay++) begin
      bit match = 1'b1;
      for (int i = 0; i < bits[chain] && match; i++)
        match = seen[chain][delay + i] === pattern[chain][i];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  function automatic string find_marker(int chain);
    for (int cycle = 0; cycle + 4 <= cycles; cycle++)
      if (seen[chain][cycle] === 1'b0 && seen[chain][cycle + 1] === 1'b0 &&
          seen[chain][cycle + 2] === 1'b1 && seen[chain][cycle + 3] === 1'b1)
        return $sformatf("marker at cycle %0d", cycle);
    return "no marker";
  endfunction

  initial begin
    string top;
    automatic int longest = 0;
    if (!$value$plusargs("top=%s", top) || !$value$plusargs("chains=%d", chains)) begin
      $error("SCAN FAIL: no +top or +chains");
      $finish;
    end
    if (chains < 1 || chains > MAX_CHAINS) begin
      $error("SCAN FAIL: %0d chains, at most %0d", chains, MAX_CHAINS);
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      make_pattern(chain);
      longest = length[chain] + bits[chain] > longest ? length[chain] + bits[chain] : longest;
    end
    cycles = longest + 8;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // Drive and sample at the falling edge: scan_out then shows the bit that
    // entered length cycles before the one now on scan_in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < bits[chain] ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int i = 0; i < bits[chain]; i++)
        if (seen[chain][length[chain] + i] !== pattern[chain][i]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = length[chain] + i;
        end
      if (wrong == 0) begin
        $display("scan: %s chain %0d: %0d bits arrive after %0d cycles, %s",
                 top, chain, bits[chain], length[chain], find_marker(chain));
      end else begin
        automatic int delay = find_delay(chain);
        failures++;
        if (delay >= 0)
          $error("SCAN FAIL: %s chain %0d: the pattern arrives after %0d cycles, expected %0d",
                 top, chain, delay, length[chain]);
        else
          $error("SCAN FAIL: %s chain %0d: %0d of %0d bits wrong from cycle %0d (seen %b, expected %b), %s",
                 top, chain, wrong, bits[chain], first_wrong, seen[chain][first_wrong],
                 pattern[chain][first_wrong - length[chain]], find_marker(chain));
      end
    end

    $display("scan: %s: chains %0d, shift cycles %0d at %0.0f ns", top, chains, cycles, PERIOD);
    if (failures == 0)
      $display("SCAN PASS");
    $finish;
  end

endmodule
