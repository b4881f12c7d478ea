// Activation store

module activation_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // loader
  input  logic            write,
  input  logic            write_slot,
  input  logic [7:0]      write_address,
  input  logic [63:0]     write_data,

  // passes
  input  logic            read1,
  input  logic            read1_slot,
  input  logic [7:0]      read1_address,
  input  logic            read2,
  input  logic            read2_slot,
  input  logic [7:0]      read2_address,

  output logic [1:0][63:0] read_data
);

  for (genvar slot = 0; slot < 2; slot++) begin : slots
    logic       slot_write;
    logic       slot_read1;
    logic       slot_read2;
    logic [7:0] address;

    assign slot_write = write & (write_slot == 1'(slot));
    assign slot_read1 = read1 & (read1_slot == 1'(slot));
    assign slot_read2 = read2 & (read2_slot == 1'(slot));

    // Pass 2 reads two cycles after pass 1 and loads go only to a free slot,
    // so each slot has one user per cycle.
    always_comb begin
      if (slot_write) begin
        address = write_address;
      end else if (slot_read1) begin
        address = read1_address;
      end else begin
        address = read2_address;
      end
    end

    sram_activation memory (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .read        (slot_read1 | slot_read2),
      .write       (slot_write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[slot])
    );
  end

endmodule
