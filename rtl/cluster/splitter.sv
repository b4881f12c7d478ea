// Link splitter

module splitter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         word_offered,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [7:0]   word_tiles,
  input  logic [255:0] word_data,
  input  logic         word_last,
  input  logic         word_abort,
  output logic [7:0]   link_valid,
  input  logic [7:0]   link_ready,
  output logic [255:0] link_data,
  output logic         link_last,
  output logic         link_abort
);

  logic         take;
  logic         head_done;
  logic         head_load;
  logic         head_clk;
  logic         skid_clk;
  logic         skid_load;
  logic         skid_valid;
  logic         skid_select;
  logic         skid_valid_next;
  logic [7:0]   skid_tiles;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_abort;

  // Retire the head once every selected tile has its word
  assign take = word_valid & word_ready;
  assign head_done = ((link_valid & ~link_ready) == 8'd0);
  assign skid_valid_next = head_done ? 1'b0 : (skid_valid | take);

  // Open the gates for any offered word, so the header checks stay off the enables. The valid flags decide
  // what is kept.
  assign head_load = head_done & (skid_valid | word_offered);
  assign skid_load = ~head_done & ~skid_valid & word_offered;

  // Load the head words
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_select) begin
      link_data <= skid_data;
      link_last <= skid_last;
      link_abort <= skid_abort;
    end else begin
      link_data <= word_data;
      link_last <= word_last;
      link_abort <= word_abort;
    end
  end

  // Hold a word behind a stalled head
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tiles <= word_tiles;
    skid_data <= word_data;
    skid_last <= word_last;
    skid_abort <= word_abort;
  end

  // Track the tiles owed the head word
  // skid_select copies skid_valid so that the wide data select has a driver of its own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 8'd0;
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      word_ready <= 1'b0;
    end else begin
      if (!head_done)
        link_valid <= link_valid & ~link_ready;
      else if (skid_valid)
        link_valid <= skid_tiles;
      else if (take)
        link_valid <= word_tiles;
      else
        link_valid <= 8'd0;
      skid_valid <= skid_valid_next;
      skid_select <= skid_valid_next;
      word_ready <= ~skid_valid_next;
    end
  end

endmodule
