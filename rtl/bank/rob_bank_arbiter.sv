// Round-robin pick of one request, fair from the last grant upward.
module rob_bank_arbiter #(
  parameter int REQUESTS = 48
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic [REQUESTS-1:0] request,
  input  logic [REQUESTS-1:0] request_fallback,   // stands in for request while fallback is set
  input  logic                fallback,
  input  logic                focus_valid,        // start the next pick at the focus request
  input  logic [REQUESTS-1:0] focus,
  output logic [REQUESTS-1:0] grant,
  output logic [REQUESTS-1:0] grant_main,         // pick among request, before the fallback select
  input  logic [REQUESTS-1:0] probe,              // one-hot or zero, from registers
  output logic                probe_granted       // grant & probe is not zero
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

  // Requests at or above the pick, the same prefix as the pick's own.
  function automatic logic [REQUESTS-1:0] reach(input logic [REQUESTS-1:0] value, input logic [REQUESTS-1:0] mask);
    logic [REQUESTS-1:0] masked;
    masked = value & mask;
    if (|masked) begin
      return prefix_or(masked);
    end
    return prefix_or(value);
  endfunction

  // Whether the pick lands on the probe, from the requests and the mask alone.
  function automatic logic hits(input logic [REQUESTS-1:0] value, input logic [REQUESTS-1:0] mask,
                                input logic [REQUESTS-1:0] target, input logic [REQUESTS-1:0] below);
    if (|(value & mask)) begin
      return |(value & mask & target) && !(|(value & mask & below));
    end
    return |(value & target) && !(|(value & below));
  endfunction

  // PICK
  // Both request sets are picked from registers, and the late fallback select
  // only chooses between the two grants.
  assign grant_main = pick(request, mask_q);
  assign grant_fallback = pick(request_fallback, mask_q);
  assign grant = fallback ? grant_fallback : grant_main;
  assign any_request = fallback ? |request_fallback : |request;

  // PROBE
  // A consumer of one grant bit gets it beside the pick instead of after it.
  logic [REQUESTS-1:0] probe_below;
  logic                probe_main;
  logic                probe_fallback;

  assign probe_below = ~prefix_or(probe);
  assign probe_main = hits(request, mask_q, probe, probe_below);
  assign probe_fallback = hits(request_fallback, mask_q, probe, probe_below);
  assign probe_granted = fallback ? probe_fallback : probe_main;

  // POINTER
  // The pointer comes from the pick's prefix rather than from the grant. A
  // focus load leaves the grant alone and only moves the start of the next
  // pick.
  assign granted_or_above = fallback ? reach(request_fallback, mask_q) : reach(request, mask_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask_q <= '0;
    end else if (focus_valid) begin
      mask_q <= prefix_or(focus);
    end else if (any_request) begin
      mask_q <= granted_or_above << 1;
    end
  end

endmodule
