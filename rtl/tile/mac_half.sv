// MAC array half

module mac_half #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   read_valid,
  input  logic                   read_first,
  input  logic                   read_last,
  input  logic [1:0]             read_phase,
  input  logic                   read_slot,

  input  logic [127:0]           weight_word,
  input  logic [1:0][63:0]       activation_words,

  output logic [LANES-1:0][23:0] results
);

  logic [63:0] activation_word;
  logic [47:0] held;
  logic [15:0] activation_pair;
  logic [15:0] activation_operands;
  logic        held_clock;
  logic        activation_clock;

  // pick this step's activation pair
  assign activation_word = activation_words[read_slot];

  always_comb begin
    case (read_phase)
      2'd0:    activation_pair = activation_word[15:0];
      2'd1:    activation_pair = held[15:0];
      2'd2:    activation_pair = held[31:16];
      default: activation_pair = held[47:32];
    endcase
  end

  // keep the rest of the word for three more steps
  clock_gate held_gate (
    .clk         (clk),
    .enable      (read_valid & (read_phase == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= activation_word[63:16];
  end

  // register the pair once for every lane
  clock_gate activation_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (activation_clock)
  );

  always_ff @(posedge activation_clock) begin
    activation_operands <= activation_pair;
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mac_lane lane_unit (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .load        (read_valid),
      .first       (read_first),
      .last        (read_last),
      .weights     (weight_word[16*lane +: 16]),
      .activations (activation_operands),
      .result      (results[lane])
    );
  end

endmodule
