// Round-robin pick of one request, fair from the last grant upward.
module rob_bank_arbiter #(
  parameter int REQUESTS = 48
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [REQUESTS-1:0] request,
  output logic [REQUESTS-1:0] grant
);

  logic [REQUESTS-1:0] mask_q;        // requests above the last grant
  logic [REQUESTS-1:0] masked;
  logic [REQUESTS-1:0] grant_masked;
  logic [REQUESTS-1:0] grant_all;
  logic [REQUESTS-1:0] granted_or_above;

  // Bit i is the OR of bits 0 to i, built in log depth.
  function automatic logic [REQUESTS-1:0] prefix_or(input logic [REQUESTS-1:0] value);
    logic [REQUESTS-1:0] result;
    result = value;
    for (int shift = 1; shift < REQUESTS; shift = shift * 2) begin
      result = result | (result << shift);
    end
    return result;
  endfunction

  function automatic logic [REQUESTS-1:0] lowest(input logic [REQUESTS-1:0] value);
    return value & ~(prefix_or(value) << 1);
  endfunction

  // PICK
  // Both priority chains run in parallel, the mask only steers the result.
  assign masked = request & mask_q;
  assign grant_masked = lowest(masked);
  assign grant_all = lowest(request);
  assign grant = (|masked) ? grant_masked : grant_all;

  // POINTER
  assign granted_or_above = prefix_or(grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= '0;
    end else if (|request) begin
      mask_q <= granted_or_above << 1;
    end
  end

endmodule
