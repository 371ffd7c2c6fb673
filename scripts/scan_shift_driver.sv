// Shifts a pseudo-random pattern through every chain and checks it at the far end.
module scan_shift_driver #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time PERIOD = 5ns;
  localparam int MARGIN = 64;

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Bit k of chain c's pattern, a hash so that no storage is needed.
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] value;
    value = (cycle * 32'h9e3779b1) ^ ((chain + 1) * 32'h85ebca77);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // LENGTHS
  // One decimal length a line, chain 0 first.
  initial begin
    string lengths_file;
    int handle;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot read %s", lengths_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d", length[chain]) != 1 || length[chain] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d in %s", chain, lengths_file);
      end
    end
    $fclose(handle);
  end

  // SHIFT CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // SHIFT AND CHECK
  // Before rising edge k the chain output holds the bit that entered L edges earlier,
  // inverted once a stage because the scan flop has only QN.
  initial begin
    int cycles;
    int broken;
    logic expected;
    scan_in = '0;
    #1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + MARGIN) begin
          expected = pattern(chain, cycle - length[chain]) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD);
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d pass", chain, length[chain]);
      end else begin
        $display("chain %0d length %0d FAIL %0d of %0d bits wrong, first at shift %0d",
                 chain, length[chain], mismatches[chain], MARGIN, first_mismatch[chain]);
        broken++;
      end
    end
    if (broken == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", broken, CHAINS);
      $fatal(1, "scan shift: %0d broken chains", broken);
    end
    $finish;
  end

endmodule
