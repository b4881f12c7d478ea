// Pass signature register

module signature (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  input  logic        pixel_tile_first,
  input  logic        pixel_tile_last,
  input  logic [63:0] pixel,
  output logic [63:0] state,
  output logic        complete
);

  // A layer tile starts from all ones, so that leading zero pixels still move the signature.
  localparam logic [63:0] START = '1;
  localparam logic [63:0] START_FEEDBACK = {START[62:0], 1'b0} ^ (START[63] ? 64'h1b : 64'h0);

  logic [63:0] feedback;
  logic        state_clock;

  // shift with the x^64 + x^4 + x^3 + x + 1 feedback
  assign feedback = pixel_tile_first ? START_FEEDBACK : ({state[62:0], 1'b0} ^ (state[63] ? 64'h1b : 64'h0));

  clock_gate state_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (test_enable),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= feedback ^ pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= pixel_valid & pixel_tile_last;
    end
  end

endmodule
