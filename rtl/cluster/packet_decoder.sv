// Packet decoder

module packet_decoder (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_header_error,
  input  logic [3:0]   beat_column_minimum,
  output logic         word_offered,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [7:0]   word_tiles,
  output logic [255:0] word_data,
  output logic         word_last,
  output logic         word_abort,
  output logic         error_event,
  output logic [8:0]   err_enable
);

  localparam logic [3:0] OPCODE_CONFIG = 4'd1;
  localparam logic [3:0] OPCODE_TILE = 4'd2;

  localparam logic [3:0] TYPE_WEIGHTS = 4'd2;
  localparam logic [3:0] TYPE_CHECK_WEIGHT = 4'd4;

  logic        dropping;
  logic        in_payload;
  logic [9:0]  payload_length;
  logic [9:0]  beat_count;
  logic [7:0]  tiles;
  logic        weight_check;

  logic [3:0]  opcode;
  logic [9:0]  length;
  logic        length_zero;
  logic [63:0] tile_header;
  logic [3:0]  tile_type;
  logic [7:0]  header_tiles;
  logic        is_weights;

  logic        at_end;
  logic [3:0]  column_selected;
  logic        weight_error;
  logic        payload_error;

  logic        consume;
  logic        header_taken;
  logic        config_write;
  logic        enable_cleared;
  logic        header_clk;
  logic        count_clk;
  logic        enable_clk;

  // Split the header beat
  assign opcode = beat_data[3:0];
  assign length = beat_data[25:16];
  assign length_zero = (length == 10'd0);
  assign tile_header = beat_data[127:64];
  assign tile_type = tile_header[3:0];
  assign header_tiles = {{4{beat_data[9]}} & beat_data[15:12], {4{beat_data[8]}} & beat_data[15:12]};
  assign is_weights = (tile_type == TYPE_WEIGHTS) || (tile_type == TYPE_CHECK_WEIGHT);

  // Check a payload beat
  assign at_end = (beat_count == payload_length);
  assign column_selected = tiles[3:0] | tiles[7:4];
  assign weight_error = weight_check && ((beat_column_minimum & column_selected) != 4'd0);
  assign payload_error = weight_error || (beat_last != at_end);

  // Accept a beat
  // Only a TILE header that passes its checks and a payload beat go to the splitter and wait for it.
  assign beat_ready = dropping || (!in_payload && ((opcode != OPCODE_TILE) || beat_header_error)) || word_ready;
  assign consume = beat_valid && beat_ready;
  assign header_taken = consume && !dropping && !in_payload;
  assign config_write = header_taken && (opcode == OPCODE_CONFIG) && !beat_header_error;

  // Form the tile word
  assign word_offered = beat_valid && !dropping;
  assign word_valid = word_offered && (in_payload || ((opcode == OPCODE_TILE) && !beat_header_error));
  assign word_tiles = in_payload ? tiles : header_tiles;
  assign word_data = in_payload ? beat_data : {4{tile_header}};
  assign word_last = in_payload ? (at_end || payload_error) : length_zero;
  assign word_abort = in_payload && payload_error;

  // Find a write that clears the enable of a tile source
  assign enable_cleared = (err_enable[7:0] & ~beat_data[39:32]) != 8'd0;

  // Follow the packet framing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropping <= 1'b1;
      in_payload <= 1'b0;
      error_event <= 1'b0;
    end else begin
      error_event <= 1'b0;
      if (consume) begin
        if (dropping) begin
          dropping <= !beat_last;
        end else if (in_payload) begin
          error_event <= payload_error;
          dropping <= payload_error && !beat_last;
          in_payload <= !(at_end || payload_error);
        end else begin
          error_event <= beat_header_error || ((opcode == OPCODE_CONFIG) && enable_cleared);
          dropping <= beat_header_error && !beat_last;
          in_payload <= !beat_header_error && !length_zero;
        end
      end
    end
  end

  // Keep the header of the open packet
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_taken),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    payload_length <= length;
    tiles <= header_tiles;
    weight_check <= is_weights;
  end

  // Count payload beats
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (consume && !dropping),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk)
    beat_count <= in_payload ? beat_count + 10'd1 : 10'd1;

  // Write ERR_ENABLE
  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (config_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!reset_n)
      err_enable <= 9'h1FF;
    else
      err_enable <= beat_data[40:32];
  end

endmodule
