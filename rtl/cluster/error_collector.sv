// Error event collector

module error_collector (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [8:0]   events,
  input  logic [63:0]  sequences,
  input  logic [8:0]   err_enable,
  output logic         record_request,
  input  logic         record_acknowledge,
  output logic [144:0] record
);

  logic [8:0]  enabled;
  logic [8:0]  flags;
  logic [71:0] counts;
  logic [63:0] latest;
  logic        acknowledge;
  logic [4:0]  settle_count;
  logic        settled;
  logic        flagged_next;
  logic        request_next;
  logic        launch;
  logic        record_clk;

  // Drop disabled tile sources
  // The decoder's own source is never dropped, so that a write that disables reporting is itself reported.
  assign enabled = events & {1'b1, err_enable[7:0]};

  // Bring the acknowledge into the core clock
  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .async_in (record_acknowledge),
    .sync_out (acknowledge)
  );

  // Decide a cycle ahead to send a record when nothing is in flight, because launch fans out to every source
  assign flagged_next = (enabled != 9'd0) || ((flags != 9'd0) && !launch);
  assign request_next = launch || (record_request && !acknowledge);

  always_ff @(posedge clk) begin
    if (!reset_n)
      launch <= 1'b0;
    else
      launch <= flagged_next && !request_next && !acknowledge && settled;
  end

  // Count events per source
  for (genvar s = 0; s < 9; s++) begin : g_source
    logic       source_clk;
    logic       flag;
    logic [7:0] count;

    clock_gate u_source_gate (
      .clk         (clk),
      .enable      (!reset_n || launch || enabled[s]),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    always_ff @(posedge source_clk) begin
      if (!reset_n) begin
        flag <= 1'b0;
        count <= 8'd0;
      end else if (launch) begin
        flag <= enabled[s];
        count <= {7'd0, enabled[s]};
      end else begin
        flag <= 1'b1;
        if (count != 8'hFF)
          count <= count + 8'd1;
      end
    end

    assign flags[s] = flag;
    assign counts[8*s +: 8] = count;

    // Keep the latest discarded layer tile
    if (s < 8) begin : g_tile
      logic [7:0] sequence_number;

      always_ff @(posedge source_clk) begin
        if (!reset_n)
          sequence_number <= 8'd0;
        else if (enabled[s])
          sequence_number <= sequences[8*s +: 8];
        else
          sequence_number <= 8'd0;
      end

      assign latest[8*s +: 8] = sequence_number;
    end
  end

  // Copy the sources into the record
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // The record has no reset. It stays as sent until the acknowledge returns, so a core reset during a crossing
  // can lose a record but never alter one.
  always_ff @(posedge record_clk)
    record <= {latest, counts, flags};

  // Raise the request with the record and drop it on the acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n)
      record_request <= 1'b0;
    else
      record_request <= request_next;
  end

  // After a reset the safety side may still be capturing a record whose request the reset withdrew, so the
  // first request waits 32 cycles, longer than the safety side takes to see the request fall.
  assign settled = (settle_count == 5'h1F);

  always_ff @(posedge clk) begin
    if (!reset_n)
      settle_count <= 5'd0;
    else if (!settled)
      settle_count <= settle_count + 5'd1;
  end

endmodule
