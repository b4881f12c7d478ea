// Link register stage

module link_station #(
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_valid_next,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             take;
  logic             out_free;
  logic             out_load;
  logic             out_clk;
  logic             skid_load;
  logic             skid_clk;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  // Refill the output register whenever it drains
  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | take);
  assign out_valid_next = out_free ? (skid_valid | take) : 1'b1;

  // Load the output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    out_data <= skid_valid ? skid_data : in_data;

  // Hold a word behind a stalled output
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data <= in_data;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

endmodule
