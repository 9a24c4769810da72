// Scan shift driver and checker

module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int PATTERN_BITS = 200,
  parameter int MAX_LENGTH = 4096
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  string  clock_name [CHAINS];
  int     length [CHAINS];
  bit     inverted [CHAINS];
  bit     sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic   seen [CHAINS][MAX_LENGTH + PATTERN_BITS + 1];
  int     longest;
  int     failures;

  // Read the chain table: port, clock, length, inversion
  task automatic read_table();
    string table_file;
    int    handle;
    int    port;
    string name;
    int    flops;
    int    invert;
    bit    listed [CHAINS];
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN FAIL: no +chains= table given");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", table_file);
    while ($fscanf(handle, "%d %s %d %d\n", port, name, flops, invert) == 4) begin
      if (port < 0 || port >= CHAINS) $fatal(1, "SCAN FAIL: %s names chain %0d, the design has %0d", table_file, port, CHAINS);
      if (flops < 1 || flops > MAX_LENGTH) $fatal(1, "SCAN FAIL: chain %0d has %0d flops, at most %0d allowed", port, flops, MAX_LENGTH);
      clock_name[port] = name;
      length[port] = flops;
      inverted[port] = invert[0];
      listed[port] = 1;
    end
    $fclose(handle);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) $fatal(1, "SCAN FAIL: %s has no entry for chain %0d", table_file, chain);
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // Fill each chain's pattern from its own seed, so that two chains never
  // carry the same bits
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < longest + PATTERN_BITS; bit_index++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[chain][bit_index] = state[0];
      end
    end
  endtask

  // Find the shift count after which the output repeats the pattern
  function automatic string found_delay(int chain, int cycles);
    for (int delay = 1; delay + PATTERN_BITS <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit agree = 1;
        for (int bit_index = 0; bit_index < PATTERN_BITS && agree; bit_index++) begin
          if (seen[chain][bit_index + delay] !== (sent[chain][bit_index] ^ polarity[0])) agree = 0;
        end
        if (agree) return $sformatf("the pattern comes out after %0d shifts%s", delay, polarity ? ", inverted" : "");
      end
    end
    return "no shifted copy of the pattern comes out";
  endfunction

  // Shift: drive and sample on the falling edge. The value seen before
  // rising edge k was taken in at rising edge k - length.
  initial begin
    int cycles;
    read_table();
    make_patterns();
    cycles = longest + PATTERN_BITS;
    scan_in = '0;
    $display("SCAN: %0d chains, longest %0d flops, %0d pattern bits, %0d shifts", CHAINS, longest, PATTERN_BITS, cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < cycles ? sent[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) $display("SCAN: shift %0d of %0d", cycle, cycles);
    end

    // Compare each chain's output with its pattern
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int first_error = -1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] !== (sent[chain][bit_index] ^ inverted[chain])) begin
          errors++;
          if (first_error < 0) first_error = bit_index;
        end
      end
      if (errors == 0) begin
        $display("SCAN ok    chain %0d (%s, %0d flops): %0d bits out after %0d shifts%s", chain, clock_name[chain],
                 length[chain], PATTERN_BITS, length[chain], inverted[chain] ? ", inverted" : "");
      end else begin
        failures++;
        $display("SCAN MISS  chain %0d (%s, %0d flops): %0d of %0d bits wrong, first at bit %0d (%b for %b), %s",
                 chain, clock_name[chain], length[chain], errors, PATTERN_BITS, first_error,
                 seen[chain][first_error + length[chain]], sent[chain][first_error] ^ inverted[chain],
                 found_delay(chain, cycles));
      end
    end
    if (failures) begin
      $error("SCAN FAIL: %0d of %0d chains missed", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
