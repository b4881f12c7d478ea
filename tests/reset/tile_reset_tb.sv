// Tile reset testbench

`timescale 1ns/1ps

module tile_reset_tb;

  localparam real PERIOD = 0.8888;
  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"link_ready", "result_valid", "result_keep", "result_last", "status_valid"};

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [OUTPUTS-1:0] controls;
  int                 unknown [OUTPUTS];
  int                 last_unknown [OUTPUTS];
  int                 samples = 0;
  int                 total = 0;

  always #(PERIOD / 2) clk = ~clk;

  npu_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_valid      (1'b0),
    .link_ready      (controls[0]),
    .link_data       (64'd0),
    .link_last       (1'b0),
    .link_abort      (1'b0),
    .result_valid    (controls[1]),
    .result_ready    (1'b0),
    .result_data     (),
    .result_keep     (controls[2]),
    .result_last     (controls[3]),
    .status_valid    (controls[4]),
    .status_sequence (),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        ()
  );

  initial begin
    $display("reset check: rst_n low for %0d cycles from X, every other input at 0", RESET_CYCLES);

    // Hold the reset for its minimum length, then watch the outputs from the last reset cycle on
    repeat (RESET_CYCLES) @(posedge clk);
    for (int cycle = RESET_CYCLES; cycle <= RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("reset check: %s is %b at cycle %0d", NAMES[index], controls[index], cycle);
          end
          unknown[index]++;
          last_unknown[index] = cycle;
        end
      end
      rst_n = 1'b1;
    end

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $error("reset check: %s unknown in %0d of %0d samples, last at cycle %0d",
               NAMES[index], unknown[index], samples, last_unknown[index]);
      end
      total += unknown[index];
    end
    $display("reset check: %0d samples of %0d outputs, %0d unknown", samples, OUTPUTS, total);
    $finish;
  end

endmodule
