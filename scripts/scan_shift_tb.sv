// Shifts a known pattern through every scan chain of a netlist and checks it at scan_out
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 256;
  localparam int MOST_BITS = 4096;

  // Both clocks shift at 100 MHz. The clock starts high, so the first edge is a falling one.
  logic clock = 1'b1;
  always #5 clock = !clock;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Resets stay released, and scan_mode bypasses their synchronizers.
  stq dut (
    .clk       (clock),
    .aclk      (clock),
    .rst_n     (1'b1),
    .aresetn   (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  int matched [CHAINS];
  int checked [CHAINS];
  logic [MOST_BITS-1:0] sent [CHAINS];
  int unsigned pattern [CHAINS];

  // Chain table
  initial begin
    string file;
    int handle;
    integer index;
    integer chain_length;
    integer chain_inverting;
    int longest;
    int failures;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read the chain table %s", file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Icarus reads an x or z as a number, so the values are checked for unknown bits too.
      if ($fscanf(handle, "%d %d %d\n", index, chain_length, chain_inverting) != 3
          || $isunknown({index, chain_length, chain_inverting})
          || index != chain || chain_length < 1 || chain_inverting < 0 || chain_inverting > 1) begin
        $fatal(1, "unparsed line %0d in the chain table %s", chain + 1, file);
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    if (!$feof(handle) && $fscanf(handle, "%d", index) == 1) begin
      $fatal(1, "the chain table %s has more than %0d lines", file, CHAINS);
    end
    $fclose(handle);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      pattern[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    if (longest + EXTRA_BITS > MOST_BITS) begin
      $fatal(1, "a chain of %0d flops is longer than this testbench allows", longest);
    end

    // Shift
    // A bit driven at falling edge n is captured by the first flop at the next rising edge, and after exactly
    // length rising edges it is on scan_out at falling edge n + length.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] === (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
            matched[chain]++;
          end
        end
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, scan_out %s, %0d of %0d bits matched", chain, length[chain],
               inverting[chain] ? "inverted" : "true", matched[chain], checked[chain]);
      if (matched[chain] != checked[chain] || checked[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
