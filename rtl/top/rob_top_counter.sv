// Wrapping 32-bit event counter split in two halves for the clock.
module rob_top_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        carry;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low} + 17'(step);

  // The carry into the upper half is registered. The read value adds it back, so
  // a read in the cycle after a wrap is still exact.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low <= '0;
      high <= '0;
      carry <= 1'b0;
    end else begin
      low <= low_sum[15:0];
      carry <= low_sum[16];
      high <= high + 16'(carry);
    end
  end

  assign value = {high + 16'(carry), low};

endmodule
