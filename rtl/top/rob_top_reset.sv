// Reset synchronizer feeding one reset register per destination.
module rob_top_reset #(
  parameter int DESTINATIONS = 6
) (
  input  logic                    clk,
  input  logic                    reset_async_n,
  output logic [DESTINATIONS-1:0] reset_n
);

  logic reset_sync_n;

  rob_sync u_sync (
    .clk (clk),
    .d   (reset_async_n),
    .q   (reset_sync_n)
  );

  // These registers are equal by design and must be kept apart, one placed at
  // each partition edge.
  always_ff @(posedge clk) begin
    reset_n <= {DESTINATIONS{reset_sync_n}};
  end

endmodule
