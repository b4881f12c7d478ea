// Tile link decoder

module link_decoder #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          test_enable,

  // tile link
  input  logic          link_valid,
  output logic          link_ready,
  input  logic [63:0]   link_data,
  input  logic          link_last,
  input  logic          link_abort,

  // tile state
  input  logic          tile_idle,
  input  logic [1:0]    slot_free,
  input  logic          load_slot,

  // pending parameter set
  output logic [5:0]    pending1_k_blocks,
  output logic [6:0]    pending1_pixels,
  output logic [4:0]    pending1_shift,
  output logic [5:0]    pending2_k_blocks,
  output logic [6:0]    pending2_pixels,
  output logic [4:0]    pending2_shift,
  output logic [2:0]    pending2_rotation,

  // weight state
  output logic          weights_valid,
  output logic [9:0]    weights_words,

  // weight writes
  output logic          weight_write_a,
  output logic          weight_write_b,
  output logic [7:0]    weight_address,
  output logic [127:0]  weight_data_a,
  output logic [127:0]  weight_data_b,

  // activation writes
  output logic          activation_write,
  output logic [7:0]    activation_address,
  output logic [63:0]   activation_data,

  // activation load events
  output logic          load_claim,
  output logic          load_done,
  output logic          load_ok
);

  localparam logic [3:0] TYPE_PARAMS       = 4'd1;
  localparam logic [3:0] TYPE_WEIGHTS      = 4'd2;
  localparam logic [3:0] TYPE_ACTIVATIONS  = 4'd3;
  localparam logic [3:0] TYPE_CHECK_WEIGHT = 4'd4;
  localparam logic [3:0] TYPE_CHECK_PARAMS = 4'd5;

  logic        accept;
  logic        expect_header;
  logic [3:0]  packet_type;

  logic        word_valid;
  logic [63:0] word;
  logic        word_header;
  logic        word_last;
  logic        word_abort;
  logic        word_clock;

  logic        header;
  logic        payload;
  logic        aborted;
  logic        params_write;
  logic        check_params_write;
  logic        weights_header;
  logic        weights_payload;
  logic        check_header;
  logic        check_payload;
  logic        activations_header;
  logic        activations_payload;

  logic        second_half;
  logic        weights_first;
  logic        check_written;
  logic [63:0] held;
  logic [7:0]  step;
  logic        held_clock;
  logic        step_clock;
  logic        words_clock;
  logic        pending1_clock;
  logic        pending2_clock;

  logic        loading;
  logic        overflow;
  logic [7:0]  load_address;
  logic [5:0]  load_block;
  logic [6:0]  load_pixel;
  logic        block_end;
  logic        pixel_end;
  logic        load_clock;

  logic        loading_next;
  logic        next_header;
  logic [3:0]  next_type;
  logic        payload_ready;

  // register each accepted word
  assign accept = link_valid & link_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      packet_type   <= '0;
      word_valid    <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        expect_header <= link_last;
      end
      if (accept & expect_header) begin
        packet_type <= link_data[3:0];
      end
    end
  end

  clock_gate word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word        <= link_data;
    word_header <= expect_header;
    word_last   <= link_last;
    word_abort  <= link_abort;
  end

  // classify the registered word
  assign header  = word_valid & word_header;
  assign payload = word_valid & ~word_header;
  assign aborted = word_last & word_abort;

  assign params_write        = header & ~aborted & (packet_type == TYPE_PARAMS);
  assign check_params_write  = header & ~aborted & (packet_type == TYPE_CHECK_PARAMS);
  assign weights_header      = header & (packet_type == TYPE_WEIGHTS);
  assign weights_payload     = payload & (packet_type == TYPE_WEIGHTS);
  assign check_header        = header & (packet_type == TYPE_CHECK_WEIGHT);
  assign check_payload       = payload & (packet_type == TYPE_CHECK_WEIGHT);
  assign activations_header  = header & (packet_type == TYPE_ACTIVATIONS);
  assign activations_payload = payload & (packet_type == TYPE_ACTIVATIONS);

  // write the pending parameter set
  clock_gate pending1_gate (
    .clk         (clk),
    .enable      (params_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending1_clock)
  );

  always_ff @(posedge pending1_clock) begin
    if (!rst_n) begin
      pending1_k_blocks <= '0;
      pending1_pixels   <= '0;
      pending1_shift    <= '0;
    end else begin
      pending1_k_blocks <= word[13:8];
      pending1_pixels   <= word[22:16];
      pending1_shift    <= word[28:24];
    end
  end

  clock_gate pending2_gate (
    .clk         (clk),
    .enable      (params_write | check_params_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (pending2_clock)
  );

  always_ff @(posedge pending2_clock) begin
    if (!rst_n) begin
      pending2_k_blocks <= '0;
      pending2_pixels   <= '0;
      pending2_shift    <= '0;
      pending2_rotation <= '0;
    end else begin
      pending2_k_blocks <= word[13:8];
      pending2_pixels   <= word[22:16];
      pending2_shift    <= word[28:24];
      pending2_rotation <= word[34:32];
    end
  end

  // pair the two words of a weight step
  always_ff @(posedge clk) begin
    if (weights_header | check_header) begin
      second_half   <= 1'b0;
      check_written <= 1'b0;
    end else if (weights_payload | check_payload) begin
      second_half <= ~second_half;
      if (check_payload & second_half) begin
        check_written <= 1'b1;
      end
    end
  end

  clock_gate held_gate (
    .clk         (clk),
    .enable      ((weights_payload | check_payload) & ~second_half),
    .test_enable (test_enable),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= word;
  end

  clock_gate step_gate (
    .clk         (clk),
    .enable      (weights_header | check_header | weight_write_b),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (weights_header) begin
      step <= '0;
    end else if (check_header) begin
      step <= word[15:8];
    end else begin
      step <= step + 8'd1;
    end
  end

  // drop an aborted self-test step
  assign weight_write_a = weights_payload & second_half;
  assign weight_write_b = (weights_payload & second_half)
                          | (check_payload & second_half & ~check_written & ~aborted);
  assign weight_address = step;
  assign weight_data_a  = {word, held};

  // rotate for pass 2, so that lane l holds channel (l + R) mod LANES
  always_comb begin
    weight_data_b = '0;
    for (int rotation = 0; rotation < 8; rotation++) begin
      if (pending2_rotation == 3'(rotation)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          weight_data_b[16*lane +: 16] = weight_data_a[16*((lane + rotation) % LANES) +: 16];
        end
      end
    end
  end

  // The header may arrive while layer tiles still compute, so the old weights stay valid until the first payload word.
  always_ff @(posedge clk) begin
    if (weights_header) begin
      weights_first <= 1'b1;
    end else if (weights_payload) begin
      weights_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weights_valid <= 1'b0;
    end else if (weights_payload) begin
      weights_valid <= word_last & ~aborted;
    end
  end

  clock_gate words_gate (
    .clk         (clk),
    .enable      (weights_payload),
    .test_enable (test_enable),
    .gated_clk   (words_clock)
  );

  always_ff @(posedge words_clock) begin
    weights_words <= weights_first ? 10'd1 : weights_words + 10'd1;
  end

  // count activation words by block and pixel
  assign block_end = load_block == pending1_k_blocks;
  assign pixel_end = load_pixel == pending1_pixels;

  assign activation_write   = activations_payload;
  assign activation_address = load_address;
  assign activation_data    = word;

  assign load_claim = activations_payload & ~loading;
  assign load_done  = activations_payload & word_last;
  assign load_ok    = ~aborted & ~overflow & block_end & pixel_end;

  clock_gate load_gate (
    .clk         (clk),
    .enable      (activations_header | activations_payload),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (activations_header) begin
      load_address <= '0;
      load_block   <= '0;
      load_pixel   <= '0;
    end else begin
      load_address <= load_address + 8'd1;
      load_block   <= block_end ? 6'd0 : load_block + 6'd1;
      if (block_end) begin
        load_pixel <= load_pixel + 7'd1;
      end
    end
  end

  assign loading_next = (loading | load_claim) & ~load_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else begin
      loading <= loading_next;
    end
  end

  always_ff @(posedge clk) begin
    if (activations_header) begin
      overflow <= 1'b0;
    end else if (activations_payload & block_end & pixel_end) begin
      overflow <= 1'b1;
    end
  end

  // raise ready only for a word that can be taken at once
  assign next_header = accept ? link_last : expect_header;
  assign next_type   = (accept & expect_header) ? link_data[3:0] : packet_type;

  always_comb begin
    case (next_type)
      TYPE_WEIGHTS,
      TYPE_CHECK_WEIGHT: payload_ready = tile_idle;
      TYPE_ACTIVATIONS:  payload_ready = loading_next | slot_free[load_done ? ~load_slot : load_slot];
      default:           payload_ready = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= next_header | payload_ready;
    end
  end

endmodule
