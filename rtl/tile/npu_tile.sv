// Isfahan-NPU tile

module npu_tile #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_valid,
  output logic        link_ready,
  input  logic [63:0] link_data,
  input  logic        link_last,
  input  logic        link_abort,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_keep,
  output logic        result_last,

  output logic        status_valid,
  output logic [7:0]  status_sequence,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  logic reset_delay1;
  logic reset_delay2;
  logic logic_rst_n;
  logic port_rst_n;

  logic [5:0]    pending1_k_blocks;
  logic [6:0]    pending1_pixels;
  logic [4:0]    pending1_shift;
  logic [5:0]    pending2_k_blocks;
  logic [6:0]    pending2_pixels;
  logic [4:0]    pending2_shift;
  logic [2:0]    pending2_rotation;
  logic          weights_valid;
  logic [9:0]    weights_words;

  logic          weight_write_a;
  logic          weight_write_b;
  logic [7:0]    weight_address;
  logic [127:0]  weight_data_a;
  logic [127:0]  weight_data_b;
  logic [127:0]  weight_word1;
  logic [127:0]  weight_word2;

  logic          activation_write;
  logic [7:0]    activation_address;
  logic [63:0]   activation_data;
  logic [1:0][63:0] activation_words;

  logic          load_claim;
  logic          load_done;
  logic          load_ok;
  logic          load_slot;
  logic [1:0]    slot_free;
  logic          tile_idle;

  logic          pass1_start;
  logic          pass1_start_slot;
  logic [5:0]    pass1_k_blocks;
  logic [6:0]    pass1_pixels;
  logic [4:0]    pass1_shift;
  logic          pass2_start;
  logic          pass2_start_slot;
  logic [5:0]    pass2_k_blocks;
  logic [6:0]    pass2_pixels;
  logic [4:0]    pass2_shift;
  logic [2:0]    pass2_rotation;

  logic          pass1_busy;
  logic          pass1_finishing;
  logic          pass1_reading;
  logic          pass1_slot;
  logic          pass1_weight_read;
  logic [7:0]    pass1_weight_address;
  logic          pass1_activation_read;
  logic [7:0]    pass1_activation_address;
  logic          pass1_activation_slot;
  logic          pass1_read_valid;
  logic          pass1_read_first;
  logic          pass1_read_last;
  logic [1:0]    pass1_read_phase;
  logic          pass1_read_slot;
  logic          pass1_result_valid;
  logic          pass1_result_tile_first;
  logic          pass1_result_tile_last;
  logic [4:0]    pass1_result_shift;

  logic          pass2_busy;
  logic          pass2_reading;
  logic          pass2_slot;
  logic          pass2_weight_read;
  logic [7:0]    pass2_weight_address;
  logic          pass2_activation_read;
  logic [7:0]    pass2_activation_address;
  logic          pass2_activation_slot;
  logic          pass2_read_valid;
  logic          pass2_read_first;
  logic          pass2_read_last;
  logic [1:0]    pass2_read_phase;
  logic          pass2_read_slot;
  logic          pass2_result_valid;
  logic          pass2_result_tile_first;
  logic          pass2_result_tile_last;
  logic [4:0]    pass2_result_shift;
  logic [2:0]    pass2_result_rotation;

  logic [LANES-1:0][23:0] pass1_results;
  logic [LANES-1:0][23:0] pass2_results;

  logic                   aligned1_valid;
  logic                   aligned1_tile_first;
  logic                   aligned1_tile_last;
  logic [4:0]             aligned1_shift;
  logic [LANES-1:0][23:0] aligned1_results;
  logic                   aligned2_valid;
  logic                   aligned2_tile_first;
  logic                   aligned2_tile_last;
  logic [4:0]             aligned2_shift;
  logic [LANES-1:0][23:0] aligned2_results;

  logic          pixel1_valid;
  logic          pixel1_tile_first;
  logic          pixel1_tile_last;
  logic [63:0]   pixel1;
  logic          pixel2_valid;
  logic          pixel2_tile_first;
  logic          pixel2_tile_last;
  logic [63:0]   pixel2;

  logic [63:0]   signature1;
  logic          complete1;
  logic [63:0]   signature2;
  logic          complete2;

  logic          assign_valid;
  logic [6:0]    assign_pixels;
  logic          assign_ok;
  logic          assign_ready;
  logic          read_request;
  logic [1:0]    read_buffer;
  logic [6:0]    read_address;
  logic          free_request;
  logic [3:0]    released;
  logic [3:0]    discarded;
  logic [3:0][6:0]  buffer_pixels;
  logic [3:0][63:0] read_data;

  // Stage the reset so that the port handshake flops enter it a cycle before the logic behind them
  // and leave it a cycle after. No transfer is then taken while that logic is in reset.
  always_ff @(posedge clk) begin
    reset_delay1 <= rst_n;
    reset_delay2 <= reset_delay1;
  end

  assign logic_rst_n = reset_delay1;
  assign port_rst_n  = rst_n & reset_delay1 & reset_delay2;

  // tie off scan, stitched in the layout
  assign scan_out = '0;

  // link
  link_decoder #(
    .LANES (LANES)
  ) decoder (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .port_rst_n         (port_rst_n),
    .test_enable        (scan_en),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .link_data          (link_data),
    .link_last          (link_last),
    .link_abort         (link_abort),
    .tile_idle          (tile_idle),
    .slot_free          (slot_free),
    .load_slot          (load_slot),
    .pending1_k_blocks  (pending1_k_blocks),
    .pending1_pixels    (pending1_pixels),
    .pending1_shift     (pending1_shift),
    .pending2_k_blocks  (pending2_k_blocks),
    .pending2_pixels    (pending2_pixels),
    .pending2_shift     (pending2_shift),
    .pending2_rotation  (pending2_rotation),
    .weights_valid      (weights_valid),
    .weights_words      (weights_words),
    .weight_write_a     (weight_write_a),
    .weight_write_b     (weight_write_b),
    .weight_address     (weight_address),
    .weight_data_a      (weight_data_a),
    .weight_data_b      (weight_data_b),
    .activation_write   (activation_write),
    .activation_address (activation_address),
    .activation_data    (activation_data),
    .load_claim         (load_claim),
    .load_done          (load_done),
    .load_ok            (load_ok)
  );

  // layer tiles
  layer_scheduler scheduler (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .load_claim       (load_claim),
    .load_done        (load_done),
    .load_ok          (load_ok),
    .pending1_k_blocks (pending1_k_blocks),
    .pending1_pixels  (pending1_pixels),
    .pending1_shift   (pending1_shift),
    .pending2_k_blocks (pending2_k_blocks),
    .pending2_pixels  (pending2_pixels),
    .pending2_shift   (pending2_shift),
    .pending2_rotation (pending2_rotation),
    .load_slot        (load_slot),
    .slot_free        (slot_free),
    .tile_idle        (tile_idle),
    .weights_valid    (weights_valid),
    .weights_words    (weights_words),
    .pass1_busy       (pass1_busy),
    .pass1_finishing  (pass1_finishing),
    .pass1_reading    (pass1_reading),
    .pass1_slot       (pass1_slot),
    .pass2_busy       (pass2_busy),
    .pass2_reading    (pass2_reading),
    .pass2_slot       (pass2_slot),
    .pass1_start      (pass1_start),
    .pass1_start_slot (pass1_start_slot),
    .pass1_k_blocks   (pass1_k_blocks),
    .pass1_pixels     (pass1_pixels),
    .pass1_shift      (pass1_shift),
    .pass2_start      (pass2_start),
    .pass2_start_slot (pass2_start_slot),
    .pass2_k_blocks   (pass2_k_blocks),
    .pass2_pixels     (pass2_pixels),
    .pass2_shift      (pass2_shift),
    .pass2_rotation   (pass2_rotation),
    .buffer_ready     (assign_ready),
    .assign_valid     (assign_valid),
    .assign_pixels    (assign_pixels),
    .assign_ok        (assign_ok)
  );

  // memories
  weight_store weights (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .test_enable    (scan_en),
    .write_a        (weight_write_a),
    .write_b        (weight_write_b),
    .write_address  (weight_address),
    .write_data_a   (weight_data_a),
    .write_data_b   (weight_data_b),
    .read_a         (pass1_weight_read),
    .read_address_a (pass1_weight_address),
    .read_b         (pass2_weight_read),
    .read_address_b (pass2_weight_address),
    .read_data_a    (weight_word1),
    .read_data_b    (weight_word2)
  );

  activation_store activations (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .test_enable   (scan_en),
    .write         (activation_write),
    .write_slot    (load_slot),
    .write_address (activation_address),
    .write_data    (activation_data),
    .read1         (pass1_activation_read),
    .read1_slot    (pass1_activation_slot),
    .read1_address (pass1_activation_address),
    .read2         (pass2_activation_read),
    .read2_slot    (pass2_activation_slot),
    .read2_address (pass2_activation_address),
    .read_data     (activation_words)
  );

  // pass 1 on half A
  /* verilator lint_off PINCONNECTEMPTY */
  pass_control pass1_control (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .test_enable        (scan_en),
    .start              (pass1_start),
    .start_slot         (pass1_start_slot),
    .start_k_blocks     (pass1_k_blocks),
    .start_pixels       (pass1_pixels),
    .start_shift        (pass1_shift),
    .start_rotation     (3'd0),
    .busy               (pass1_busy),
    .finishing          (pass1_finishing),
    .reading            (pass1_reading),
    .slot               (pass1_slot),
    .weight_read        (pass1_weight_read),
    .weight_address     (pass1_weight_address),
    .activation_read    (pass1_activation_read),
    .activation_address (pass1_activation_address),
    .activation_slot    (pass1_activation_slot),
    .read_valid         (pass1_read_valid),
    .read_first         (pass1_read_first),
    .read_last          (pass1_read_last),
    .read_phase         (pass1_read_phase),
    .read_slot          (pass1_read_slot),
    .result_valid       (pass1_result_valid),
    .result_tile_first  (pass1_result_tile_first),
    .result_tile_last   (pass1_result_tile_last),
    .result_shift       (pass1_result_shift),
    .result_rotation    ()
  );

  mac_half #(
    .LANES (LANES)
  ) half_a (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .read_valid       (pass1_read_valid),
    .read_first       (pass1_read_first),
    .read_last        (pass1_read_last),
    .read_phase       (pass1_read_phase),
    .read_slot        (pass1_read_slot),
    .weight_word      (weight_word1),
    .activation_words (activation_words),
    .results          (pass1_results)
  );

  // pass 2 on half B
  pass_control #(
    .ROTATED (1'b1)
  ) pass2_control (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .test_enable        (scan_en),
    .start              (pass2_start),
    .start_slot         (pass2_start_slot),
    .start_k_blocks     (pass2_k_blocks),
    .start_pixels       (pass2_pixels),
    .start_shift        (pass2_shift),
    .start_rotation     (pass2_rotation),
    .busy               (pass2_busy),
    .finishing          (),
    .reading            (pass2_reading),
    .slot               (pass2_slot),
    .weight_read        (pass2_weight_read),
    .weight_address     (pass2_weight_address),
    .activation_read    (pass2_activation_read),
    .activation_address (pass2_activation_address),
    .activation_slot    (pass2_activation_slot),
    .read_valid         (pass2_read_valid),
    .read_first         (pass2_read_first),
    .read_last          (pass2_read_last),
    .read_phase         (pass2_read_phase),
    .read_slot          (pass2_read_slot),
    .result_valid       (pass2_result_valid),
    .result_tile_first  (pass2_result_tile_first),
    .result_tile_last   (pass2_result_tile_last),
    .result_shift       (pass2_result_shift),
    .result_rotation    (pass2_result_rotation)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mac_half #(
    .LANES (LANES)
  ) half_b (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .read_valid       (pass2_read_valid),
    .read_first       (pass2_read_first),
    .read_last        (pass2_read_last),
    .read_phase       (pass2_read_phase),
    .read_slot        (pass2_read_slot),
    .weight_word      (weight_word2),
    .activation_words (activation_words),
    .results          (pass2_results)
  );

  // realignment, requantizers and signatures
  realignment #(
    .LANES (LANES)
  ) realign (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .pass1_valid         (pass1_result_valid),
    .pass1_tile_first    (pass1_result_tile_first),
    .pass1_tile_last     (pass1_result_tile_last),
    .pass1_shift         (pass1_result_shift),
    .pass1_results       (pass1_results),
    .pass2_valid         (pass2_result_valid),
    .pass2_tile_first    (pass2_result_tile_first),
    .pass2_tile_last     (pass2_result_tile_last),
    .pass2_shift         (pass2_result_shift),
    .pass2_rotation      (pass2_result_rotation),
    .pass2_results       (pass2_results),
    .aligned1_valid      (aligned1_valid),
    .aligned1_tile_first (aligned1_tile_first),
    .aligned1_tile_last  (aligned1_tile_last),
    .aligned1_shift      (aligned1_shift),
    .aligned1_results    (aligned1_results),
    .aligned2_valid      (aligned2_valid),
    .aligned2_tile_first (aligned2_tile_first),
    .aligned2_tile_last  (aligned2_tile_last),
    .aligned2_shift      (aligned2_shift),
    .aligned2_results    (aligned2_results)
  );

  requantizer #(
    .LANES (LANES)
  ) requantizer1 (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .in_valid         (aligned1_valid),
    .in_tile_first    (aligned1_tile_first),
    .in_tile_last     (aligned1_tile_last),
    .in_shift         (aligned1_shift),
    .in_values        (aligned1_results),
    .pixel_valid      (pixel1_valid),
    .pixel_tile_first (pixel1_tile_first),
    .pixel_tile_last  (pixel1_tile_last),
    .pixel            (pixel1)
  );

  requantizer #(
    .LANES (LANES)
  ) requantizer2 (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .in_valid         (aligned2_valid),
    .in_tile_first    (aligned2_tile_first),
    .in_tile_last     (aligned2_tile_last),
    .in_shift         (aligned2_shift),
    .in_values        (aligned2_results),
    .pixel_valid      (pixel2_valid),
    .pixel_tile_first (pixel2_tile_first),
    .pixel_tile_last  (pixel2_tile_last),
    .pixel            (pixel2)
  );

  signature signature1_unit (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .pixel_valid      (pixel1_valid),
    .pixel_tile_first (pixel1_tile_first),
    .pixel_tile_last  (pixel1_tile_last),
    .pixel            (pixel1),
    .state            (signature1),
    .complete         (complete1)
  );

  signature signature2_unit (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .pixel_valid      (pixel2_valid),
    .pixel_tile_first (pixel2_tile_first),
    .pixel_tile_last  (pixel2_tile_last),
    .pixel            (pixel2),
    .state            (signature2),
    .complete         (complete2)
  );

  // results
  result_buffers buffers (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (scan_en),
    .assign_valid     (assign_valid),
    .assign_pixels    (assign_pixels),
    .assign_ok        (assign_ok),
    .assign_ready     (assign_ready),
    .pixel_valid      (pixel1_valid),
    .pixel_tile_first (pixel1_tile_first),
    .pixel_tile_last  (pixel1_tile_last),
    .pixel            (pixel1),
    .signature1       (signature1),
    .complete1        (complete1),
    .signature2       (signature2),
    .complete2        (complete2),
    .read_request     (read_request),
    .read_buffer      (read_buffer),
    .read_address     (read_address),
    .free_request     (free_request),
    .released         (released),
    .discarded        (discarded),
    .buffer_pixels    (buffer_pixels),
    .read_data        (read_data),
    .status_valid     (status_valid),
    .status_sequence  (status_sequence)
  );

  result_port port (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (port_rst_n),
    .test_enable   (scan_en),
    .released      (released),
    .discarded     (discarded),
    .buffer_pixels (buffer_pixels),
    .read_data     (read_data),
    .read_request  (read_request),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .free_request  (free_request),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_keep   (result_keep),
    .result_last   (result_last)
  );

endmodule
