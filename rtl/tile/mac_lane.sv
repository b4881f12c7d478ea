// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load,
  input  logic        first,
  input  logic        last,
  input  logic [15:0] weights,
  input  logic [15:0] activations,
  output logic [23:0] result
);

  logic              operand_valid;
  logic              operand_first;
  logic              operand_last;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [16:0] product_sum;
  logic               product_clock;

  logic               sum_valid;
  logic               sum_last;
  logic signed [23:0] accumulator;
  logic signed [23:0] partial;
  logic               accumulator_clock;

  logic result_clock;

  // pass the stage flags along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= load;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= first;
    operand_last  <= last;
    product_first <= operand_first;
    product_last  <= operand_last;
    sum_last      <= product_last;
  end

  // multiply both pairs and add the products
  // The weights come straight from the SRAM, which is clocked early enough to give its data as a register
  // would, and the activations come registered from the half. The sum of two INT8 products needs 17 bits.
  clock_gate product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum <= $signed(weights[7:0]) * $signed(activations[7:0])
                 + $signed(weights[15:8]) * $signed(activations[15:8]);
  end

  // accumulate, or restart on the first step of a pixel
  assign partial = product_first ? 24'sd0 : accumulator;

  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= partial + {{7{product_sum[16]}}, product_sum};
  end

  // hold the finished pixel
  clock_gate result_gate (
    .clk         (clk),
    .enable      (sum_valid & sum_last),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= accumulator;
  end

endmodule
