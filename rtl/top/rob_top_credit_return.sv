// Credit pulses back to a sender, one per freed entry plus the initial credits.
module rob_top_credit_return #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,              // high from cycle R+1
  input  logic release_entry,
  output logic credit
);

  localparam int OWED_BITS = $clog2(DEPTH + 1);

  logic [OWED_BITS-1:0] owed;
  logic                 send;

  // A release that meets an owed credit still sends one pulse per cycle, so the
  // sender never loses a credit while the initial ones go out.
  assign send = enable && (release_entry || owed != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= OWED_BITS'(DEPTH);
      credit <= 1'b0;
    end else begin
      credit <= send;
      if (release_entry && !send) begin
        owed <= owed + 1'b1;
      end else if (!release_entry && send) begin
        owed <= owed - 1'b1;
      end
    end
  end

endmodule
