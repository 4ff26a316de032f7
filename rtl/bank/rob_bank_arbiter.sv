// Round-robin pick of one request, fair from the last grant upward.
module rob_bank_arbiter #(
  parameter int REQUESTS = 48
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [REQUESTS-1:0] request,
  input  logic [REQUESTS-1:0] request_fallback,   // stands in for request while fallback is set
  input  logic                fallback,
  output logic [REQUESTS-1:0] grant,
  output logic [REQUESTS-1:0] grant_main          // pick among request, before the fallback select
);

  logic [REQUESTS-1:0] mask_q;        // requests above the last grant
  logic [REQUESTS-1:0] grant_fallback;
  logic                any_request;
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

  // Both priority chains run in parallel, the mask only steers the result.
  function automatic logic [REQUESTS-1:0] pick(input logic [REQUESTS-1:0] value, input logic [REQUESTS-1:0] mask);
    logic [REQUESTS-1:0] masked;
    masked = value & mask;
    if (|masked) begin
      return lowest(masked);
    end
    return lowest(value);
  endfunction

  // PICK
  // Both request sets are picked from registers, and the late fallback select
  // only chooses between the two grants.
  assign grant_main = pick(request, mask_q);
  assign grant_fallback = pick(request_fallback, mask_q);
  assign grant = fallback ? grant_fallback : grant_main;
  assign any_request = fallback ? |request_fallback : |request;

  // POINTER
  assign granted_or_above = prefix_or(grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= '0;
    end else if (any_request) begin
      mask_q <= granted_or_above << 1;
    end
  end

endmodule
