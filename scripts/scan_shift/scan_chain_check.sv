// Shifts a random pattern into every chain and checks that it leaves scan_out after exactly the chain length
module scan_chain_check #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  int failures = 0;

  // Chain table from the netlist trace
  initial begin
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan_shift: the chain table lists %0d chains, the bench drives %0d", chains, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        $error("scan_shift: no length for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value != 0;
      if (lengths[chain] > longest) longest = lengths[chain];
    end
  end

  // Shift
  // Each cycle samples scan_out and then drives the next bit, both at the falling edge, so a
  // bit driven before rising edge k is sampled again before rising edge k + length.
  logic driven [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    scan_in = '0;
    #1;
    repeat (longest + WINDOW) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        driven[chain].push_back(1'($urandom));
        scan_in[chain] = driven[chain][$];
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains shifted at their traced lengths", CHAINS);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // The measured length is the first delay at which 64 driven bits come out in order.
  function automatic int measured_length(int chain);
    for (int delay = 0; delay + 64 <= seen[chain].size(); delay++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < 64 && match; bit_index++) begin
        if (seen[chain][delay + bit_index] !== (driven[chain][bit_index] ^ inverted[chain])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  task automatic check_chain(int chain);
    int length = lengths[chain];
    int measured = measured_length(chain);
    int wrong = 0;
    for (int bit_index = 0; bit_index < WINDOW && length + bit_index < seen[chain].size(); bit_index++) begin
      if (seen[chain][length + bit_index] !== (driven[chain][bit_index] ^ inverted[chain])) wrong++;
    end
    if (measured == length && wrong == 0) begin
      $display("scan_shift: chain %0d shifts through %0d flops", chain, length);
    end else begin
      failures++;
      if (measured < 0) begin
        $error("scan_shift: chain %0d never returns the pattern, %0d flops traced", chain, length);
      end else begin
        $error("scan_shift: chain %0d returns the pattern after %0d cycles, %0d flops traced, %0d of %0d bits wrong",
               chain, measured, length, wrong, WINDOW);
      end
    end
  endtask

endmodule
