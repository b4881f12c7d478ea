// Pass sequencer

module pass_control #(
  parameter bit ROTATED = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // layer tile start
  input  logic       start,
  input  logic       start_slot,
  input  logic [5:0] start_k_blocks,
  input  logic [6:0] start_pixels,
  input  logic [4:0] start_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] start_rotation,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       busy,
  output logic       finishing,
  output logic       reading,
  output logic       slot,

  // next issue, registered at the macros
  output logic       weight_read,
  output logic [7:0] weight_address,
  output logic       activation_read,
  output logic [7:0] activation_address,
  output logic       activation_slot,

  // read stage
  output logic       read_valid,
  output logic       read_first,
  output logic       read_last,
  output logic [1:0] read_phase,
  output logic       read_slot,

  // finished pixel, beside the lane results
  output logic       result_valid,
  output logic       result_tile_first,
  output logic       result_tile_last,
  output logic [4:0] result_shift,
  output logic [2:0] result_rotation
);

  localparam int STAGES = 3;

  logic       active;
  logic [7:0] step;
  logic [6:0] pixel;
  logic [7:0] word;
  logic [5:0] k_blocks;
  logic [6:0] pixels;
  logic [4:0] shift;

  logic       last_step;
  logic       last_pixel;
  logic       active_next;
  logic [7:0] step_next;
  logic [6:0] pixel_next;
  logic [7:0] word_next;
  logic       slot_next;
  logic       counter_clock;
  logic       params_clock;

  logic                  read_tile_first;
  logic                  read_tile_last;
  logic [4:0]            read_shift;
  logic [STAGES-1:0]     stage_valid;
  logic [STAGES-1:0]     stage_last;
  logic [STAGES-1:0]     stage_tile_first;
  logic [STAGES-1:0]     stage_tile_last;
  logic [STAGES-1:0][4:0] stage_shift;
  logic                  pixel_done;
  logic                  info_clock;

  // locate the current issue
  assign last_step  = step == {k_blocks, 2'b11};
  assign last_pixel = pixel == pixels;
  assign finishing  = active & last_step & last_pixel;
  assign busy       = active;

  // The read of the last block is issued as the block begins, so the pass has no activation read left
  // once it works on the last block of its last pixel.
  assign reading = active & ~(last_pixel & (step[7:2] == k_blocks));

  // advance the counters, or restart them
  always_comb begin
    active_next = start | (active & ~finishing);
    step_next   = step + 8'd1;
    pixel_next  = pixel;
    word_next   = word;
    slot_next   = slot;
    if (last_step) begin
      step_next  = '0;
      pixel_next = pixel + 7'd1;
    end
    if (step[1:0] == 2'd3) begin
      word_next = word + 8'd1;
    end
    if (start) begin
      step_next  = '0;
      pixel_next = '0;
      word_next  = '0;
      slot_next  = start_slot;
    end
  end

  // Read the weights a cycle after the activations, since the lanes take the weight SRAM's data
  // unregistered and the activations through the half's register.
  assign weight_read        = active;
  assign weight_address     = step;
  assign activation_read    = active_next & (step_next[1:0] == 2'd0);
  assign activation_address = word_next;
  assign activation_slot    = slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  clock_gate counter_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (test_enable),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    step  <= step_next;
    pixel <= pixel_next;
    word  <= word_next;
    slot  <= slot_next;
  end

  // keep this pass's own parameter copy
  clock_gate params_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (params_clock)
  );

  always_ff @(posedge params_clock) begin
    k_blocks <= start_k_blocks;
    pixels   <= start_pixels;
    shift    <= start_shift;
  end

  // register the read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    read_first      <= step == 8'd0;
    read_last       <= last_step;
    read_phase      <= step[1:0];
    read_slot       <= slot;
    read_tile_first <= pixel == 7'd0;
    read_tile_last  <= last_pixel;
    read_shift      <= shift;
  end

  // follow the lanes to the accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last       <= {stage_last[STAGES-2:0], read_last};
    stage_tile_first <= {stage_tile_first[STAGES-2:0], read_tile_first};
    stage_tile_last  <= {stage_tile_last[STAGES-2:0], read_tile_last};
    stage_shift      <= {stage_shift[STAGES-2:0], read_shift};
  end

  // mark the finished pixel
  assign pixel_done = stage_valid[STAGES-1] & stage_last[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= pixel_done;
    end
  end

  clock_gate info_gate (
    .clk         (clk),
    .enable      (pixel_done),
    .test_enable (test_enable),
    .gated_clk   (info_clock)
  );

  always_ff @(posedge info_clock) begin
    result_tile_first <= stage_tile_first[STAGES-1];
    result_tile_last  <= stage_tile_last[STAGES-1];
    result_shift      <= stage_shift[STAGES-1];
  end

  // carry R beside the pixels of pass 2 only
  if (ROTATED) begin : rotation_pipe
    logic [2:0]             rotation;
    logic [2:0]             read_rotation;
    logic [STAGES-1:0][2:0] stage_rotation;

    always_ff @(posedge params_clock) begin
      rotation <= start_rotation;
    end

    always_ff @(posedge clk) begin
      read_rotation  <= rotation;
      stage_rotation <= {stage_rotation[STAGES-2:0], read_rotation};
    end

    always_ff @(posedge info_clock) begin
      result_rotation <= stage_rotation[STAGES-1];
    end
  end else begin : no_rotation
    assign result_rotation = 3'd0;
  end

endmodule
