// Weight SRAM wrapper

module sram_weight (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] data_q;
  logic         data_clock;
  logic         address_clock;

  // register the macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= read | write;
      write_q  <= write;
    end
  end

  // The macro reads no address while its enable is low, so the address register loads only with an access.
  clock_gate address_gate (
    .clk         (clk),
    .enable      (read | write),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address_q <= address;
  end

  clock_gate data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= write_data;
  end

  fakeram_256x128 ram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (data_q),
    .rd_out  (read_data)
  );

endmodule
