// Cluster reset testbench

`timescale 1ns/1ps

module cluster_reset_tb;

  localparam real CORE_PERIOD = 0.8888;
  localparam real SAFETY_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SAFETY_RESET_CYCLES = 6;
  localparam int WATCH_CYCLES = 128;
  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"in_ready", "out_valid", "out_keep", "out_last", "err_valid"};

  logic        clk_core = 1'b0;
  logic        clk_safety = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_safety_n = 1'b0;
  logic [3:0]  controls [OUTPUTS];
  logic        core_done = 1'b0;
  logic        safety_done = 1'b0;
  int          unknown [OUTPUTS];
  int          last_unknown [OUTPUTS];
  int          samples [OUTPUTS];
  int          total = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(SAFETY_PERIOD / 2) clk_safety = ~clk_safety;

  npu_cluster dut (
    .clk_core     (clk_core),
    .clk_safety   (clk_safety),
    .rst_core_n   (rst_core_n),
    .rst_safety_n (rst_safety_n),
    .in_valid     (1'b0),
    .in_ready     (controls[0][0]),
    .in_data      (256'd0),
    .in_last      (1'b0),
    .out_valid    (controls[1][0]),
    .out_ready    (1'b0),
    .out_data     (),
    .out_keep     (controls[2]),
    .out_last     (controls[3]),
    .out_row      (),
    .err_valid    (controls[4][0]),
    .err_ready    (1'b0),
    .err_data     (),
    .scan_en      (1'b0),
    .scan_in      (18'd0),
    .scan_out     ()
  );

  assign controls[0][3:1] = '0;
  assign controls[1][3:1] = '0;
  assign controls[4][3:1] = '0;

  // Count an unknown output
  task automatic sample(int index, int cycle);
    samples[index]++;
    if ($isunknown(controls[index])) begin
      if (unknown[index] == 0) begin
        $display("reset check: %s is %b at cycle %0d of its clock", NAMES[index], controls[index], cycle);
      end
      unknown[index]++;
      last_unknown[index] = cycle;
    end
  endtask

  // Hold the core reset for its minimum length, then watch the core outputs
  initial begin
    $display("reset check: rst_core_n low for %0d and rst_safety_n for %0d cycles from X, every other input at 0",
             CORE_RESET_CYCLES, SAFETY_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    for (int cycle = CORE_RESET_CYCLES; cycle <= CORE_RESET_CYCLES + WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int index = 0; index < 4; index++) begin
        sample(index, cycle);
      end
      rst_core_n = 1'b1;
    end
    core_done = 1'b1;
  end

  // Hold the safety reset for its minimum length, then watch err_valid
  initial begin
    repeat (SAFETY_RESET_CYCLES) @(posedge clk_safety);
    for (int cycle = SAFETY_RESET_CYCLES; cycle <= SAFETY_RESET_CYCLES + WATCH_CYCLES / 4; cycle++) begin
      @(negedge clk_safety);
      sample(4, cycle);
      rst_safety_n = 1'b1;
    end
    safety_done = 1'b1;
  end

  // Report each output
  initial begin
    wait (core_done && safety_done);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $error("reset check: %s unknown in %0d of %0d samples, last at cycle %0d",
               NAMES[index], unknown[index], samples[index], last_unknown[index]);
      end
      total += unknown[index];
    end
    $display("reset check: %0d samples of %0d outputs, %0d unknown",
             samples[0] + samples[1] + samples[2] + samples[3] + samples[4], OUTPUTS, total);
    $finish;
  end

endmodule
