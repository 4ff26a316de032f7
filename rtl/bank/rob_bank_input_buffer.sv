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
  localparam int OWED_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS:0]   write_pointer_q;   // with a wrap bit
  logic [POINTER_BITS:0]   read_pointer_q;
  logic [OWED_BITS-1:0]    owed_q;
  logic                    started_q;
  logic                    credit_q;
  logic                    empty;
  logic                    empty_q;
  logic                    pop;
  logic                    send;
  logic [WIDTH-1:0]        entry_q [DEPTH];   // entry outputs
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;

  assign empty = empty_q;

  // ENTRIES
  // The input is written at the write pointer whenever it is valid, even when it
  // bypasses, so the entry clock enable never waits for the take decision. A
  // bypassed entry is pushed and popped at the same edge.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_load[e] = in_valid && (write_pointer_q[POINTER_BITS-1:0] == POINTER_BITS'(e));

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
  assign head_data = empty ? in_data[WIDTH-1:KEY_BITS] : entry_q[read_pointer_q[POINTER_BITS-1:0]][WIDTH-1:KEY_BITS];

  // HEAD KEY
  // The head entry's low bits are also kept in registers, so that the bank's
  // decode does not wait for the read pointer's mux. Both the head's key and
  // the key behind it are taken at every edge, and a flag of the last pop
  // chooses between them, so the late take loads one flop here.
  logic [KEY_BITS-1:0]     head_key_q;
  logic [KEY_BITS-1:0]     second_key_q;
  logic                    popped_q;
  logic [KEY_BITS-1:0]     current_key;
  logic [POINTER_BITS-1:0] second_pointer;
  logic [KEY_BITS-1:0]     second_key;

  assign current_key = popped_q ? second_key_q : head_key_q;
  assign second_pointer = read_pointer_q[POINTER_BITS-1:0] + 1'b1;

  always_comb begin
    if (in_valid && write_pointer_q[POINTER_BITS-1:0] == second_pointer) begin
      second_key = in_data[KEY_BITS-1:0];
    end else begin
      second_key = entry_q[second_pointer][KEY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (empty) begin
      head_key_q <= in_data[KEY_BITS-1:0];
    end else begin
      head_key_q <= current_key;
    end
    second_key_q <= second_key;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop;
    end
  end

  assign head_key = empty ? in_data[KEY_BITS-1:0] : current_key;

  // POINTERS
  // The take decision arrives late, so it only steps the read pointer and the
  // occupancy follows from both pointers.
  assign pop = take && !empty;

  // Empty is kept in a flop for the head muxes. Both outcomes of the take are
  // compared ahead of it.
  logic [POINTER_BITS:0] write_pointer_next;
  logic [POINTER_BITS:0] read_pointer_step;
  logic                  empty_after_take;
  logic                  empty_after_stay;

  assign write_pointer_next = write_pointer_q + (POINTER_BITS + 1)'(in_valid);
  assign read_pointer_step = read_pointer_q + 1'b1;
  assign empty_after_take = (write_pointer_next == read_pointer_step);
  assign empty_after_stay = (write_pointer_next == read_pointer_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty_q <= 1'b1;
    end else begin
      empty_q <= take ? empty_after_take : empty_after_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (take) begin
        read_pointer_q <= read_pointer_step;
      end
    end
  end

  // CREDITS
  // The start-up credits are owed from reset and go out one a cycle from the
  // second cycle after it. A take adds one owed credit, so a take during the
  // start-up pulses delays the last pulse instead of merging with one.
  assign send = started_q && (take || owed_q != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started_q <= 1'b0;
      owed_q <= OWED_BITS'(DEPTH);
      credit_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
      credit_q <= send;
      if (take && !send) begin
        owed_q <= owed_q + 1'b1;
      end else if (!take && send) begin
        owed_q <= owed_q - 1'b1;
      end
    end
  end

  assign credit = credit_q;

endmodule
