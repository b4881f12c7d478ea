// Result stream register

module egress (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         logic_reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_keep,
  input  logic [3:0]   beat_last,
  input  logic         beat_row,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_keep,
  output logic [3:0]   out_last,
  output logic         out_row
);

  logic         take;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic         skid_load;
  logic         skid_clk;
  logic         skid_valid;
  logic         skid_select;
  logic         skid_valid_next;
  logic [264:0] skid_beat;

  // Refill the pins whenever they drain
  assign take = beat_valid & beat_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | take);

  // Load the pin registers
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~logic_reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // Clear the beat flags in reset so that no control output is unknown
  always_ff @(posedge out_clk) begin
    if (!logic_reset_n)
      {out_row, out_last, out_keep} <= '0;
    else if (skid_select)
      {out_row, out_last, out_keep} <= skid_beat[264:256];
    else
      {out_row, out_last, out_keep} <= {beat_row, beat_last, beat_keep};
  end

  always_ff @(posedge out_clk) begin
    if (skid_select)
      out_data <= skid_beat[255:0];
    else
      out_data <= beat_data;
  end

  // Hold a beat behind a stalled consumer
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_beat <= {beat_row, beat_last, beat_keep, beat_data};

  // Track the skid beat
  // skid_select copies skid_valid so that the wide data select has a driver of its own.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
    end
  end

  // Drive out_valid and the upstream ready from flops
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      out_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= skid_valid | take;
      beat_ready <= ~skid_valid_next;
    end
  end

endmodule
