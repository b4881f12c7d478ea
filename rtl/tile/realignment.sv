// Pass 2 realignment

module realignment #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   pass1_valid,
  input  logic                   pass1_tile_first,
  input  logic                   pass1_tile_last,
  input  logic [4:0]             pass1_shift,
  input  logic [LANES-1:0][23:0] pass1_results,

  input  logic                   pass2_valid,
  input  logic                   pass2_tile_first,
  input  logic                   pass2_tile_last,
  input  logic [4:0]             pass2_shift,
  input  logic [2:0]             pass2_rotation,
  input  logic [LANES-1:0][23:0] pass2_results,

  output logic                   aligned1_valid,
  output logic                   aligned1_tile_first,
  output logic                   aligned1_tile_last,
  output logic [4:0]             aligned1_shift,
  output logic [LANES-1:0][23:0] aligned1_results,

  output logic                   aligned2_valid,
  output logic                   aligned2_tile_first,
  output logic                   aligned2_tile_last,
  output logic [4:0]             aligned2_shift,
  output logic [LANES-1:0][23:0] aligned2_results
);

  logic [LANES-1:0][23:0] rotated;
  logic                   pass2_clock;

  // take channel c from lane (c - R) mod LANES
  always_comb begin
    rotated = pass2_results;
    for (int rotation = 0; rotation < 8; rotation++) begin
      if (pass2_rotation == 3'(rotation)) begin
        for (int channel = 0; channel < LANES; channel++) begin
          rotated[channel] = pass2_results[(channel + LANES - (rotation % LANES)) % LANES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned2_valid <= 1'b0;
    end else begin
      aligned2_valid <= pass2_valid;
    end
  end

  // pass 1 goes straight on
  // Its lanes are already in channel order, and the passes meet only at the signature compare, so pass 1
  // needs no stage to match the rotation.
  assign aligned1_valid      = pass1_valid;
  assign aligned1_tile_first = pass1_tile_first;
  assign aligned1_tile_last  = pass1_tile_last;
  assign aligned1_shift      = pass1_shift;
  assign aligned1_results    = pass1_results;

  // rotate pass 2 back
  clock_gate pass2_gate (
    .clk         (clk),
    .enable      (pass2_valid),
    .test_enable (test_enable),
    .gated_clk   (pass2_clock)
  );

  always_ff @(posedge pass2_clock) begin
    aligned2_tile_first <= pass2_tile_first;
    aligned2_tile_last  <= pass2_tile_last;
    aligned2_shift      <= pass2_shift;
    aligned2_results    <= rotated;
  end

endmodule
