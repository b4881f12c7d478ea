// Result port

module result_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_enable,

  // buffer state
  input  logic [3:0]       released,
  input  logic [3:0]       discarded,
  input  logic [3:0][6:0]  buffer_pixels,
  input  logic [3:0][63:0] read_data,

  // buffer reads
  output logic             read_request,
  output logic [1:0]       read_buffer,
  output logic [6:0]       read_address,
  output logic             free_request,

  // result link
  output logic             result_valid,
  input  logic             result_ready,
  output logic [63:0]      result_data,
  output logic             result_keep,
  output logic             result_last
);

  localparam int SKID = 3;

  typedef struct packed {
    logic [63:0] data;
    logic        keep;
    logic        last;
  } transfer_t;

  logic [1:0]  pointer;
  logic [6:0]  address;
  logic [2:0]  occupancy;
  logic        issue;
  logic        token_keep;
  logic        token_last;

  logic        token0_valid;
  logic        token0_keep;
  logic        token0_last;
  logic [1:0]  token0_buffer;
  logic        token1_valid;
  logic        token1_keep;
  logic        token1_last;
  logic [1:0]  token1_buffer;

  transfer_t              arrival;
  transfer_t [SKID-1:0]   skid;
  logic [1:0]             skid_head;
  logic [1:0]             skid_tail;
  logic [1:0]             skid_count;
  logic                   skid_push;
  logic                   skid_pop;
  transfer_t              skid_front;
  transfer_t              next_out;
  logic                   pop;
  logic                   out_free;
  logic                   out_load;
  logic                   out_clock;

  // issue one transfer per cycle while space is left for it
  assign occupancy  = 3'(result_valid) + 3'(skid_count) + 3'(token0_valid) + 3'(token1_valid);
  assign issue      = (occupancy < 3'd4) & (released[pointer] | discarded[pointer]);
  assign token_keep = released[pointer];
  assign token_last = discarded[pointer] | (address == buffer_pixels[pointer]);

  assign read_request = issue & token_keep;
  assign read_buffer  = pointer;
  assign read_address = address;
  assign free_request = issue & token_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      address <= '0;
    end else if (issue) begin
      if (token_last) begin
        pointer <= pointer + 2'd1;
        address <= '0;
      end else begin
        address <= address + 7'd1;
      end
    end
  end

  // follow the buffer read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token0_valid <= 1'b0;
      token1_valid <= 1'b0;
    end else begin
      token0_valid <= issue;
      token1_valid <= token0_valid;
    end
  end

  always_ff @(posedge clk) begin
    token0_keep   <= token_keep;
    token0_last   <= token_last;
    token0_buffer <= pointer;
    token1_keep   <= token0_keep;
    token1_last   <= token0_last;
    token1_buffer <= token0_buffer;
  end

  assign arrival = '{data: token1_keep ? read_data[token1_buffer] : 64'd0,
                     keep: token1_keep,
                     last: token1_last};

  // Reads go out without looking at result_ready, so a three-entry skid behind the
  // output register holds the reads still in flight.
  assign pop       = result_valid & result_ready;
  assign out_free  = ~result_valid | pop;
  assign skid_pop  = out_free & (skid_count != 2'd0);
  assign skid_push = token1_valid & ~(out_free & (skid_count == 2'd0));
  assign out_load  = out_free & ((skid_count != 2'd0) | token1_valid);
  assign next_out  = (skid_count != 2'd0) ? skid_front : arrival;

  always_comb begin
    case (skid_head)
      2'd0:    skid_front = skid[0];
      2'd1:    skid_front = skid[1];
      default: skid_front = skid[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      if (skid_pop) begin
        skid_head <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_push) begin
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  for (genvar entry = 0; entry < SKID; entry++) begin : skid_entries
    logic      entry_clock;
    transfer_t held;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (skid_push && skid_tail == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held <= arrival;
    end

    assign skid[entry] = held;
  end

  // drive result_valid from a flop on the staged reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= out_load | ~out_free;
    end
  end

  clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      result_data <= '0;
      result_keep <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_data <= next_out.data;
      result_keep <= next_out.keep;
      result_last <= next_out.last;
    end
  end

endmodule
