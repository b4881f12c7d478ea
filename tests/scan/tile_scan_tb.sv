// Tile scan shift testbench

`timescale 1ns/10ps

module tile_scan_tb;

  logic       clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  npu_tile dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .link_valid      (1'b0),
    .link_ready      (),
    .link_data       (64'd0),
    .link_last       (1'b0),
    .link_abort      (1'b0),
    .result_valid    (),
    .result_ready    (1'b0),
    .result_data     (),
    .result_keep     (),
    .result_last     (),
    .status_valid    (),
    .status_sequence (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shifter #(.CHAINS(2)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
