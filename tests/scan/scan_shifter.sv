// Scan chain shifter

`timescale 1ns/10ps

module scan_shifter #(
  parameter int CHAINS = 2,
  parameter int SHIFTS_MAX = 16384
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA_SHIFTS = 64;

  int length [CHAINS];
  int inverted [CHAINS];
  logic sent [CHAINS][SHIFTS_MAX];
  logic seen [CHAINS][SHIFTS_MAX];
  int shifts;
  int passed;

  // Find the shift count and polarity that the output follows
  function automatic bit follows(int chain, int lag, int polarity);
    for (int shift = lag; shift < shifts; shift++) begin
      if (seen[chain][shift] !== (sent[chain][shift - lag] ^ polarity[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    scan_in = '0;

    // Read the expected chains
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan shift: no length or polarity given for chain %0d", chain);
      end
      shifts = length[chain] + EXTRA_SHIFTS > shifts ? length[chain] + EXTRA_SHIFTS : shifts;
    end
    if (shifts > SHIFTS_MAX) begin
      $fatal(1, "scan shift: %0d shifts exceed the bench's %0d", shifts, SHIFTS_MAX);
    end
    $display("scan shift: %0d chains, %0d shifts", CHAINS, shifts);

    // Shift random bits through every chain
    // The input changes and the output is sampled at the falling edge, away from the capturing edge.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        sent[chain][shift] = 1'($urandom);
        scan_in[chain] = sent[chain][shift];
      end
      if (shift % 1000 == 999) begin
        $display("scan shift: %0d of %0d shifts at %0t", shift + 1, shifts, $time);
      end
    end

    // Compare each output with its input, one chain length later
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, length[chain], inverted[chain])) begin
        $display("scan shift: chain %0d passed, %0d shifts, inverted %0d", chain, length[chain], inverted[chain]);
        passed++;
        continue;
      end
      begin
        int found_lag;
        int found_polarity;
        found_lag = -1;
        found_polarity = 0;
        for (int lag = 1; lag <= shifts - EXTRA_SHIFTS / 2 && found_lag < 0; lag++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (found_lag < 0 && follows(chain, lag, polarity)) begin
              found_lag = lag;
              found_polarity = polarity;
            end
          end
        end
        if (found_lag < 0) begin
          $error("scan shift: chain %0d FAILED, expected %0d shifts inverted %0d, output follows no input (broken)",
                 chain, length[chain], inverted[chain]);
        end else begin
          $error("scan shift: chain %0d FAILED, expected %0d shifts inverted %0d, output follows after %0d shifts inverted %0d",
                 chain, length[chain], inverted[chain], found_lag, found_polarity);
        end
      end
    end
    $display("scan shift: %0d of %0d chains passed", passed, CHAINS);
    $finish;
  end

endmodule
