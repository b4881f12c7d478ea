// Cluster scan shift testbench

`timescale 1ns/10ps

module cluster_scan_tb;

  logic        clk = 1'b0;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  // Shift clock, 10 ns on both clock ports
  always #5 clk = ~clk;

  npu_cluster dut (
    .clk_core     (clk),
    .clk_safety   (clk),
    .rst_core_n   (1'b0),
    .rst_safety_n (1'b0),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_data      (256'd0),
    .in_last      (1'b0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_data     (),
    .out_keep     (),
    .out_last     (),
    .out_row      (),
    .err_valid    (),
    .err_ready    (1'b0),
    .err_data     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shifter #(.CHAINS(18)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
