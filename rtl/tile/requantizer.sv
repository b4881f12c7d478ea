// Requantizer

module requantizer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   in_valid,
  input  logic                   in_tile_first,
  input  logic                   in_tile_last,
  input  logic [4:0]             in_shift,
  input  logic [LANES-1:0][23:0] in_values,

  output logic                   pixel_valid,
  output logic                   pixel_tile_first,
  output logic                   pixel_tile_last,
  output logic [63:0]            pixel
);

  logic [24:0]            rounding;
  logic [LANES-1:0][24:0] rounded;
  logic                   rounded_valid;
  logic                   rounded_first;
  logic                   rounded_last;
  logic [4:0]             rounded_shift;
  logic                   rounded_clock;

  logic [LANES-1:0][7:0]  saturated;
  logic                   pixel_clock;

  // add half an output step in 25 bits
  assign rounding = (in_shift == 5'd0) ? 25'd0 : (25'd1 << (in_shift - 5'd1));

  clock_gate rounded_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rounded[lane] <= {in_values[lane][23], in_values[lane]} + rounding;
    end
    rounded_first <= in_tile_first;
    rounded_last  <= in_tile_last;
    rounded_shift <= in_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      pixel_valid   <= 1'b0;
    end else begin
      rounded_valid <= in_valid;
      pixel_valid   <= rounded_valid;
    end
  end

  // shift and clamp to INT8
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [24:0] shifted;
      shifted = $signed(rounded[lane]) >>> rounded_shift;
      if (shifted > 25'sd127) begin
        saturated[lane] = 8'h7f;
      end else if (shifted < -25'sd128) begin
        saturated[lane] = 8'h80;
      end else begin
        saturated[lane] = shifted[7:0];
      end
    end
  end

  clock_gate pixel_gate (
    .clk         (clk),
    .enable      (rounded_valid),
    .test_enable (test_enable),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge pixel_clock) begin
    pixel            <= 64'(saturated);
    pixel_tile_first <= rounded_first;
    pixel_tile_last  <= rounded_last;
  end

endmodule
