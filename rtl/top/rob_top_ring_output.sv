// Last ring stage before the ring output port.
module rob_top_ring_output (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data
);

  logic ring_reset_q;

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= ring_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_q) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_valid ? ring_in_data : 32'd0;
    end
  end

endmodule
