// Reset synchronizer and staging

module reset_control #(
  parameter int STAGES = 4
) (
  input  logic clk,
  input  logic raw_reset_n,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic [STAGES:0] delayed;

  // Synchronize both edges
  sync_bit u_sync (
    .clk      (clk),
    .async_in (raw_reset_n),
    .sync_out (delayed[0])
  );

  // Delay the synchronized reset
  always_ff @(posedge clk)
    delayed[STAGES:1] <= delayed[STAGES-1:0];

  // Register the logic reset for its fanout
  always_ff @(posedge clk)
    logic_reset_n <= &delayed[STAGES-2:0];

  // The port flops take the synchronizer output without a register, so they enter reset one cycle ahead of the
  // logic and the port handshake drops within three cycles of the pin. They leave reset one cycle after it.
  assign port_reset_n = &delayed;

endmodule
