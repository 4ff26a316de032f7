// Input FIFO of the bank with bypass and a credit pulse per entry taken.
module rob_bank_input_buffer #(
  parameter int WIDTH = 86,
  parameter int DEPTH = 8,
  parameter int KEY_BITS = 22                 // low bits of an entry that the bank decodes first
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-KEY_BITS-1:0] head_data, // head entry above the key
  output logic [KEY_BITS-1:0] head_key,       // head entry's low bits, from a register
  input  logic             take,
  output logic             credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int STARTUP_BITS = $clog2(DEPTH + 2);

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [STARTUP_BITS-1:0] startup_q;
  logic                    credit_q;
  logic                    empty;
  logic                    push;
  logic                    pop;
  logic                    startup_credit;
  logic [WIDTH-1:0]        entry_q [DEPTH];   // entry outputs
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;

  assign empty = (count_q == '0);

  // ENTRIES
  // The input is written at the write pointer whenever it is valid, even when it
  // bypasses, so the entry clock enable never waits for the take decision.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_load[e] = in_valid && (write_pointer_q == POINTER_BITS'(e));

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] stored_q;

    always_ff @(posedge entry_clk[e]) begin
      stored_q <= in_data;
    end

    assign entry_q[e] = stored_q;
  end

  // HEAD AND BYPASS
  assign head_valid = !empty || in_valid;
  assign head_data = empty ? in_data[WIDTH-1:KEY_BITS] : entry_q[read_pointer_q][WIDTH-1:KEY_BITS];

  // HEAD KEY
  // The head entry's low bits are also kept in a register, so that the bank's
  // decode does not wait for the read pointer's mux. After a pop the key comes
  // from the entry behind the head, or from the input when that entry is
  // written at the same edge.
  logic [KEY_BITS-1:0]     head_key_q;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [KEY_BITS-1:0]     second_key;

  assign second_pointer = read_pointer_q + 1'b1;

  always_comb begin
    if (in_valid && write_pointer_q == second_pointer) begin
      second_key = in_data[KEY_BITS-1:0];
    end else begin
      second_key = entry_q[second_pointer][KEY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_key_q <= second_key;
    end else if (empty) begin
      head_key_q <= in_data[KEY_BITS-1:0];
    end
  end

  assign head_key = empty ? in_data[KEY_BITS-1:0] : head_key_q;

  // POINTERS
  assign push = in_valid && !(empty && take);
  assign pop = take && !empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // CREDITS
  // One credit per entry in the cycles after reset, then one per take.
  assign startup_credit = (startup_q != '0) && (startup_q <= STARTUP_BITS'(DEPTH));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (startup_q <= STARTUP_BITS'(DEPTH)) begin
        startup_q <= startup_q + 1'b1;
      end
      credit_q <= take || startup_credit;
    end
  end

  assign credit = credit_q;

endmodule
