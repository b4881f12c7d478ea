// Result merge

module merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [7:0]   result_valid,
  output logic [7:0]   result_ready,
  input  logic [511:0] result_data,
  input  logic [7:0]   result_keep,
  input  logic [7:0]   result_last,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_keep,
  output logic [3:0]   beat_last,
  output logic         beat_row
);

  logic [7:0]   pending;
  logic [7:0]   pending_next;
  logic [7:0]   pending_ready;
  logic [511:0] pending_data;
  logic [7:0]   pending_keep;
  logic [7:0]   pending_last;
  logic [1:0]   waiting_next;
  logic         served;
  logic         served_row;
  logic         previous_row;
  logic         ready_row;
  logic         next_row;
  logic [3:0]   row_valid;

  // Register each link at the merge end
  for (genvar t = 0; t < 8; t++) begin : g_link
    link_station #(
      .WIDTH (66)
    ) u_station (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .in_valid       (result_valid[t]),
      .in_ready       (result_ready[t]),
      .in_data        ({result_last[t], result_keep[t], result_data[64*t +: 64]}),
      .out_valid      (pending[t]),
      .out_valid_next (pending_next[t]),
      .out_ready      (pending_ready[t]),
      .out_data       ({pending_last[t], pending_keep[t], pending_data[64*t +: 64]})
    );
  end

  // Serve every waiting column of the chosen row
  // The chosen row always has a result while any row waits, so beat_valid needs no row select.
  assign row_valid = beat_row ? pending[7:4] : pending[3:0];
  assign beat_valid = (pending != 8'd0);
  assign beat_data = beat_row ? pending_data[511:256] : pending_data[255:0];
  assign beat_keep = row_valid & (beat_row ? pending_keep[7:4] : pending_keep[3:0]);
  assign beat_last = row_valid & (beat_row ? pending_last[7:4] : pending_last[3:0]);
  assign pending_ready = {{4{beat_ready & ready_row}}, {4{beat_ready & ~ready_row}}};

  // Choose the next row a cycle early from the stations' next state, so the wide row select comes from a flop.
  // Rows alternate while both wait.
  assign served = beat_valid & beat_ready;
  assign served_row = served ? ready_row : previous_row;
  assign waiting_next[0] = (pending_next[3:0] != 4'd0);
  assign waiting_next[1] = (pending_next[7:4] != 4'd0);

  always_comb begin
    if (waiting_next == 2'b11)
      next_row = ~served_row;
    else if (waiting_next != 2'b00)
      next_row = waiting_next[1];
    else
      next_row = ready_row;
  end

  // Register the choice twice
  // ready_row drives the stations' ready, apart from the wide data select.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_row <= 1'b0;
      ready_row <= 1'b0;
      previous_row <= 1'b1;
    end else begin
      beat_row <= next_row;
      ready_row <= next_row;
      previous_row <= served_row;
    end
  end

endmodule
