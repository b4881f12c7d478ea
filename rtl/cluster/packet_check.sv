// Beat checks ahead of the decoder

module packet_check (
  input  logic [255:0] data,
  input  logic         last,
  output logic         header_error,
  output logic [3:0]   column_minimum
);

  localparam logic [3:0] OPCODE_NOP = 4'd0;
  localparam logic [3:0] OPCODE_CONFIG = 4'd1;
  localparam logic [3:0] OPCODE_TILE = 4'd2;

  localparam logic [3:0] TYPE_PARAMS = 4'd1;
  localparam logic [3:0] TYPE_WEIGHTS = 4'd2;
  localparam logic [3:0] TYPE_ACTIVATIONS = 4'd3;
  localparam logic [3:0] TYPE_CHECK_WEIGHT = 4'd4;
  localparam logic [3:0] TYPE_CHECK_PARAMS = 4'd5;

  logic [3:0] opcode;
  logic       north;
  logic       south;
  logic [3:0] columns;
  logic [9:0] length;
  logic [3:0] tile_type;
  logic [5:0] k_blocks;
  logic [6:0] pixels;
  logic [4:0] shift;
  logic [2:0] rotation;
  logic [6:0] pixel_limit;
  logic       params_ok;
  logic       type_length_ok;
  logic       header_ok;

  // Split the header fields
  assign opcode = data[3:0];
  assign north = data[8];
  assign south = data[9];
  assign columns = data[15:12];
  assign length = data[25:16];
  assign tile_type = data[67:64];
  assign k_blocks = data[77:72];
  assign pixels = data[86:80];
  assign shift = data[92:88];
  assign rotation = data[98:96];

  // Look up the largest N - 1 that keeps N x K within 2048
  always_comb begin
    pixel_limit = 7'd127;
    for (int b = 2; b < 64; b++) begin
      if (k_blocks == 6'(b))
        pixel_limit = 7'(256 / (b + 1) - 1);
    end
  end

  // With eight lanes every nonzero rotation is in range
  assign params_ok = (shift <= 5'd23) && (rotation != 3'd0) && (pixels <= pixel_limit);

  // Check the length against the type
  always_comb begin
    case (tile_type)
      TYPE_PARAMS,
      TYPE_CHECK_PARAMS: type_length_ok = (length == 10'd0) && params_ok;
      TYPE_WEIGHTS: type_length_ok = (length != 10'd0) && (length <= 10'd512);
      TYPE_ACTIVATIONS: type_length_ok = (length != 10'd0) && (length <= 10'd256);
      TYPE_CHECK_WEIGHT: type_length_ok = (length == 10'd2);
      default: type_length_ok = 1'b0;
    endcase
  end

  // Check the header as if this beat were one
  always_comb begin
    case (opcode)
      OPCODE_NOP,
      OPCODE_CONFIG: header_ok = (length == 10'd0);
      OPCODE_TILE: header_ok = type_length_ok && (north || south) && (columns != 4'd0);
      default: header_ok = 1'b0;
    endcase
  end

  assign header_error = !header_ok || (last != (length == 10'd0));

  // Find weights of -128 in each column
  for (genvar q = 0; q < 4; q++) begin : g_column
    logic [7:0] byte_minimum;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign byte_minimum[b] = (data[64*q+8*b +: 8] == 8'h80);
    end

    assign column_minimum[q] = (byte_minimum != 8'd0);
  end

endmodule
