// Result buffers and pass compare

module result_buffers (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // buffer for a starting layer tile
  input  logic                 assign_valid,
  input  logic [6:0]           assign_pixels,
  input  logic                 assign_ok,
  output logic                 assign_ready,

  // pass 1 pixels
  input  logic                 pixel_valid,
  input  logic                 pixel_tile_first,
  input  logic                 pixel_tile_last,
  input  logic [63:0]          pixel,

  // signatures
  input  logic [63:0]          signature1,
  input  logic                 complete1,
  input  logic [63:0]          signature2,
  input  logic                 complete2,

  // result port side
  input  logic                 read_request,
  input  logic [1:0]           read_buffer,
  input  logic [6:0]           read_address,
  input  logic                 free_request,
  output logic [3:0]           released,
  output logic [3:0]           discarded,
  output logic [3:0][6:0]      buffer_pixels,
  output logic [3:0][63:0]     read_data,

  // discard events
  output logic                 status_valid,
  output logic [7:0]           status_sequence
);

  logic [1:0] assign_pointer;
  logic [1:0] write_pointer;
  logic [6:0] write_address;
  logic [6:0] pixel_address;
  logic [1:0] compare_pointer;
  logic [7:0] sequence_number;
  logic [3:0] busy;
  logic [3:0] buffer_ok;

  logic [2:0] compare_delay;
  logic       compare_due;
  logic       match;
  logic       sequence_clock;
  logic       status_clock;

  assign assign_ready = ~busy[assign_pointer];

  // track the pass 1 write position
  assign pixel_address = pixel_tile_first ? 7'd0 : write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_pointer <= '0;
      write_pointer  <= '0;
    end else begin
      if (assign_valid) begin
        assign_pointer <= assign_pointer + 2'd1;
      end
      if (pixel_valid & pixel_tile_last) begin
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      write_address <= pixel_address + 7'd1;
    end
  end

  // keep each buffer's state and pixel count
  for (genvar buffer = 0; buffer < 4; buffer++) begin : buffers
    logic       count_clock;
    logic [6:0] pixels;
    logic       ok;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[buffer]      <= 1'b0;
        released[buffer]  <= 1'b0;
        discarded[buffer] <= 1'b0;
      end else begin
        if (assign_valid && assign_pointer == 2'(buffer)) begin
          busy[buffer] <= 1'b1;
        end
        if (compare_due && compare_pointer == 2'(buffer)) begin
          released[buffer]  <= match;
          discarded[buffer] <= ~match;
        end
        if (free_request && read_buffer == 2'(buffer)) begin
          busy[buffer]      <= 1'b0;
          released[buffer]  <= 1'b0;
          discarded[buffer] <= 1'b0;
        end
      end
    end

    clock_gate count_gate (
      .clk         (clk),
      .enable      (assign_valid && assign_pointer == 2'(buffer)),
      .test_enable (test_enable),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      pixels <= assign_pixels;
      ok     <= assign_ok;
    end

    assign buffer_pixels[buffer] = pixels;
    assign buffer_ok[buffer]     = ok;

    sram_result memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .write         (pixel_valid && write_pointer == 2'(buffer)),
      .write_address (pixel_address),
      .write_data    (pixel),
      .read          (read_request && read_buffer == 2'(buffer)),
      .read_address  (read_address),
      .read_data     (read_data[buffer])
    );
  end

  // Compare three cycles after pass 1 completes. Pass 2 must complete in that same cycle,
  // or the passes were out of step and the layer tile is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[1:0], complete1};
    end
  end

  assign compare_due = compare_delay[2];
  assign match       = complete2 & (signature1 == signature2) & buffer_ok[compare_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pointer <= '0;
      status_valid    <= 1'b0;
    end else begin
      status_valid <= compare_due & ~match;
      if (compare_due) begin
        compare_pointer <= compare_pointer + 2'd1;
      end
    end
  end

  // count layer tiles since reset
  clock_gate sequence_gate (
    .clk         (clk),
    .enable      (compare_due | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // report the discarded layer tile
  clock_gate status_gate (
    .clk         (clk),
    .enable      ((compare_due & ~match) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      status_sequence <= '0;
    end else begin
      status_sequence <= sequence_number;
    end
  end

endmodule
