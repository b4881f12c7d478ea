// Tile whose link_ready flop has no reset

module npu_tile #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_valid,
  output logic        link_ready,
  input  logic [63:0] link_data,
  input  logic        link_last,
  input  logic        link_abort,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_keep,
  output logic        result_last,
  output logic        status_valid,
  output logic [7:0]  status_sequence,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Raise ready after the first offered word, from a flop that the reset misses
  always_ff @(posedge clk) begin
    link_ready <= link_ready | link_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_keep <= 1'b0;
      result_last <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      result_valid <= result_valid & ~result_ready;
    end
  end

  assign result_data = '0;
  assign status_sequence = '0;
  assign scan_out = '0;

endmodule
