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
  logic signed [7:0] weight0;
  logic signed [7:0] weight1;
  logic signed [7:0] activation0;
  logic signed [7:0] activation1;
  logic              operand_clock;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [15:0] product0;
  logic signed [15:0] product1;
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

  // register the operands
  clock_gate operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    weight0     <= weights[7:0];
    weight1     <= weights[15:8];
    activation0 <= activations[7:0];
    activation1 <= activations[15:8];
  end

  // multiply
  clock_gate product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product0 <= weight0 * activation0;
    product1 <= weight1 * activation1;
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
    accumulator <= partial + {{8{product0[15]}}, product0} + {{8{product1[15]}}, product1};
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
