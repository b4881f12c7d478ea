// Isfahan-NPU cluster

module npu_cluster (
  input  logic         clk_core,
  input  logic         clk_safety,
  input  logic         rst_core_n,
  input  logic         rst_safety_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_keep,
  output logic [3:0]   out_last,
  output logic         out_row,
  output logic         err_valid,
  input  logic         err_ready,
  output logic [144:0] err_data,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic         core_port_reset_n;
  logic         core_reset_n;
  logic         safety_port_reset_n;
  logic         safety_reset_n;
  logic         tile_reset_n;

  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_header_error;
  logic [3:0]   beat_column_minimum;

  logic         word_offered;
  logic         word_valid;
  logic         word_ready;
  logic [7:0]   word_tiles;
  logic [255:0] word_data;
  logic         word_last;
  logic         word_abort;
  logic         decoder_error;
  logic [8:0]   err_enable;

  logic [7:0]   split_valid;
  logic [7:0]   split_ready;
  logic [255:0] split_data;
  logic         split_last;
  logic         split_abort;

  logic [7:0]   result_valid;
  logic [7:0]   result_ready;
  logic [511:0] result_data;
  logic [7:0]   result_keep;
  logic [7:0]   result_last;

  logic [7:0]   status_valid;
  logic [63:0]  status_sequence;

  logic         merged_valid;
  logic         merged_ready;
  logic [255:0] merged_data;
  logic [3:0]   merged_keep;
  logic [3:0]   merged_last;
  logic         merged_row;

  logic         record_request;
  logic         record_acknowledge;
  logic [144:0] record;

  // Resets
  reset_control u_core_reset (
    .clk           (clk_core),
    .raw_reset_n   (rst_core_n),
    .port_reset_n  (core_port_reset_n),
    .logic_reset_n (core_reset_n)
  );

  reset_control u_safety_reset (
    .clk           (clk_safety),
    .raw_reset_n   (rst_safety_n),
    .port_reset_n  (safety_port_reset_n),
    .logic_reset_n (safety_reset_n)
  );

  // Drive every tile reset from one register
  always_ff @(posedge clk_core)
    tile_reset_n <= core_reset_n;

  // Input stream
  ingress u_ingress (
    .clk                 (clk_core),
    .port_reset_n        (core_port_reset_n),
    .logic_reset_n       (core_reset_n),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_last             (in_last),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_header_error   (beat_header_error),
    .beat_column_minimum (beat_column_minimum)
  );

  packet_decoder u_decoder (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_last           (beat_last),
    .beat_header_error   (beat_header_error),
    .beat_column_minimum (beat_column_minimum),
    .word_offered        (word_offered),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_tiles          (word_tiles),
    .word_data           (word_data),
    .word_last           (word_last),
    .word_abort          (word_abort),
    .error_event         (decoder_error),
    .err_enable          (err_enable)
  );

  splitter u_splitter (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .word_offered (word_offered),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_tiles   (word_tiles),
    .word_data    (word_data),
    .word_last    (word_last),
    .word_abort   (word_abort),
    .link_valid   (split_valid),
    .link_ready   (split_ready),
    .link_data    (split_data),
    .link_last    (split_last),
    .link_abort   (split_abort)
  );

  // Tiles, row 0 north
  for (genvar t = 0; t < 8; t++) begin : g_tile
    localparam int COLUMN = t % 4;

    logic        link_valid;
    logic        link_ready;
    logic [63:0] link_data;
    logic        link_last;
    logic        link_abort;
    logic        tile_result_valid;
    logic        tile_result_ready;
    logic [63:0] tile_result_data;
    logic        tile_result_keep;
    logic        tile_result_last;
    logic        tile_status_valid;
    logic [7:0]  tile_status_sequence;

    // Register the link beside the column
    link_station #(
      .WIDTH (66)
    ) u_link_station (
      .clk            (clk_core),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .in_valid       (split_valid[t]),
      .in_ready       (split_ready[t]),
      .in_data        ({split_abort, split_last, split_data[64*COLUMN +: 64]}),
      .out_valid      (link_valid),
      .out_valid_next (),
      .out_ready      (link_ready),
      .out_data       ({link_abort, link_last, link_data})
    );

    npu_tile u_tile (
      .clk             (clk_core),
      .rst_n           (tile_reset_n),
      .link_valid      (link_valid),
      .link_ready      (link_ready),
      .link_data       (link_data),
      .link_last       (link_last),
      .link_abort      (link_abort),
      .result_valid    (tile_result_valid),
      .result_ready    (tile_result_ready),
      .result_data     (tile_result_data),
      .result_keep     (tile_result_keep),
      .result_last     (tile_result_last),
      .status_valid    (tile_status_valid),
      .status_sequence (tile_status_sequence),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*t +: 2]),
      .scan_out        (scan_out[2*t +: 2])
    );

    // Register the results beside the column
    link_station #(
      .WIDTH (66)
    ) u_result_station (
      .clk            (clk_core),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .in_valid       (tile_result_valid),
      .in_ready       (tile_result_ready),
      .in_data        ({tile_result_last, tile_result_keep, tile_result_data}),
      .out_valid      (result_valid[t]),
      .out_valid_next (),
      .out_ready      (result_ready[t]),
      .out_data       ({result_last[t], result_keep[t], result_data[64*t +: 64]})
    );

    // Register the discard events beside the column
    always_ff @(posedge clk_core) begin
      if (!core_reset_n)
        status_valid[t] <= 1'b0;
      else
        status_valid[t] <= tile_status_valid;
      status_sequence[8*t +: 8] <= tile_status_sequence;
    end
  end

  // Result stream
  merge u_merge (
    .clk          (clk_core),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_keep  (result_keep),
    .result_last  (result_last),
    .beat_valid   (merged_valid),
    .beat_ready   (merged_ready),
    .beat_data    (merged_data),
    .beat_keep    (merged_keep),
    .beat_last    (merged_last),
    .beat_row     (merged_row)
  );

  egress u_egress (
    .clk           (clk_core),
    .port_reset_n  (core_port_reset_n),
    .logic_reset_n (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (merged_valid),
    .beat_ready    (merged_ready),
    .beat_data     (merged_data),
    .beat_keep     (merged_keep),
    .beat_last     (merged_last),
    .beat_row      (merged_row),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_row       (out_row)
  );

  // Error records
  error_collector u_collector (
    .clk                (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .events             ({decoder_error, status_valid}),
    .sequences          (status_sequence),
    .err_enable         (err_enable),
    .record_request     (record_request),
    .record_acknowledge (record_acknowledge),
    .record             (record)
  );

  error_reporter u_reporter (
    .clk                (clk_safety),
    .port_reset_n       (safety_port_reset_n),
    .logic_reset_n      (safety_reset_n),
    .scan_en            (scan_en),
    .record_request     (record_request),
    .record             (record),
    .record_acknowledge (record_acknowledge),
    .err_valid          (err_valid),
    .err_ready          (err_ready),
    .err_data           (err_data)
  );

  // The top's own chains are stitched in the layout
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[17:16];
  assign scan_out[17:16] = 2'b00;

endmodule
