// Layer tile scheduler

module layer_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // activation loads and the pending parameter set
  input  logic       load_claim,
  input  logic       load_done,
  input  logic       load_ok,
  input  logic [5:0] pending1_k_blocks,
  input  logic [6:0] pending1_pixels,
  input  logic [4:0] pending1_shift,
  input  logic [5:0] pending2_k_blocks,
  input  logic [6:0] pending2_pixels,
  input  logic [4:0] pending2_shift,
  input  logic [2:0] pending2_rotation,
  output logic       load_slot,
  output logic [1:0] slot_free,
  output logic       tile_idle,

  // weights
  input  logic       weights_valid,
  input  logic [9:0] weights_words,

  // passes
  input  logic       pass1_busy,
  input  logic       pass1_finishing,
  input  logic       pass1_reading,
  input  logic       pass1_slot,
  input  logic       pass2_busy,
  input  logic       pass2_reading,
  input  logic       pass2_slot,

  output logic       pass1_start,
  output logic       pass1_start_slot,
  output logic [5:0] pass1_k_blocks,
  output logic [6:0] pass1_pixels,
  output logic [4:0] pass1_shift,
  output logic       pass2_start,
  output logic       pass2_start_slot,
  output logic [5:0] pass2_k_blocks,
  output logic [6:0] pass2_pixels,
  output logic [4:0] pass2_shift,
  output logic [2:0] pass2_rotation,

  // result buffer
  input  logic       buffer_ready,
  output logic       assign_valid,
  output logic [6:0] assign_pixels,
  output logic       assign_ok
);

  logic            run_slot;
  logic [1:0]      loading;
  logic [1:0]      loaded;
  logic [1:0]      activations_ok;
  logic [1:0][5:0] saved1_k_blocks;
  logic [1:0][6:0] saved1_pixels;
  logic [1:0][4:0] saved1_shift;
  logic [1:0][5:0] saved2_k_blocks;
  logic [1:0][6:0] saved2_pixels;
  logic [1:0][4:0] saved2_shift;
  logic [1:0][2:0] saved2_rotation;

  logic [1:0]      start_delay;
  logic [1:0]      start_slot_delay;
  logic            pass2_slot_next;
  logic            weights_ok;

  // track each slot for the loader and the passes
  for (genvar index = 0; index < 2; index++) begin : slots
    logic       saved_clock;
    logic [5:0] k_blocks1;
    logic [6:0] pixels1;
    logic [4:0] shift1;
    logic [5:0] k_blocks2;
    logic [6:0] pixels2;
    logic [4:0] shift2;
    logic [2:0] rotation2;

    // A slot takes the next load once pass 2 has issued its last read of it. It is taken from the cycle
    // in which a load claims it, since a one-word load claims and finishes in one cycle.
    assign slot_free[index] = ~loading[index] & ~loaded[index]
                              & ~(load_claim & (load_slot == 1'(index)))
                              & ~(pass1_reading & (pass1_slot == 1'(index)))
                              & ~(start_delay[0] & (start_slot_delay[0] == 1'(index)))
                              & ~(start_delay[1] & (start_slot_delay[1] == 1'(index)))
                              & ~(pass2_reading & (pass2_slot == 1'(index)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loading[index] <= 1'b0;
        loaded[index]  <= 1'b0;
      end else begin
        if (load_claim && load_slot == 1'(index)) begin
          loading[index] <= 1'b1;
        end
        if (load_done && load_slot == 1'(index)) begin
          loading[index] <= 1'b0;
          loaded[index]  <= 1'b1;
        end
        if (pass1_start && run_slot == 1'(index)) begin
          loaded[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_done && load_slot == 1'(index)) begin
        activations_ok[index] <= load_ok;
      end
    end

    // snapshot both pending copies as the load begins
    clock_gate saved_gate (
      .clk         (clk),
      .enable      (load_claim && load_slot == 1'(index)),
      .test_enable (test_enable),
      .gated_clk   (saved_clock)
    );

    always_ff @(posedge saved_clock) begin
      k_blocks1 <= pending1_k_blocks;
      pixels1   <= pending1_pixels;
      shift1    <= pending1_shift;
      k_blocks2 <= pending2_k_blocks;
      pixels2   <= pending2_pixels;
      shift2    <= pending2_shift;
      rotation2 <= pending2_rotation;
    end

    assign saved1_k_blocks[index] = k_blocks1;
    assign saved1_pixels[index]   = pixels1;
    assign saved1_shift[index]    = shift1;
    assign saved2_k_blocks[index] = k_blocks2;
    assign saved2_pixels[index]   = pixels2;
    assign saved2_shift[index]    = shift2;
    assign saved2_rotation[index] = rotation2;
  end

  // Weights load only once both passes have finished, since both weight SRAMs are read to the last step.
  assign tile_idle = ~|loading & ~|loaded & ~load_claim & ~pass1_busy & ~pass2_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot <= 1'b0;
      run_slot  <= 1'b0;
    end else begin
      if (load_done) begin
        load_slot <= ~load_slot;
      end
      if (pass1_start) begin
        run_slot <= ~run_slot;
      end
    end
  end

  // start pass 1 as soon as the previous layer tile's pass 1 ends
  assign pass1_start      = loaded[run_slot] & buffer_ready & (~pass1_busy | pass1_finishing);
  assign pass1_start_slot = run_slot;
  assign pass1_k_blocks   = saved1_k_blocks[run_slot];
  assign pass1_pixels     = saved1_pixels[run_slot];
  assign pass1_shift      = saved1_shift[run_slot];

  assign weights_ok    = weights_valid & (weights_words == {7'(pass1_k_blocks) + 7'd1, 3'b000});
  assign assign_valid  = pass1_start;
  assign assign_pixels = pass1_pixels;
  assign assign_ok     = activations_ok[run_slot] & weights_ok;

  // restart pass 2 two cycles later, whatever it was doing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[0], pass1_start};
    end
  end

  always_ff @(posedge clk) begin
    start_slot_delay <= {start_slot_delay[0], run_slot};
  end

  assign pass2_slot_next  = start_slot_delay[1];
  assign pass2_start      = start_delay[1];
  assign pass2_start_slot = pass2_slot_next;
  assign pass2_k_blocks   = saved2_k_blocks[pass2_slot_next];
  assign pass2_pixels     = saved2_pixels[pass2_slot_next];
  assign pass2_shift      = saved2_shift[pass2_slot_next];
  assign pass2_rotation   = saved2_rotation[pass2_slot_next];

endmodule
