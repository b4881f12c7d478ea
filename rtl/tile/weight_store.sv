// Weight store

module weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // loader
  input  logic         write_a,
  input  logic         write_b,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data_a,
  input  logic [127:0] write_data_b,

  // passes
  input  logic         read_a,
  input  logic [7:0]   read_address_a,
  input  logic         read_b,
  input  logic [7:0]   read_address_b,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b
);

  // channel order for pass 1
  sram_weight memory_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (read_a),
    .write       (write_a),
    .address     (write_a ? write_address : read_address_a),
    .write_data  (write_data_a),
    .read_data   (read_data_a)
  );

  // rotated for pass 2
  sram_weight memory_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .read        (read_b),
    .write       (write_b),
    .address     (write_b ? write_address : read_address_b),
    .write_data  (write_data_b),
    .read_data   (read_data_b)
  );

endmodule
