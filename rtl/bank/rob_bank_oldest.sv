// Index of the window with the largest timer, three register stages behind.
module rob_bank_oldest #(
  parameter int WINDOWS = 48
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [15:0]                timer [WINDOWS],
  output logic [$clog2(WINDOWS)-1:0] oldest
);

  localparam int INDEX_BITS = $clog2(WINDOWS);
  localparam int FIRST = WINDOWS / 4;          // groups of four windows
  localparam int SECOND = (FIRST + 3) / 4;     // at most four, for up to 64 windows

  logic [15:0] first_value_q [16];
  logic [1:0]  first_pick_q [16];
  logic [15:0] second_value_q [4];
  logic [3:0]  second_pick_q [4];
  logic [INDEX_BITS-1:0] oldest_q;

  // Largest of four, lower index on a tie within a pair and the low pair on a
  // tie between pairs. All six compares run side by side and only select.
  function automatic logic [1:0] largest_of_four(input logic [15:0] value [4]);
    logic low_pick;
    logic high_pick;
    logic high_wins;
    low_pick = (value[1] > value[0]);
    high_pick = (value[3] > value[2]);
    case ({high_pick, low_pick})
      2'b00:   high_wins = (value[2] > value[0]);
      2'b01:   high_wins = (value[2] > value[1]);
      2'b10:   high_wins = (value[3] > value[0]);
      default: high_wins = (value[3] > value[1]);
    endcase
    if (high_wins) begin
      return {1'b1, high_pick};
    end
    return {1'b0, low_pick};
  endfunction

  // STAGE 1
  for (genvar g = 0; g < 16; g++) begin : g_first
    if (g < FIRST) begin : g_used
      logic [15:0] slice [4];
      logic [1:0]  pick;

      for (genvar i = 0; i < 4; i++) begin : g_slice
        assign slice[i] = timer[4*g+i];
      end

      assign pick = largest_of_four(slice);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          first_value_q[g] <= '0;
          first_pick_q[g] <= '0;
        end else begin
          first_value_q[g] <= slice[pick];
          first_pick_q[g] <= pick;
        end
      end
    end else begin : g_unused
      assign first_value_q[g] = '0;
      assign first_pick_q[g] = '0;
    end
  end

  // STAGE 2
  for (genvar g = 0; g < 4; g++) begin : g_second
    if (g < SECOND) begin : g_used
      logic [15:0] slice [4];
      logic [1:0]  pick;

      for (genvar i = 0; i < 4; i++) begin : g_slice
        assign slice[i] = first_value_q[4*g+i];
      end

      assign pick = largest_of_four(slice);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          second_value_q[g] <= '0;
          second_pick_q[g] <= '0;
        end else begin
          second_value_q[g] <= slice[pick];
          second_pick_q[g] <= {pick, first_pick_q[4*g+int'(pick)]};
        end
      end
    end else begin : g_unused
      assign second_value_q[g] = '0;
      assign second_pick_q[g] = '0;
    end
  end

  // STAGE 3
  logic [1:0] final_pick;

  assign final_pick = largest_of_four(second_value_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oldest_q <= '0;
    end else begin
      oldest_q <= INDEX_BITS'({final_pick, second_pick_q[final_pick]});
    end
  end

  assign oldest = oldest_q;

endmodule
