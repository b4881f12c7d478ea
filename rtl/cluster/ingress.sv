// Input stream register

module ingress (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         logic_reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_header_error,
  output logic [3:0]   beat_column_minimum
);

  logic         capture_clk;
  logic         capture_valid;
  logic [255:0] capture_data;
  logic         capture_last;
  logic         capture_header_error;
  logic [3:0]   capture_column_minimum;
  logic [261:0] capture_beat;
  logic         take;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic         skid_load;
  logic         skid_clk;
  logic         skid_valid;
  logic         skid_select;
  logic         skid_valid_next;
  logic [261:0] skid_beat;

  // Capture the pins whenever in_ready is high
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
    capture_last <= in_last;
  end

  // Check the captured beat a cycle early, because the decoder has no time for these checks
  packet_check u_check (
    .data           (capture_data),
    .last           (capture_last),
    .header_error   (capture_header_error),
    .column_minimum (capture_column_minimum)
  );

  assign capture_beat = {capture_column_minimum, capture_header_error, capture_last, capture_data};

  // Hand the captured beat on whenever in_ready is high, since the capture register reloads then
  assign take = capture_valid & in_ready;
  assign out_free = ~beat_valid | beat_ready;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;
  assign skid_valid_next = out_free ? 1'b0 : (skid_valid | take);

  // Load the decoder's register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    {beat_column_minimum, beat_header_error, beat_last, beat_data} <= skid_select ? skid_beat : capture_beat;

  // Hold a beat behind a stalled decoder
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_beat <= capture_beat;

  // Track occupancy
  // skid_select copies skid_valid so that the wide data select has a driver of its own.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      capture_valid <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      if (in_ready)
        capture_valid <= in_valid;
      if (out_free)
        beat_valid <= skid_valid | take;
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
    end
  end

  // Drive in_ready from a flop
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      in_ready <= 1'b0;
    else
      in_ready <= ~skid_valid_next;
  end

endmodule
