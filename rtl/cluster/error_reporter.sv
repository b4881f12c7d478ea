// Error record reporter

module error_reporter (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         logic_reset_n,
  input  logic         scan_en,
  input  logic         record_request,
  input  logic [144:0] record,
  output logic         record_acknowledge,
  output logic         err_valid,
  input  logic         err_ready,
  output logic [144:0] err_data
);

  logic request;
  logic capture;
  logic accepted;
  logic withdrawn;
  logic capture_clk;

  // Bring the request into the safety clock
  sync_bit u_request_sync (
    .clk      (clk),
    .async_in (record_request),
    .sync_out (request)
  );

  // Capture a record that is requested and not yet acknowledged
  assign capture = request && !record_acknowledge && !err_valid;
  assign accepted = err_valid && err_ready;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk)
    err_data <= record;

  // Note a request that a core reset withdrew during the presentation
  always_ff @(posedge clk) begin
    if (!logic_reset_n)
      withdrawn <= 1'b0;
    else if (capture)
      withdrawn <= 1'b0;
    else if (!request)
      withdrawn <= 1'b1;
  end

  // Present the record
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      err_valid <= 1'b0;
    else if (capture)
      err_valid <= 1'b1;
    else if (accepted)
      err_valid <= 1'b0;
  end

  // The acknowledge has no reset. A record already accepted would otherwise be presented again after a safety
  // reset, because the core keeps its request up until it sees the acknowledge.
  always_ff @(posedge clk)
    record_acknowledge <= (accepted && request && !withdrawn) || (record_acknowledge && request);

endmodule
