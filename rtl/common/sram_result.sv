// Result buffer wrapper

module sram_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic [6:0]  read_address_q;
  logic        data_clock;
  logic        read_clock;

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= write;
      read_q  <= read;
    end
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // The macro reads no address while its enable is low, so the address register loads only with a read.
  clock_gate read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_address_q <= read_address;
  end

  fakeregfile_128x64 ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .ren_in    (read_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data)
  );

endmodule
